Clock slew at the tree stage and hold cells by need, trials on run 025's blocks (run 026)
========================================================================================

Run 025 failed sign-off on the clock-pin slew at TT (8 pins, 74.979 ps against
the specification's 60 ps) and signed off hold at +5.7 ps against the 8 ps
that the flow aims at. This record traces both to their cause on run 025's
blocks and tries the fixes of commit 6b6687c: the tree stage on run 025's
placement (``3_place.odb``, which a clean ``make signoff`` at 8 threads
rebuilds exactly) to the tree stage's check and to global route, and the
routed-block stage on run 025's routed block. All trials ran on 26 December
2026 at 8 threads (tree stage) and 4 threads (global route, routed block).

Cause of the clock slew miss
----------------------------

Run 025's record put the eight pins on leaf ``clknet_leaf_45_clk_core_regs``
below a badly placed parent. That was wrong. Read on run 025's final block
with sign-off's TT parasitics, the worst pin
(``u_corner_turn.lane_data_10[20]$_DFF_P_/CLK``, 74.98 ps) is on leaf
``clknet_leaf_51_clk_core_regs``: a BUFx8 at (107.8, 97.6) um, at the
median of its 20 registers, of which 13 stand beside it and seven at
x = 145 to 147 um, across the two SRAMs of banks 3 and 4. The near registers
read 31.6 ps, the far ones 75 ps. The leaf buffer's own input read 49.2 ps.
The tree builder clusters registers up to 40 um apart (``cts_sink_cluster_diameter``)
without regard to the SRAMs between them.

The parent that run 025's record named is a real fault too, but not the one
that failed: ``clknet_4_6__leaf_clk_core_regs`` runs from a BUFx12 at
(50.2, 83.6) um, below the SRAM of bank 1, to ten leaf buffers at
x = 82 to 147 um, and those leaf buffers' inputs read up to 132 ps at TT.
The tree builder placed it for where the leaf buffers stood before the stage
moved them to their registers, and legalizing pushed it out of the SRAM.
18 inner nets of the ingress entries' trees were alike (70 to 127 ps at the
leaf buffers' inputs).

Tree stage trials
-----------------

``scripts/check_clock_slew.tcl`` (new) reads every clock pin of the block
after the tree stage at TT, with the placement's parasitics and the clock
wires on the tree's layer as the stage estimates them, against 60 ps over
1.25 (48.0 ps): routing raised run 025's worst clock pin by 1.20, from
62.4 ps on the stage's estimate to 75.0 ps at sign-off. On run 025's tree it
fails, as it must::

    check_clock_slew: FAIL worst 62.4 ps at u_corner_turn.bank_data_9[148]$_DFF_P_/CLK, 10 of 14399 clock pins over 48.0 ps (60 ps at TT over 1.25)

======= ============================================ ================= =========================
Trial   Tree stage                                   Worst clock pin   Result
                                                     at TT (estimate)
======= ============================================ ================= =========================
run 025 as in run 025                                62.4 ps           FAIL, 10 pins over 48 ps
a       tree buffers above the leaves moved over     63.4 ps           FAIL, 10 pins, all on
        their loads (150 buffers)                                      clknet_leaf_51
b       as a, and the leaf buffers too               59.9 ps           FAIL, 129 pins
c       as a with abutting SRAMs counted as one,     44.9 ps           PASS
        and leaves over 53.8 ps at SS split
======= ============================================ ================= =========================

In trial a each tree buffer above the leaves goes, from the leaves up, to
the point whose farthest distance to its loads and to its driver is least,
outside the SRAMs, where that gains more than 10 um. ``clknet_4_6__leaf``'s
BUFx12 went to (107.0, 92.7) um and the leaf buffers' inputs on that net
fell under 60 ps, but ``clknet_leaf_51`` stayed as it was.

Trial b moved the leaf buffers by the same rule. The point between two
clusters of registers often fell on an SRAM, and the SRAM beside it then
took the buffer out of the first one's edge: a leaf of entry 9, with nine
registers at x = 211 to 226 um and two at 165 um, went from (218.4, 96.8) to
(188.5, 82.5) um, below the bank band, and 129 pins missed. The leaves went
back to their registers' median.

Trial c (commit 6b6687c) keeps trial a, counts abutting SRAMs as one box,
and splits a leaf whose registers read more than 53.8 ps at SS on the stage's
estimate: its registers beyond 20 um from the leaf buffer get a buffer of the
same master, fed from the same net, at their median, and the first buffer
goes to the median of the rest. 53.8 ps is the check's 48.0 ps times 1.12,
the least ratio of SS to TT slew over the 400 clock pins above 30 ps at TT in
trial a. Three leaves were split (``clknet_leaf_51`` with 9 of its 20
registers, two leaves of entries 24 and 26 with 3 and 2 of 11), and 143 tree
buffers moved, 3,539 um nearer their farthest load or driver in all.

======================================== ============== ==============
Tree stage, on run 025's placement       Run 025        Trial c
======================================== ============== ==============
tree buffers moved over their loads      0              143
leaves split                             0              3
alignment pads / bypassed delay buffers  84 / 7         83 / 7
setup after the stage's repair           +13.6 ps       +11.5 ps
hold after the stage's repair            +6.4 ps        +3.6 ps
worst clock pin at TT (estimate)         62.4 ps        44.9 ps
clk_core spread at SS (estimate)         76.6 ps        67.0 ps
global route: overflow                   0              0
global route, repaired: setup / hold     -7.5 / -1.6 ps -5.1 / +2.1 ps
global route wire                        978,199 um     976,713 um
======================================== ============== ==============

The spread is read on the stage's estimate over the 12,436 clk_core register
and macro clock pins. The 18 SRAM clock pins, which reached 530.8 ps in run
025, now arrive at 488.1 to 510.1 ps; the extremes of trial c are both
ingress entry registers (457.1 and 524.2 ps): each entry's 128 registers
spread 30 to 45 ps under their own gate, and the gated groups' means
stand within one pad step (25 ps) of each other.

Routed-block stage trial
------------------------

The routed-block stage put one delay cell in front of each pin under its
margin, whatever the pin lacked. Run 025's worst hold path lacked 15.2 ps of
its 8 ps margin (-7.2 ps) and got one HB1xp67, about 13 ps at FF, which
sign-off read as +5.7 ps. The stage now puts as many cells in series as the
worst endpoint behind a pin lacks, at 11.6 ps a cell (the least delay in the
kit's FF table, at 5 ps of slew and 0.36 fF), each cell after the first
asking 50 ps more of setup room, and aims at 10 ps (8 ps at FF, and 2 ps for
routing the cells). On run 025's routed block::

    eco: 14 hold endpoints under 10 ps, 14 pins for 17 delay cells
    eco_hold: 17 delay cells (HB1xp67_ASAP7_75t_R), 0 drivers resized, 0 placed in a fence

against 6 endpoints and 6 cells at 8 ps in run 025; the three paths under
0 ps each took two cells.

The cells routed in one attempt without router violations. The finish stage
and ``signoff run --only slack`` (4 threads) on that block then read::

    PASS  slack        36 of 36 items passed, 276 s
    figures: period_ns=1.176 setup_slack_ns=0.029108 hold_slack_ns=0.010003

Hold rose from +5.7 ps to +10.0 ps at FF, and setup stayed at +29.1 ps.

Outcome
-------

Commit 6b6687c carries trial c and the routed-block change into the flow;
run 027 is its ``make signoff`` from a clean clone.
