Make signoff of 1c3b215 from a clean clone (run 030)
====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in one piece from a
clean clone of commit 1c3b215 (the views' derate shares and the routed-block
resize of runs/029) with an empty build folder, from 14:03 to 17:17 UTC on
26 December 2026 (3 hours 14 minutes, beside trials for part of it). It
ended in::

    SIGNOFF OPEN ksp_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    final-checks: FAIL, missed: final_checks_SS final_checks_FF
      final_checks_SS: SS clk_core spread 88.3 ps over 58.8 ps
      final_checks_FF: FF ingress entries 70.1 ps after port_data, over 30.0 ps

and ``make views`` failed on ``noc_in_ready`` at FF (+68.3 ps). No
``signoff run --release`` was made, and runs/signoff.csv keeps run 023's
figures.

Stages
------

Placement and the tree stage gave run 027's figures (tree check 44.9 ps at
TT, setup +11.5 ps and hold +3.6 ps after the tree). The repair at global
route did not: it read -5.1 ps and +2.1 ps where run 027, at the same 8
threads, read -15.1 ps and +3.1 ps (the 4-thread trial of runs/026 had read
-5.1 and +2.1 ps). The cause was not traced, so from there on the block is
not run 027's.

============================== ============== ============== ===================================
Stage                          Setup          Hold           Note
============================== ============== ============== ===================================
clock tree, repaired           +11.5 ps       +3.6 ps        as run 027
global route, repaired         -5.1 ps        +2.1 ps        overflow 0; 63 min with the
                                                             detailed route
detailed route                 -31.5 ps       -16.3 ps       37,373 violations to 0 in 8
                                                             iterations
Vt swaps on the routed block   +27.0 ps       -5.9 ps        150 cells to LVT, 101 to RVT,
                                                             3 slew drivers to LVT
delay cells and resize         +27.0 ps       +10.0 ps       11 HB1xp67 on 9 pins and one
                                                             OR3x1 to OR3x2, routed clean at
                                                             the 2nd attempt (33 min)
============================== ============== ============== ===================================

The patch routed this time, including two cells in front of
``u_ingress.g_entry[4].entry[52]``'s scan input, where run 027's router had
stood at five violations. Its first attempt stopped on a pin without an
access point (``u_fft_engine.g_twiddle_multiplier[3].u_multiplier.u_real.sum[4]``'s
scan input, DRT-1231), and the second ended clean::

    eco_hold: 11 delay cells and 1 resized drivers routed in 2 attempt(s), 0 pins without their cells, 0 router violations remain

Data slew at SS
---------------

``electrical`` stays open on its pending row: 21 pins read over 320 ps at
SS, worst 327.8 ps at ``place6471/A``. They hang on two nets, ``net6473``
(73 loads) and ``net8505`` (29 loads), each driven by a BUFx5 that is LVT
already. The routed-block stage had listed both among its 127 pins over the
tightened 304 ps, but took the next drive strength as the size plus one,
and the kit has no BUFx6 (its next buffer is BUFx6f), so only the OR3x1 of
run 027's net was resized. ``flow/eco.tcl`` now takes the least larger drive
of the same function and flavour in the libraries (BUFx5 to BUFx6f, BUFx12
to BUFx16f, OR3x1 to OR3x2). On this build's routed block it lists three
drivers (``u_fft_engine.c3252_``, ``place6473``, ``place8505``).

Run 031 resumed this build's routed block with that stage (commit 73b91dd,
at 8 threads, from 17:11 UTC). The swaps and the 11 delay cells were those
of run 030, and the patch routed clean at its second attempt, the first
again stopping on the same pin without an access point::

    eco_hold: 11 delay cells (HB1xp67_ASAP7_75t_R), 3 drivers resized, 0 placed in a fence
    eco_hold: 11 delay cells and 3 resized drivers routed in 2 attempt(s), 0 pins without their cells, 0 router violations remain
    finish: setup 26.971647245714475 ps (tns 0.0), hold 9.983430788653001 ps (tns 0.0)

``signoff run --only electrical`` on its final block then read the worst
data slew at SS at 308.3 ps (``place6471/A``), with no pin over the limit::

    FAIL  electrical   13 of 14 items passed, 318 s
            fail pending/slew/*: nothing fails under the pending row ksp_slice:electrical:slew/*: remove the row

The only failure is the pending row itself. The row stays until a full
build of the flow passes, since the other checks did not run on this block.

Clock and port figures
----------------------

The clk_core spread over every sink reads 88.3 ps at SS and 79.4 ps at FF
(77.8 and 69.5 ps in run 027), and the ingress entries are clocked up to
70.1 ps after port_data at FF (60.8 ps). The tree stage's figures equal run
027's, so the difference comes with the routed clock wires of a different
global route. The fabric clock's spread over the three stages is 28.6 ps
at SS and 20.9 ps at FF against 50 ps, and the port clock skew is 37.9 ps
against 58.8 ps.

The NoC boundary holds on the final block::

    check_noc_boundary: output drivers within 1.8 um (limit 20), input loads within 3.2 um (limit 20)
    check_noc_boundary: port registers within 3.1 um (limit 30), handshake gates for noc_in_valid, noc_in_ready, noc_out_valid, noc_out_ready

The views' check arcs took their derate shares (up to 43.0 ps at SS and
25.7 ps at FF), and every interface but the NoC outputs at FF is within
6.1 ps of flat timing:

============= ============== ============== ============== ==============
Interface     Run 027, SS    Run 027, FF    Run 030, SS    Run 030, FF
============= ============== ============== ============== ==============
NoC inputs    -42.9          -16.1          -0.6           +1.0
NoC outputs   -0.3           +68.6          -0.3           +68.3
ft inputs     -23.4          -11.5          +0.0           +0.0
ft outputs    -1.0           +5.0           -1.0           +5.0
ring inputs   -36.5          -9.2           -1.5           +0.6
ring outputs  -1.2           +6.3           -1.2           +6.1
============= ============== ============== ============== ==============

Against release 1.0
-------------------

==================================== ===================== ===================== =====================
Figure                               Run 023 (release 1.0) Run 027               Run 030
==================================== ===================== ===================== =====================
Setup at SS                          +31.6 ps              +25.3 ps              +27.0 ps
Hold at FF                           +8.5 ps               +3.9 ps               +10.0 ps
Data slew at SS, pins over 320 ps    0 (worst 301 ps)      2 (335.3 ps)          21 (327.8 ps)
Clock slew at TT                     pass                  50.7 ps               51.0 ps
clk_core spread at SS                118.5 ps              77.8 ps               88.3 ps
Ingress entries after port_data, FF  65.8 ps               60.8 ps               70.1 ps
NoC drivers, loads, port registers   167.9, 1.9, 169.3 um  1.8, 3.2, 3.1 um      1.8, 3.2, 3.1 um
Static IR drop                       1.94%                 2.44%                 2.41%
Power                                100.29 mW             100.33 mW             100.34 mW
Cells (sign-off)                     89,966                90,461                90,514
Utilization (own check)              57.20%                57.40%                57.41%
RVT / LVT cells                      66.1% / 33.9%         n/a                   65.9% / 34.1%
SLVT cells                           0                     0                     0
DRC, LVS, routing                    clean                 clean                 clean
==================================== ===================== ===================== =====================

The cell count is 548 above run 023's. Of this run's cells, 870 are port
buffers, 1,672 tree buffers, 2,064 hold delay cells and 6,998 repair
buffers (``scripts/cell_breakdown.py``). Scan flush through 16 chains and the
four-state reset simulation pass. runs/030_routed.png is the routed block
and runs/030_worst_paths.txt the worst setup and hold path of each mode and
corner.

Not done
--------

``signoff run --release`` was not run, since the verdict is open. The cause
of the different global-route repair was not traced, and the run was not
repeated. Run 031 ran only the routed-block and finish stages and the
``electrical`` check; no GDS, views or other check was made from it.
