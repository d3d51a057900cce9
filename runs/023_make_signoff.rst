Make signoff in one piece: hold margin for the top, setup margin on the routed block
====================================================================================

Run 022 signed off with hold met by 0.75 ps at FF and setup by 2.35 ps at SS.
A top that times the block flat reads hold inside a block 4 to 6 ps worse
than the block alone (the sign-off command's closing notes, section asap7 at
20,000 cells and more), so run 022's block would miss hold at the top. This
run changes only the routed-block repair stage (``flow/eco.tcl``,
``flow/eco_hold.tcl`` and their settings); every stage before it is the flow
of run 022.

Trials on run 022's routed block
--------------------------------

The trials reran the routed-block stage and the stages after it on a copy of
run 022's build (its ``5_route.odb``), in a work tree of commit ``af5f28e``
with the changed stage files. At a fixed thread count the stages before
repeat exactly, so the trials read what a clean run reads.

In run 022's sign-off reports, 26 hold endpoints at FF were under 6 ps and
39 under 8 ps, all entry registers of the ingress pair buffer
(``u_ingress.g_entry[*].entry[*]``) fed from ``u_ingress.port_data``. Port
hold was +38.0 ps at the least. On trial A's block the launching registers'
clocks arrive at 236 to 243 ps at FF and the entry registers' at 322 to
334 ps, so these paths, 96 to 101 ps long, stand at the edge of hold.

================================= ============= ============= =====================================
Trial                             Setup         Hold          Note
================================= ============= ============= =====================================
run 022 (``eco_delay_margin`` 0)  +2.35 ps      +0.75 ps      3 delay cells at endpoints
A: margin 8 ps, a cell at each    +2.35 ps      -0.72 ps      40 HB1xp67 cells, 60 nets routed
endpoint                                                      again, clean in one attempt; flow's
                                                              final report only
B: margin 8 ps, a cell in front   +2.35 ps      +8.48 ps      20 HB1xp67 cells, 40 nets routed
of the buffer that drives the                                 again, clean in one attempt;
endpoints                                                     ``signoff run``: SIGNOFF PASS,
                                                              29 passed, setup +2.348 ps, hold
                                                              +8.475 ps
setup margin 10 ps (stage's own   +13.17 ps     -0.74 ps      6 cells to LVT; same 20 pins for
reading after the swaps)                                      delay cells
setup margin 25 ps (stage's own   +31.58 ps     -0.74 ps      23 cells to LVT; same 20 pins for
reading after the swaps)                                      delay cells
================================= ============= ============= =====================================

Trial A's worst hold path after routing::

    u_ingress.port_data[71]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   278.4
    u_ingress.c9156_/Y (NOR2x1_ASAP7_75t_R)                      289.2
    place5836/Y (BUFx5_ASAP7_75t_R), fanout 32                   310.3
    u_ingress.g_entry[13].entry[71]$_DFF_P_/D                    332.0   required 332.7, slack -0.7

Cause: the 40 endpoints hang on 20 nets, each driven by a placement repair
buffer with 32 entry registers as its sinks and one NOR2 gate as the only
load of its input net. A delay cell at an endpoint takes one sink off such a
net, and the stage takes up the whole net's wires and routes it again; the
new route moved the arrival at the other sinks, and two that had not been
listed (``g_entry[13].entry[71]``, ``g_entry[0].entry[81]``) fell below 0.

Fix (trial B, then this run): where the endpoint's driver is a buffer or
inverter whose input net feeds it alone, the delay cell goes in front of that
driver, once for all of its sinks, and the setup room is read at the
driver's output. The 32-sink nets keep their wires; only the gate-to-buffer
nets and the new cells' nets are routed again.

The setup swaps to LVT twins on the routed block took only paths below 0
(``setup_margin``, which the clock-tree and route stages share). The stage
now has a margin of its own, ``eco_setup_margin``, of 25 ps. The swaps keep
the footprint and pins, so no wire changes.

This run
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from 14:43 to 17:19 UTC
(2 hours 35 minutes) in a clean clone of commit ``bbc95c1`` with an empty
build folder, in one piece. An earlier clean run of commit ``d6e9c8e`` (the
margin of 8 ps with a cell at each endpoint) was stopped in its route stage
once trial A had shown its outcome. The placement DEF equals run 022's but
for the orientation of one cell (``u_ingress.c5565_``); the clock-tree,
global-route and detailed-route figures equal run 022's, and the
routed-block stage read the same as the trials.

=========================== ============ ============ =====================================
Stage                       Setup        Hold         Note
=========================== ============ ============ =====================================
placement                   +68.5 ps     n/a          as run 022
clock tree, repaired        +37.6 ps     +4.4 ps      as run 022
global route, repaired      -1.5 ps      +7.6 ps      as run 022, overflow 0
detailed route              n/a          n/a          36,600 violations to 0 at the 5th
                                                      iteration
extraction of the route     +2.3 ps      -9.9 ps      flow's own extraction
Vt swaps on the routed      +31.6 ps     -0.7 ps      23 cells to LVT for setup, 115 to RVT
block                                                 for hold, 1 driver to LVT for slew
delay cells on the routed   +31.6 ps     +8.5 ps      20 HB1xp67 in front of the buffers of
block                                                 40 endpoints under 8 ps; routed clean
                                                      in one attempt (24 minutes)
sign-off                    +31.6 ps     +8.5 ps      both modes; equal to the flow's
=========================== ============ ============ =====================================

Sign-off
--------

::

    SIGNOFF PASS ksp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    final-checks: PASS

=============================== =================== ===================
Sign-off figure                 Run 022             Run 023
=============================== =================== ===================
setup (worst mode and corner)   +2.348 ps           +31.578 ps
hold at FF                      +0.751 ps           +8.475 ps
hold at TT                      +14.8 ps            +17.1 ps
data slew at SS                 0 pins, 0.301 ns    0 pins, 0.301 ns
routing                         clean               clean
port skew, clk_core at SS       19.9 ps             19.9 ps
clock slew at TT                50.7 ps             50.7 ps
IR drop, VDD                    1.94%               1.94%
power                           100.29 mW           100.29 mW
cells                           89,949              89,966
wire                            833,206 um          833,220 um
=============================== =================== ===================

Setup is met by 31.578 ps at SS in ``func``, from
``u_fft_engine.u_forward_butterfly.out_sample[74]`` into
``g_twiddle_multiplier[1].u_multiplier.u_imag.sum[18]``. Hold is met by
8.475 ps at FF in both modes, from ``u_ingress.port_data[38]`` into
``u_ingress.g_entry[12].entry[38]``, which leaves 2.5 ps beyond the 6 ps
that flat timing at a top may take. Sign-off's figures equal the flow's
final report. Both rest on the macros' typical-only views where a path
touches a macro; neither worst path does.

The own checks: utilization 57.20%, the fabric clock's spread over the three
stages 20.4 ps at SS and 15.0 ps at FF, no SLVT instance (59,452 RVT and
30,514 LVT cells), the scan flush through all 16 chains and the four-state
reset simulation pass. ``make views`` ended with ``read_views: PASS`` and
``vt_mix: PASS``; its read-back of the functional constraints in OpenSTA
gave ``worst setup slack at SS 31.58 ps`` and ``worst hold slack at FF
8.48 ps``. runs/signoff.csv holds this run's figures (``--record``).

``signoff run signoff/ksp_slice.toml -j 8 --release --out
build/signoff/release`` then ran on the same build in the same clone, at
commit ``339e6fa``, which adds only this run's runs/signoff.csv, from 17:21
to 17:48 UTC::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ksp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A probe on this run's routed block (an OpenROAD session over its
``6_final.odb``, not part of the flow) found 130 of the 131 NoC output pins
driven from a cell more than 40 um away (Manhattan distance from the driver
to the pin, 167.9 um at the most) and 26 of those nets carrying loads inside
the block, as on run 015's placement (runs/019).

Hand-off views
--------------

``make views`` on this block, excerpt of ``views/ksp_slice.vt_mix.txt``::

    # generated by scripts/vt_mix.py from 6_final.v and 6_final.gds

    flavour     netlist   share   area um2   share     layout   area um2 structures
    RVT           59452   66.1%     6046.3   45.3%      59452     6046.3         59
    LVT           30514   33.9%     7298.9   54.7%      30514     7298.9         67
    SLVT              0    0.0%        0.0    0.0%          0        0.0          0
    macro            14             9138.7                 14     9138.7          3
    cells         89966            13345.2              89966    13345.2

    Shares are of the standard cells without taps and filler, whose area is the LEF outline.
    The layout also places 557125 taps and filler cells (15789.3 um2) and 1064305 instances of 21 other structures (vias).
    SLVT cells in the netlist: 0.
    SLVT structures instantiated in the layout: 0 of 126 standard-cell structures, no name ends in _SL.

    vt_mix: PASS, no SLVT cell, netlist and layout agree

and of ``views/ksp_slice.read_views.txt`` (the pin map lines left out)::

    lef: ksp_slice BLOCK, 253.584 x 158.490 um
    lef: supply pin VDD, 25 shapes on M9
    lef: supply pin VSS, 25 shapes on M9
    lef: 1460 signal pins
    lef: 544 of 544 feedthrough inputs face their output
    lef obstructions: M1 100.00%, M2 100.00%, M3 100.00%, M4 99.95%, M5 99.95%, M6 99.95%, M7 100.00%, M8 63.34%
    SS liberty: 1460 pins, clock pins clk_core clk_fab clk_ring, arcs Reg Clk to Q 710, combinational 3, hold 726, max clock tree path 3, min clock tre...
    FF liberty: 1460 pins, clock pins clk_core clk_fab clk_ring, arcs Reg Clk to Q 710, combinational 3, hold 726, max clock tree path 3, min clock tre...
    wrapper: u_block linked with 1462 pins
    wrapper: zero-delay ports around u_block, worst max slack at SS of clk_core, clk_fab and clk_ring 667.86 780.53 9268.95 ps (not judged)
    wrapper: zero-delay ports around u_block, worst min slack at FF of clk_core, clk_fab and clk_ring -38.84 -12.15 18.97 ps (not judged)
    kit libraries: 13 files at each of SS FF
    power netlist: 89980 instances, 736 inputs, 728 outputs, 2 supply ports
    shift sdc: clocks clk_core clk_fab clk_ring
    netlist: 89980 instances, 1460 ports
    SS spef: 88 drivers without parasitics, all of them unloaded but 0, 0 partly annotated
    FF spef: 88 drivers without parasitics, all of them unloaded but 0, 0 partly annotated
    func sdc: worst setup slack at SS 31.58 ps
    func sdc: worst hold slack at FF 8.48 ps
    power netlist: 28 macro supply pins have no pg_pin in the macros' liberty
    gds: top ksp_slice, 253.584 x 158.490 um, 1711410 instances of 155 structures, shapes by layer 70/0 422, 60/0 5285, 50/0 17339, 40/0 83572, 30/0 41...
    read_views: PASS

The wrapper lines time the Liberty views inside a generated top with ideal
clocks and zero port delays, so that every arc is timed once; their slacks
are not judged, since the port budgets assume that the top launches and
captures at the block's mean clock arrival (integration manual, section Port
budgets). The same lines stood in run 022's read-back with the same figures.

The worst setup and hold path of each mode and corner is in
runs/023_worst_paths.txt. The layout pictures in doc/images are this run's
routed block and placement, made by ``flow/image.py``.

``.ci/run`` on a clean clone of ``bbc95c1`` with an empty HOME, at the same
time as this run's sign-off, passed in about 1,610 s (16:37 to 17:04 UTC).
