make signoff with the NoC port strips and aligned clock groups (run 025)
=====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in one piece from a
clean clone of commit 1606ec0 with an empty build folder, from 01:10 to
03:58 UTC (2 hours 48 minutes, 2 hours 35 minutes in run 023). The flow adds
three changes to run 023's (runs/024): the NoC port registers stand in strips
under their pins with a buffer at each pin that serves it alone, the tree
stage aligns the clk_core groups after the tree, and the Liberty views are
written without ``set_load`` and compared with flat timing. The RTL and the
synthesis netlist are unchanged (85,758 cells).

The run does not sign off::

    SIGNOFF FAIL ksp_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    final-checks: FAIL, missed: final_checks_SS final_checks_FF scan_flush

With the four rows of signoff/pending that this record adds, ``signoff run``
on the same build (04:00 to 04:25 UTC) reads::

    SIGNOFF OPEN ksp_slice (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` ended with ``read_views: PASS`` and ``vt_mix: PASS``, and its
Liberty check failed at both corners. No ``signoff run --release`` was made,
and runs/signoff.csv keeps run 023's figures, the record of release 1.0.

Sign-off
--------

Every check passed but ``clocks``, which failed on the clock slew at TT::

    slew/func/TT 74.979 ps (at most 60), u_corner_turn.lane_data_10[20]$_DFF_P_/CLK; 8 of 14331 pins over

Correction (runs/026): the eight pins are registers of leaf
``clknet_leaf_51_clk_core_regs``, whose BUFx8 stands at the median of 20
registers, seven of them 38 um away across two SRAMs; the paragraph below
named the wrong leaf, and its parent net, though misplaced, is not what
failed. As first written: the eight pins are registers of leaf
``clknet_leaf_45_clk_core_regs``, whose
21 sinks lie within 12 x 8 um of their BUFx8. The net above it
(``clknet_4_6__leaf_clk_core_regs``) runs from its BUFx12 at (50.0, 83.4) um
to ten leaf buffers between x = 82 and 147 um. In run 023 the same net's
driver stood among its loads at (139.8, 128.5) um, and the worst clock pin
read 50.7 ps. A tree stage without the group alignment (``CTS_ALIGN=0``),
run afterwards on the same placement at 4 threads, built the same net, with
the BUFx12 at (50.0, 83.4) um and its ten leaf buffers between x = 83 and
147 um, so the alignment is not the cause. The leaf buffers stand at the
medians of their registers, where the stage moves them after the tree, and
the tree builder left their parent at the west end of the group on this
placement. The tree stage checks no clock slew against the sign-off's 60 ps
at TT, so the miss showed only at sign-off. Without the alignment, hold
after the tree stage's repair read +2.3 ps against +6.4 ps.

============================== ================== ==================
Sign-off figure                Run 023            Run 025
============================== ================== ==================
setup (worst mode and corner)  +31.578 ps         +29.108 ps
hold at FF                     +8.475 ps          +5.667 ps
hold at TT                     +17.1 ps           +17.4 ps
data slew at SS                0 pins, 0.301 ns   0 pins, 0.299 ns
clock slew at TT               50.7 ps            74.979 ps (8 pins)
port skew, clk_core at SS      19.9 ps            33.6 ps
clk_fab spread, SS / FF        20.4 / 15.0 ps     24.6 / 16.7 ps
IR drop                        1.94%              1.92%
power                          100.29 mW          100.39 mW
cells                          89,966             90,786
wire                           833,220 um         831,960 um
utilization (own check)        57.20%             57.48%
DRC, LVS, routing              clean              clean
SLVT cells                     0                  0
============================== ================== ==================

The worst setup path runs from ``u_fft_engine.stage_event[44]`` into twiddle
multiplier 1 (``u_real.sum[31]``), and the worst hold path at FF is a scan
hop from ``u_corner_turn.row_exp_8[0][2]`` into
``u_ingress.g_entry[17].entry[5]`` at +5.667 ps, through one of the 6 delay
cells that the routed-block stage placed where its own extraction read hold
under 8 ps. The sign-off therefore reads that path at least 2.3 ps lower than
the flow did, where run 023's read equal, and the hold margin falls short of
the 8 ps that the stage aims at. runs/025_worst_paths.txt has the
worst path of each mode, corner and kind.

Stages
------

============================== ============ ============ ===================================
Stage                          Setup        Hold         Note
============================== ============ ============ ===================================
placement                      +7.3 ps      n/a          ideal clocks; NoC check PASS
clock tree, repaired           +13.6 ps     +6.4 ps      84 pads, 7 delay buffers bypassed
global route, repaired         -7.5 ps      -1.6 ps      overflow 0
detailed route                 n/a          n/a          36,858 violations to 0, 8 passes
Vt swaps on the routed block   +29.1 ps     -7.2 ps      85 cells to LVT, 119 to RVT
delay cells on the routed      +29.1 ps     (flow)       6 HB1xp67, routed clean in one
block                                                    attempt
sign-off                       +29.1 ps     +5.7 ps      clocks fail on slew
============================== ============ ============ ===================================

Project's own checks
--------------------

=========================================== ============== ============== ========
Check                                       Run 023        Run 025        Limit
=========================================== ============== ============== ========
NoC output drivers from their pins          167.9 um       1.8 um         20 um
NoC input loads from their pins             1.9 um         3.2 um         20 um
NoC port registers from their pins          169.3 um       3.1 um         30 um
clk_core spread at SS, every sink           118.5 ps       94.8 ps        58.8 ps
entries after port_data at FF, midway       65.8 ps        72.6 ps        30 ps
clk_fab spread over the stages at SS        20.4 ps        24.6 ps        50 ps
four-state reset simulation                 pass           pass           pass
scan flush through 16 chains                pass           see below      pass
=========================================== ============== ============== ========

The scan flush shifted all 16 chains without a mismatch, but its trace of
the netlist stopped on chains 11 and 14 (``net port_net_85611621 comes from
u_scan_out_11 (AND2x2_ASAP7_75t_R), which is no scan element``): the scan
enable reaches their output gates through 66 repair buffers in series, and
the trace followed a buffer tree up to 64 levels. With that bound raised to
1,000 (``scripts/scan_flush.py`` after this run) the flush passes on run
025's netlist. The 66-buffer chain was built by the repair before routing
on the scan enable, which no mode times.

The NoC figures are those of ``check_noc_boundary`` on the final database
(the placed one read 1.8, 1.1 and 3.0 um). The clock figures are
``final_checks.tcl``'s, with the functional constraints' driving cell on the
clock ports (12,454 pins, the clock gates' latches included); the port clock
report, without that cell, reads 101.3 ps at SS over 12,440 sinks. Run 023's
clock figures were read by the same script on its block.

The spread fell by 24 ps but misses, for the reasons in runs/024: the entry
registers of one ingress entry are spread along the bank band under a
subtree of their own, which routing lengthens. The entries now sit 72.6 ps
after port_data at FF, 6.8 ps more than in run 023, because the port_data
registers moved to the south pins, near the clock root, and are clocked
earlier. Hold on those paths is met by the route between the strip and the
bank band: of the 6 delay cells placed on the routed block (20 in run 023,
in front of the buffers that carry port_data to the entries), two are on
scan hops into entries and none on a
port_data path.

Liberty views against flat timing
---------------------------------

``scripts/model_check.tcl``, largest difference of each interface, model
minus flat, in ps:

============= ============== ============== ==================================
Interface     SS             FF             Largest at
============= ============== ============== ==================================
NoC inputs    -43.2          -16.2          noc_out_ready, noc_in_data[5]
NoC outputs   -0.3           +66.0          noc_in_ready at FF (+9.7 over the
                                            data outputs)
ft inputs     -24.6          -12.1          ft_in_data[469]
ft outputs    -1.0           +5.0
ring inputs   -36.8          -8.8           ring_in_first, ring_in_data[25]
ring outputs  -1.3           +6.1
============= ============== ============== ==================================

Every output interface is within 10 ps but the NoC outputs at FF, where
``noc_in_ready`` and ``noc_out_valid`` (+10.7) are the AND of a register and
the synchronized reset, and the view keeps only the later of the two paths
for each edge. On run 023's block, with views written with ``set_load``, the
NoC outputs read +15.0 at SS and the ft and ring outputs +39.9 and +37.4.
The inputs miss because ``write_timing_model`` leaves the 5% derates out of
the setup and hold arcs. The check was seen to fail on a bad input (the FF
view read in an SS session: ``model_check: SS FAIL noc inputs -145.9 ps at
noc_in_data[12]``).

Size
----

Generated by ``scripts/cell_breakdown.py`` from run 025's netlists. The units'
cells are those of run 023, and the back end adds 820 more cells:

=================== ========== ========== =======
Cells               Run 023    Run 025    Change
=================== ========== ========== =======
clock tree buffers  1,466      1,670      +204
hold delay cells    1,966      2,334      +368
port buffers        741        870        +129
repair buffers      6,883      7,002      +119
total               89,966     90,786     +820
=================== ========== ========== =======

The 129 port buffers are the NoC pins' own. The clock tree holds the 84
alignment pads. The hold cells grew with the restitched scan hops between
the south strips and the rest of the core.

Layout
------

.. image:: 025_routed.png

The routed block (``flow/image.py``, colours as in the README): the two NoC
strips along the south edge, the egress (red) beside them, and the ingress
pair buffer (orange) in the bank band.

CI
--

``.ci/run`` on a clean clone of 1606ec0 with an empty HOME passed in 2,144 s,
run beside this one's placement and clock tree stages, and on a clean clone
of 1021eb3 (this record's scripts) in 1,765 s, beside a sign-off run for most
of its time (1,610 s for bbc95c1).
The placement stage takes 29 minutes here, against 20 in run 023 (runs/024).

Not done
--------

The clock slew miss was not mended: a tree-stage check of the clock slew at
TT and a fix at its cause need another run of the flow, which did not fit
this session. Release 1.0 (bbc95c1, run 023) stays the released block.
