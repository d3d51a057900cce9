make signoff of 6b6687c, stopped in the routed-block stage, and its resume (run 027)
=====================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit 6b6687c (the tree stage and routed-block changes of runs/026) with an
empty build folder, from 05:42 UTC on 26 December 2026. Synthesis and
placement rebuilt run 025's placed netlist exactly (the same
``3_place.v``), and the tree stage gave trial c of runs/026 figure for
figure::

    cts: 143 tree buffers moved over their loads, farthest load or driver 3539 um nearer in all
    cts: 3 leaves split, 14 registers on their new buffers, 0 placed in their fence
    check_clock_slew: PASS worst 44.9 ps at u_ingress.g_entry[8].entry[3]$_DFF_P_/CLK, 0 of 14399 clock pins over 48.0 ps (60 ps at TT over 1.25)

============================== ============== ============== ===================================
Stage                          Setup          Hold           Note
============================== ============== ============== ===================================
placement                      +7.3 ps        n/a            20 min; as run 025
clock tree, repaired           +11.5 ps       +3.6 ps        5 min; 83 pads, 7 delay buffers
                                                             bypassed
global route, repaired         -15.1 ps       +3.1 ps        overflow 0 (-5.1 / +2.1 ps in the
                                                             4-thread trial of runs/026)
detailed route                 -28.5 ps       -6.2 ps        37,439 violations to 0 in 8
                                                             iterations, 59 min with the
                                                             global route
Vt swaps on the routed block   +25.3 ps       +3.9 ps        98 cells to LVT, 87 to RVT
delay cells                    (flow)         (flow)         3 pins under 10 ps, one
                                                             HB1xp67 each
============================== ============== ============== ===================================

The three delay cells did not route. The first attempt stopped on a pin
without an access point (``u_ingress.g_entry[2].entry[103]$_DFF_P_/D``,
DRT-1231) and the stage took up that net's wires; the second and third
attempts each ended, after 20 iterations, with the same five violations::

    Short            net:_61354_ net:eco_hold_net_2   M2 (103.747, 75.096) to (103.777, 75.114)
    Short            net:_01164_ net:_63894_          M4 (107.646, 75.216) to (107.747, 75.240)
    Lef58EolKeepOut  net:_61354_ net:eco_hold_net_2   M2, three at the same place

though each attempt took up the wires of all four nets. The short lies
beside ``eco_hold_2``, the cell in front of
``u_ingress.g_entry[4].entry[52]$_DFF_P_/SI``, so it came from where that
cell stood, not from the wires. The run was stopped at 08:12 in its fourth
attempt, since the stage passes a block on after six attempts whatever
remains, and sign-off's routing and DRC checks would have failed it.

Commit 8eac91b moves a delay cell that a violation names by 1.08 um along
its row, from where it was first placed, on alternate sides and further at
each attempt, with every other cell held, and routes its nets again.

Resume with the moves (commit 8eac91b)
--------------------------------------

The routed-block stage of 8eac91b ran on the same build from the routed
block (``make eco`` with the earlier stages held, 8 threads). The swaps and
the three pins were those above. Its first attempt again stopped on the pin
without an access point, and the second and third ended with the same five
violations, the cell having moved 1.08 um and then 2.16 um::

    eco_hold: attempt 2 ended with 5 violations, 2 nets rerouted, 1 delay cells moved by 1.08 um
    eco_hold: attempt 3 ended with 5 violations, 2 nets rerouted, 1 delay cells moved by 2.16 um

The short does not follow the cell. It stands 0.2 um above the flop's scan
input (``SI`` at (103.757, 74.915) um), where the input pin ``A`` of
``u_ingress.c5435_`` (on ``_61354_``) stands at (103.771, 75.195) um in the
next row: the two pins' accesses on M2 collide once the scan input is
reached from a cell beside it, where the original scan hop from
``u_corner_turn.bank_enable[6]``, 52 um north, had reached it clean. The
resume was stopped in its fourth attempt.

Commit a3e1400 gives a pin whose cells a violation still names after one
move its own net back without them. The pin keeps the hold that it had,
+9.2 ps on the stage's extraction, over the 8 ps aim and under the stage's
10 ps margin.

Resume without the cells (commits a3e1400 and f4b62e7)
------------------------------------------------------

A clean clone of a3e1400 was started at 09:23 and stopped in placement at
09:53, to leave the machine to the resume. The routed-block stage of
a3e1400 then ran on this build again. The swaps and pins were the same, the
first attempt stopped on the same pin, the second ended with the same five
violations and moved the cell, and the third ended with them again, after
which the stage took the cell out (``eco_hold: delay cells in front of
u_ingress.g_entry[4].entry[52]$_DFF_P_/SI taken out after attempt 3``). The
fourth attempt still read 36, 5 and 5 violations in its first three
iterations, at the same places, with the pin on its own net. The violations
therefore do not come from the cells: the router, in its incremental run,
does not clear this spot once those nets are taken up, where the full route
had.

Commit f4b62e7 stops at that point and passes on the swapped block, whose
wires stand as the full route left them, without delay cells. The fourth
attempt was stopped by hand at 11:12 after its third iteration, and the
swapped block was copied to ``5_eco.odb`` as f4b62e7 does; the log says so.
The finish stage, the GDS, the views, the sign-off with ``--record`` and
the own checks then ran on this build from the flow of f4b62e7, whose
earlier stages are those of 6b6687c unchanged. The block carries no delay
cells from the routed-block stage, and its hold is what the swaps gave,
+3.95 ps on the stage's extraction at
``u_ingress.g_entry[12].entry[71]$_DFF_P_/SI``.

Sign-off
--------

``signoff run signoff/ksp_slice.toml -j 8 --record`` on this build
(11:17 to 11:47 UTC), beside ``make views`` and ``make final-checks``::

    SIGNOFF FAIL ksp_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failed check is ``electrical``, on the data slew at SS in both
modes::

    fail slew/func/SS: 2 pins over; worst place7086/A 0.3353 ns (at most 0.32), place7083/A 0.3284 ns (at most 0.32)

Both pins are on net ``_21242_``, which runs 79 um from
``u_fft_engine.c3252_`` (OR3x1, already LVT) at (177.5, 49.8) um to a BUFx5
at (98.3, 49.3) um, with a BUFx6f beside the driver. The routed-block
stage's slew step had listed both among 133 pins over 304 ps and could only
swap flavours; resizing on the routed block stays off (runs/018). The
signoff/pending of this run's commit did not list the miss, so the verdict
is FAIL; the row is added after this run.

============================== ================== ==================
Sign-off figure                Run 025            Run 027
============================== ================== ==================
setup (worst mode and corner)  +29.108 ps         +25.261 ps
hold at FF                     +5.667 ps          +3.946 ps
hold at TT                     +17.4 ps           +17.3 ps
data slew at SS                0 pins, 0.299 ns   2 pins, 0.335 ns
clock slew at TT               74.979 ps (8 pins) 50.657 ps
clock skew (sign-off figure)   94.8 ps            77.8 ps
port skew (sign-off figure)    34.3 ps            30.7 ps
IR drop                        1.92%              2.44%
power                          100.39 mW          100.33 mW
cells                          90,786             90,461
wire                           831,960 um         830,020 um
DRC, LVS, routing              clean              clean
SLVT cells                     0                  0
============================== ================== ==================

Project's own checks
--------------------

``make final-checks`` on the final block:

=========================================== ============== ============== ========
Check                                       Run 025        Run 027        Limit
=========================================== ============== ============== ========
NoC output drivers from their pins          1.8 um         1.8 um         20 um
NoC input loads from their pins             3.2 um         3.2 um         20 um
NoC port registers from their pins          3.1 um         3.1 um         30 um
clk_core spread at SS, every sink           94.8 ps        77.8 ps        58.8 ps
clk_core spread at FF, every sink           n/a            69.5 ps        58.8 ps
entries after port_data at FF               72.6 ps        60.8 ps        30 ps
clk_fab spread over the stages at SS / FF   24.6 / 16.7 ps 25.6 / 17.9 ps 50 ps
utilization                                 57.48%         57.40%         recorded
SLVT cells                                  0              0              0
=========================================== ============== ============== ========

``final-checks: FAIL, missed: final_checks_SS final_checks_FF``, for the
spread and the entries only; the NoC boundary, the Vt check, the scan flush
through all 16 chains and the four-state reset simulation passed. The
spread fell by 17 ps, but each ingress entry's 128 registers still spread
30 to 45 ps under their own gate's subtree along the bank band, and the
gated groups' means stand within one pad step (25 ps) of each other.

Liberty views against flat timing
---------------------------------

``make views`` ended with ``read_views: PASS`` and ``vt_mix: PASS``, and
its Liberty check failed at both corners, as in run 025 and for the same
causes. Largest difference of each interface, model minus flat, in ps:

============= ============== ============== ==================================
Interface     SS             FF             Largest at
============= ============== ============== ==================================
NoC inputs    -42.9          -16.1          noc_out_ready, noc_in_valid
NoC outputs   -0.3           +68.6          noc_in_ready at FF (noc_out_valid
                                            +10.7, data outputs up to +9.0)
ft inputs     -23.4          -11.5          ft_in_data[284]
ft outputs    -1.0           +5.0
ring inputs   -36.5          -9.2           ring_in_first, ring_in_data[2]
ring outputs  -1.2           +6.3
============= ============== ============== ==================================

Size
----

Generated by ``scripts/cell_breakdown.py`` from run 027's netlists; the
units' cells are those of runs 023 and 025:

=================== ========== ========== ==========
Cells               Run 023    Run 025    Run 027
=================== ========== ========== ==========
clock tree buffers  1,466      1,670      1,672
hold delay cells    1,966      2,334      2,010
port buffers        741        870        870
repair buffers      6,883      7,002      6,999
total               89,966     90,786     90,461
=================== ========== ========== ==========

The clock tree holds 83 alignment pads and the 3 buffers of split leaves.
No hold delay cell comes from the routed-block stage.

Layout
------

.. image:: 027_routed.png

The routed block (``flow/image.py``, colours as in the README).
runs/027_worst_paths.txt has the worst path of each mode, corner and kind.
The worst setup path runs from ``u_fft_engine.stage_event[69]`` into the
inverse butterfly (``partial[159]``), and the worst hold path at FF is a
scan hop from ``u_ingress.g_entry[0].entry[56]`` into
``u_ingress.g_entry[12].entry[71]``, one of the three pins whose delay cells
the routed-block stage did not keep (+3.95 ps on its extraction, +3.946 ps
at sign-off).

The IR drop rose from 1.92% to 2.44% at the same power; its cause was not
traced in this session. The ``--record`` of this run wrote its figures to
the clone's runs/signoff.csv, which is not committed, since the run did not
sign off; runs/signoff.csv keeps run 023's figures.

CI
--

CI of commit e05573c (the last commit of run 025's records) passed in
1,654 s. ``.ci/run`` on a clean clone of a0bf166 (this record's first
commit) with an empty HOME passed in 1,886 s, with the machine otherwise
idle, from 11:47 to 12:19 UTC.

Open after this run
-------------------

- The data slew miss: resizing on the routed block, or a tighter slew
  margin at the global route's repair for nets over 60 um, to be tried.
- The hold margin: the router's incremental run left violations that the
  full route had not; placing the delay cells before the detailed route
  (at the global route's repair, with the 10 ps margin on the extraction's
  known offset) would avoid routing a patch.
- The clk_core spread, the entries against port_data and the Liberty input
  arcs, as in signoff/pending.

