Make signoff in one piece: x2 lane drivers and routing keep-outs round the macros
================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from 09:26 to 12:03 UTC
(2 hours 37 minutes) in a clean clone of commit ``e7d4dcf`` with an empty
build folder, in one piece: nothing in the clone changed while it ran.
Against run 021 the flow had these changes, each aimed at one of its two
open items:

* **Data slew.** Placement gives every x1 feedthrough stage register whose
  output net spans more than 40 um (half-perimeter) the x2 scan flop of its
  flavour, after the repair and before legalization. In run 021 two x1 flops
  of the west stage drove 74 um to a lane repeater; their routes turned about
  30 um round the crowded west edge (down 16 um on M5, back up 15 um on M3,
  then 67 um on M4), and extraction read 338 and 325 ps where the clock-tree
  stage's estimate had read 188 and 176 ps. On run 021's own extraction, with
  the flop swapped in an STA session, the worst pin read 205 ps with an x2
  flop and 146 ps with an x3. In this run the rule swapped 150 registers, all
  of the west stage.
* **Routing.** The route stage puts a keep-out of 0.1 um on M2 and M3 on each
  side of each macro (112 obstructions), inside the 1 um placement halo and
  clear of every supply shape, which the stage checks; given a keep-out of
  1.5 um, the check stopped the stage at the first M2 followpin that it met.
  In run 021 the router left the M2 jog of a wire on the M3 track next to
  bank 4's pin edge 15 nm from the bank's obstruction, where 18 nm are
  needed. The detailed route may also run 20 iterations instead of 12.
* signoff/pending was empty.

A first trial put the keep-outs in the power-grid stage. On run 021's
netlist the routability-driven placement then changed (the fabric reset
path from ``u_reset_sync_fab.stage2`` into ``u_feedthrough.east_ctrl`` read
-177.6 ps after placement, against +68.5 ps, with its NOR gates placed 70 um
further east), so the keep-outs went into the route stage. With that, the
trial's placement read +68.5 ps with 150 registers swapped. This run's
placement report equals that trial's, and its placement and clock-tree
slacks equal run 021's to the last digit of their reports.

Stages
------

=========================== ============ ============ =====================================
Stage                       Setup        Hold         Note
=========================== ============ ============ =====================================
placement                   +68.5 ps     n/a          150 lane registers to x2
clock tree, repaired        +37.6 ps     +4.4 ps      as run 021
global route                -28.9 ps     -8.6 ps      112 keep-outs round the macros
global route, repaired      -1.5 ps      +7.6 ps      24 cells, overflow 0
detailed route              n/a          n/a          36,600 violations to 0 at the 5th
                                                      iteration (49 minutes)
extraction of the route     +2.3 ps      -9.9 ps      flow's own extraction
Vt swaps on the routed      +2.3 ps      -0.7 ps      115 cells to RVT for hold, 1 driver
block                                                 to LVT for slew
delay cells on the routed   +2.3 ps      +0.8 ps      3 HB1xp67 at u_ingress entry
block                                                 registers; routed clean in one
                                                      attempt (20 minutes)
sign-off                    +2.3 ps      +0.8 ps      both modes; equal to the flow's
=========================== ============ ============ =====================================

Sign-off
--------

::

    SIGNOFF PASS ksp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    final-checks: PASS

=============================== =================== =================== ===================
Sign-off figure                 Run 020             Run 021             Run 022
=============================== =================== =================== ===================
setup (worst mode and corner)   +10.7 ps            +2.9 ps             +2.3 ps
hold at FF                      -1.2 ps, 2 ends     +6.3 ps             +0.8 ps
data slew at SS                 0 pins, 0.318 ns    4 pins, 0.338 ns    0 pins, 0.301 ns
routing                         clean               1 spacing violation clean
port skew, clk_core at SS       24.9 ps             22.0 ps             19.9 ps
clock slew at TT                52.3 ps             50.2 ps             50.7 ps
IR drop, VDD                    1.94%               1.94%               1.94%
cells                           89,933              89,969              89,949
wire                            833,671 um          834,094 um          833,206 um
=============================== =================== =================== ===================

The worst data slew at SS is now 0.301 ns at ``u_ingress.c6355_/C``, on a
net driven by a placement repair buffer; the west-stage pins of run 021 are
off the list. Hold is met by 0.751 ps at FF, from
``u_ingress.port_data[61]`` into ``u_ingress.g_entry[12].entry[61]`` (+6.3 ps
in run 021), and the flow's figure equals sign-off's. The routed-block stage
placed its three delay cells in front of ``g_entry[12].entry[4]``,
``g_entry[12].entry[79]`` and ``g_entry[21].entry[119]``, the endpoints still
below 0 after the swaps, with no margin (``eco_delay_margin`` 0); this
path was not among them. Setup is met by 2.348 ps at SS in
``func``, from ``u_fft_engine.u_forward_butterfly.out_sample[48]`` into a
carry register of ``g_twiddle_multiplier[1]``. Both margins are thin; the sign-off
timing through the macros rests on their typical-only views.

The own checks: utilization 57.20%, the fabric clock's spread over the three
stages 20.4 ps at SS and 15.0 ps at FF, no SLVT instance (59,458 RVT and
30,491 LVT cells), the scan flush through all 16 chains and the four-state
reset simulation pass. ``make views`` ended with ``read_views: PASS`` and
``vt_mix: PASS``. runs/signoff.csv holds this run's figures (``--record``).

``signoff run signoff/ksp_slice.toml -j 8 --release --out
build/signoff/release`` then ran on the same build in the same clone, at
commit ``f562f94``, which adds only this run's runs/signoff.csv, from 12:05
to 12:35 UTC::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ksp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views`` on this block, excerpt of ``views/ksp_slice.vt_mix.txt``::

    # generated by scripts/vt_mix.py from 6_final.v and 6_final.gds

    flavour     netlist   share   area um2   share     layout   area um2 structures
    RVT           59458   66.1%     6048.2   45.3%      59458     6048.2         59
    LVT           30491   33.9%     7296.0   54.7%      30491     7296.0         67
    SLVT              0    0.0%        0.0    0.0%          0        0.0          0
    macro            14             9138.7                 14     9138.7          3
    cells         89949            13344.2              89949    13344.2

    Shares are of the standard cells without taps and filler, whose area is the LEF outline.
    The layout also places 557157 taps and filler cells (15790.3 um2) and 1064225 instances of 21 other structures (vias).
    SLVT cells in the netlist: 0.
    SLVT structures instantiated in the layout: 0 of 126 standard-cell structures, no name ends in _SL.

    vt_mix: PASS, no SLVT cell, netlist and layout agree

and of ``views/ksp_slice.read_views.txt``::

    lef: ksp_slice BLOCK, 253.584 x 158.490 um
    lef: supply pin VDD, 25 shapes on M9
    lef: supply pin VSS, 25 shapes on M9
    lef: 1460 signal pins
    lef: 544 of 544 feedthrough inputs face their output
    lef obstructions: M1 100.00%, M2 100.00%, M3 100.00%, M4 99.95%, M5 99.95%, M6 99.95%, M7 100.00%, M8 63.34%
    SS liberty: 1460 pins, clock pins clk_core clk_fab clk_ring, arcs Reg Clk to Q 710, combinational 3, hold 726, max clock tree path 3, min clock tre...
    FF liberty: 1460 pins, clock pins clk_core clk_fab clk_ring, arcs Reg Clk to Q 710, combinational 3, hold 726, max clock tree path 3, min clock tre...
    power netlist: 89963 instances, 736 inputs, 728 outputs, 2 supply ports
    shift sdc: clocks clk_core clk_fab clk_ring
    netlist: 89963 instances, 1460 ports
    SS spef: 88 drivers without parasitics, all of them unloaded but 0, 0 partly annotated
    FF spef: 88 drivers without parasitics, all of them unloaded but 0, 0 partly annotated
    func sdc: worst setup slack at SS 2.35 ps
    func sdc: worst hold slack at FF 0.75 ps
    power netlist: 28 macro supply pins have no pg_pin in the macros' liberty
    gds: top ksp_slice, 253.584 x 158.490 um, 1711345 instances of 155 structures, shapes by layer 70/0 422, 60/0 5282, 50/0 17331, 40/0 83565, 30/0 41...
    read_views: PASS

The worst setup and hold path of each mode and corner is in
runs/022_worst_paths.txt. The layout pictures in doc/images are this run's
routed block and placement, made by ``flow/image.py`` from ``6_final.def``
and ``3_place.def``. That script now leaves out the taps and filler and
colours the cells by unit: until run 021 it drew the filler too, which
covered the core in one colour.
