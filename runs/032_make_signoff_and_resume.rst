Make signoff of 591e8e5 (run 032) and its swapped block taken on by hand (run 033)
==================================================================================

Run 032
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started from a clean clone
of commit 591e8e5 (the data slew row taken out of signoff/pending, since run
031 had shown the least-larger-drive resize) with an empty build folder, at
19:03 UTC on 26 December 2026. At 20:45, while the block was being routed,
the clone was brought forward to commit 23d4c78 (the views' min libraries,
below). That commit changes flow/views.tcl, scripts/model_check.tcl,
scripts/read_views.tcl, the views recipe of flow/back_end.mk and
signoff/pending, which no stage up to GDS reads, and the running make had
read its makefiles at its start. The run stopped at 22:12 in the
routed-block patch, when the detailed router crashed in its fourth attempt::

    [INFO DRT-0195] Start 3rd guides tiles iteration.
    Signal 11 received
     2# drt::FlexDR::guideTilesFlow(drt::FlexDR::SearchRepairArgs const&, drt::FlexDR::IterationProgress&)
    make[1]: *** [flow/back_end.mk:34: build/ksp_slice/5_eco.odb] Error 1

No GDS, view or sign-off was made by the run itself, and no
``signoff run --release``. runs/signoff.csv keeps run 023's figures.

============================== ============== ============== ===================================
Stage                          Setup          Hold           Note
============================== ============== ============== ===================================
placement                                                    3_place.odb byte for byte run 030's
clock tree, repaired           +11.5 ps       +3.6 ps        as runs 027 and 030; tree check
                                                             44.9 ps at TT
global route                   -50.3 ps       -4.0 ps        overflow 0
global route, repaired         -15.1 ps       +3.1 ps        as run 027 (run 030: -5.1, +2.1)
detailed route                 -28.5 ps       -6.2 ps        0 violations (19:48 to 20:41)
Vt swaps on the routed block   +25.3 ps       +3.9 ps        98 cells to LVT, 87 to RVT,
                                                             5 slew drivers to LVT
patch                                                        3 HB1xp67 on 3 pins, 2 drivers
                                                             resized (OR3x1 to OR3x2 at
                                                             ``u_fft_engine.c3252_``, BUFx5 to
                                                             BUFx6f at ``place6473``)
============================== ============== ============== ===================================

The tree database differs from run 030's in its bytes but not in any figure
that the stage reports, and the global route's repair read what run 027's had
read, so the two outcomes seen at 8 threads (-15.1 and -5.1 ps) both recur.
Their cause was not traced.

The patch ran 90 minutes. Its first attempt stopped on a pin without an
access point (``u_ingress.g_entry[2].entry[103]``'s data input, DRT-1231),
as in every run since run 027. The second and third ended with 23
violations each, unchanged through the last 12 iterations of each attempt,
although the third had taken out the delay cells in front of
``u_ingress.g_entry[4].entry[52]``'s scan input (the pin of run 027's five
violations). Of the 23, 11 stand on ``net6473``, the 74-pin net of the
resized BUFx6f, each 0.03 to 1.5 um from one of its load pins
(``u_fft_engine.c17378_/C``, ``c19495_/C``, ``c19958_/A1``), 7 on the
three-pin ``net11699`` beside it, 4 between a delay cell's net and its
neighbour, and one short on M4 between two nets the patch did not change.
The violations name the rerouted net of the resized driver at its loads,
not its driver: a 74-pin net routed again alone on a routed block does not
reach all its load pins. The fourth attempt crashed.

Commit 42a3817 changes the stage so that a patch or resize session that
stops is handled as a patch that is not kept: the swapped block is passed
on, and the resized drivers get a route of their own. It was shown with a
stand-in ``openroad`` that crashes in each session (5_eco.odb is then the
swapped block, and both FALLBACK lines are logged), and with one that
falls back and then routes the resize.

Run 033
-------

The swapped block (5_eco_swapped.odb, the routed block after the Vt swaps,
without delay cells or resized drivers) was taken on by hand from 22:15 UTC
in the same clone and build folder, at commit 23d4c78::

    cp build/ksp_slice/5_eco_swapped.odb build/ksp_slice/5_eco.odb
    make finish gds THREADS=8
    make views THREADS=8
    signoff run signoff/ksp_slice.toml -j 8 --out build/signoff/full
    make final-checks THREADS=8

This is the block that the stage of commit 42a3817 passes on when the
patch and then the resize route both stop or leave violations. The resize
route of its own was not run here: it would route the same 74-pin net
again.

It ran from 22:15 to 23:01 UTC and ended in::

    SIGNOFF FAIL ksp_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    final-checks: FAIL, missed: final_checks_SS final_checks_FF
      final_checks_SS: SS clk_core spread 77.8 ps over 58.8 ps
      final_checks_FF: FF ingress entries 60.8 ps after port_data, over 30.0 ps

``electrical`` fails on two data pins at SS::

    fail slew/func/SS: 2 pins over; worst place7086/A 0.3353 ns (at most 0.32), place7083/A 0.3284 ns (at most 0.32)

Both hang on ``_21242_``, the three-pin net of ``u_fft_engine.c3252_``
(OR3x1, LVT), the driver that the patch had resized to OR3x2. The BUFx5
net of run 030's slew miss (``net6473``) is under the limit on this block;
the stage had listed it against its tightened 304 ps (306.7 ps at
``place6471/A``). The signoff/pending of commit 23d4c78 had no slew row, so
the verdict is FAIL and not OPEN; the row is back in signoff/pending.
Without the patch, hold at FF is +3.9 ps, from
``u_ingress.g_entry[0].entry[56]`` into ``u_ingress.g_entry[12].entry[71]``.
The views' checks pass (below), and so do scan flush through 16 chains, the
four-state reset simulation, the NoC boundary and the RVT/LVT mix with no
SLVT cell.

==================================== ===================== ===================== =====================
Figure                               Run 023 (release 1.0) Run 030               Run 033
==================================== ===================== ===================== =====================
Setup at SS                          +31.6 ps              +27.0 ps              +25.3 ps
Hold at FF                           +8.5 ps               +10.0 ps              +3.9 ps
Data slew at SS, pins over 320 ps    0 (worst 301 ps)      21 (327.8 ps)         2 (335.3 ps)
Clock slew at TT                     pass                  51.0 ps               50.7 ps
Port clock skew                      19.9 ps               37.9 ps               30.7 ps
clk_core spread at SS                118.5 ps              88.3 ps               77.8 ps
Ingress entries after port_data, FF  65.8 ps               70.1 ps               60.8 ps
clk_fab spread, SS / FF              20.4 / 15.0 ps        28.6 / 20.9 ps        25.6 / 17.9 ps
NoC drivers, loads, port registers   167.9, 1.9, 169.3 um  1.8, 3.2, 3.1 um      1.8, 3.2, 3.1 um
Static IR drop                       1.94%                 2.41%                 2.44%
Power                                100.29 mW             100.34 mW             100.33 mW
Cells (sign-off)                     89,966                90,514                90,461
Utilization (own check)              57.20%                57.41%                57.40%
RVT / LVT cells                      66.1% / 33.9%         65.9% / 34.1%         65.9% / 34.1%
SLVT cells                           0                     0                     0
DRC, LVS, routing                    clean                 clean                 clean
Liberty views against flat timing    up to 49.8 ps         68.3 ps (FF)          2.3 ps
==================================== ===================== ===================== =====================

The clock figures are run 027's: the tree stage and the global route's
repair gave run 027's figures here too. Of the 90,461 cells, 870 are port
buffers, 1,672 tree buffers, 2,010 hold delay cells and 6,999 repair buffers
(``scripts/cell_breakdown.py``). runs/033_routed.png is the routed block and
runs/033_worst_paths.txt the worst setup and hold path of each mode and
corner.

Run 034: the patch without the BUFx6f
--------------------------------------

A trial on a copy of run 032's swapped block (folder of its own, from 23:07
UTC, at 8 threads) ran the patch stage of commit 42a3817 with only the OR3x2
in its resize list and the same three delay cells. Its first attempt stopped
on the same pin without an access point. The second went from 41 violations
to 5 and stayed there::

    eco_hold: attempt 2 ended with 5 violations, 2 nets rerouted, 1 delay cells moved by 1.08 um

Four are between ``_61354_``, the net of ``u_ingress.g_entry[6].entry[52]``,
and the delay cell net in front of ``u_ingress.g_entry[4].entry[52]``'s scan
input, at (103.7, 75.1) um, and one is an M4 short between ``_01164_`` and
``_63894_`` 4 um away, nets that the patch does not change. These are the
violations that run 032's patch had beside its 18 on and around the BUFx6f's
net, and the five of run 027 stood beside the same scan input. So in three
routed blocks the one patch pin that does not route is this scan input, and
the 74-pin net added 18 more in run 032. The
third attempt, after the cell had moved 1.08 um, ended with the same five,
and the stage then took out the delay cells in front of that scan input.
The fourth attempt was at 30 violations in its first iteration when the
trial was stopped at 00:28 UTC for the end of the session, so whether the
five clear without those cells was not seen, and no finish or sign-off was
run on it.

Views with min libraries
------------------------

``write_timing_model`` gives each output one arc for each clock edge, from
the latest register path into the pin (OpenSTA's MakeTimingModel takes the
late value for every clocked output), and a top reads that arc for hold as
well. ``noc_in_ready`` is the AND of ``u_ingress.ready`` and the core's
synchronized reset, whose path from ``u_reset_sync_core.stage2`` through
``u_ingress`` and a BUFx3 of 26 fF arrives 75.6 ps after the ready register's
at FF in run 033 (75.3 ps in run 030). Runs 027 and 030 read the
view's arc 68.6 and 68.3 ps late at FF against flat timing, and two trials
that cut or disabled the later path had not moved it (runs/029).

Commit 23d4c78 writes a second library at each corner for min analysis. With
the inputs' paths cut, each output's latest and earliest register path is
read for each output edge, with the derates left out as
``write_timing_model`` reads them, and the min library's clock-to-output
tables are the max library's lowered by the difference. A top reads the pair
(``read_liberty -max`` and ``-min`` for the corner). ``scripts/model_check.tcl``
now reads the pair as a top does, and compares both sides at both corners.

On run 030's block (a trial on its final database before 20:45 UTC), then on
run 032's in run 033:

============= ========== ========== ========== ========== ========== ========== ========== ==========
Interface     030 SS max 030 SS min 030 FF max 030 FF min 033 SS max 033 SS min 033 FF max 033 FF min
============= ========== ========== ========== ========== ========== ========== ========== ==========
NoC inputs    -0.6       +2.3       -0.3       +1.0       -0.6       +2.3       -0.4       +1.0
NoC outputs   -0.3       +1.5       -0.3       +0.6       -0.3       +1.6       -0.3       +0.6
ft inputs     0.0        0.0        0.0        0.0        0.0        0.0        0.0        0.0
ft outputs    -1.0       +0.6       -1.0       -0.7       -1.0       -0.7       -1.1       -0.7
ring inputs   -1.5       +1.0       -0.4       +0.6       -1.5       +0.9       -0.4       +0.6
ring outputs  -1.2       -1.0       -1.0       -1.0       -1.2       -1.0       -1.0       -1.0
============= ========== ========== ========== ========== ========== ========== ========== ==========

Run 030's FF min column had read +68.3 ps at the NoC outputs and +6.1 ps at
the ring outputs with the max library alone. The largest gaps in run 033 are
142.0 ps at SS and 75.6 ps at FF (``noc_in_ready``), then 22.4 and 11.4 ps
(``noc_out_valid``); an output behind one register reads about 10 ps at SS
and 5 ps at FF between min and max analysis of its path.

The check was seen to fail on a bad input: on run 030's block, with the max
library given as the min one (``MODEL_MIN_LIB=build/ksp_slice/views/ksp_slice_FF.lib
CHECK_CORNER=FF CHECK_SIDE=min``), it ended::

    model_check: FF min FAIL noc outputs 68.3 ps at noc_in_ready

``scripts/read_views.tcl`` reads the min libraries back and checks that each
has the arcs of its corner's other library (710 clock-to-output, 729 setup,
726 hold, 3 combinational, and the clock-tree arcs).

Not done
--------

No release was made. The resize of a high-fanout driver on the routed block
did not route on this block; the next attempt is to keep such nets under the
slew limit before detailed routing, where they are routed with the rest.
