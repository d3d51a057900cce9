Release 1.1 from a clean clone (runs 044 and 045)
==================================================

Run 043 (runs/042) passed the sign-off command, but it was built on copies
of run 037's placement and tree, and its views and sign-off ran by hand.
Run 044 builds the same commit again in one piece.

Run 044
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit ba7dcf3 with an empty build folder, from 02:03 to 06:17 UTC on
28 December 2026 (4 hours 14 minutes). Nothing was copied into the build
folder, no stage was resumed and the clone was not changed while the run
went on. Its end::

    SIGNOFF PASS ksp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    final-checks: FAIL, missed: final_checks_SS final_checks_FF
      final_checks_SS: SS clk_core spread 73.6 ps over 58.8 ps
      final_checks_FF: FF ingress entries 56.7 ps after port_data, over 30.0 ps

Synthesis is byte for byte run 037's. The placement is too, up to its last
step: ``optimize_mirroring`` flipped 22,522 cells, where run 037 flipped
22,524 and run 035 22,525 from the same placement (the HPWL before it is
639,435.0 um in all three). Eight cells of the placement's DEF stand in
another orientation. The tree then restitched two scan hops differently
(4,590 onto a later leaf against 4,592), and from the global route on the
run goes its own way:

================================ ================== ==================
Step                             Run 043            Run 044
================================ ================== ==================
tree, repaired                   +25.0 / +2.8 ps    +25.0 / +2.8 ps
first global route               -27.7 / -5.1 ps    -26.0 / -6.9 ps
second, after the repair         +2.6 / -0.4 ps     -7.3 / +0.7 ps
third, after the sizing repair   +4.5 / -2.7 ps     +1.2 / -0.5 ps
detailed route                   7 iterations,      5 iterations,
                                 67 min             75 min
routed, extracted                -20.3 / +2.3 ps    +11.1 / -8.8 ps
Vt swaps                         81 LVT, 75 RVT     55 LVT, 79 RVT
after the swaps                  +26.7 / +10.1 ps   +27.2 / -0.8 ps
delay cells on the routed block  0                  7
final block                      +26.7 / +10.1 ps   +27.2 / +10.0 ps
================================ ================== ==================

Each figure is setup / hold in the stage's own timing. All three global
routes of run 044 had no overflow. The detailed route read 33,476, 6,027,
4,498, 277, 4 and 0 violations.

The Vt swaps left 7 hold endpoints under 10 ps at FF. Six are engine
registers loaded from the sequencer (``load_exponent_1``, ``load_set_1``,
``stage_event``, worst -0.8 ps). The seventh is the input of a repair
buffer (``place5889``) that carries ``u_ingress.port_data[54]`` into
``g_entry[16].entry[54]``, at -0.5 ps. The routed-block stage put one
HB1xp67 in front of each and routed the patch::

    eco_hold: 7 delay cells (HB1xp67_ASAP7_75t_R), 0 drivers resized, 0 placed in a fence
    eco_hold: 7 delay cells and 0 resized drivers routed in 1 attempt(s), 0 pins without their cells, 0 drivers back on their own cells, 0 router violations remain
    finish: setup 27.19435798534419 ps (tns 0.0), hold 10.031947535022983 ps (tns 0.0)

The patch's detailed route read 16, 1 and 0 violations and took 29 minutes
at 35.9 GB. This is the first patch of the current flow to route; run 043
needed none.

The views passed (``read_views: PASS``, every interface within 5.7 ps of
flat timing at SS and FF, for max and min analysis, largest at
``ring_in_valid``). With the figures committed (commit 221c9ef),
``signoff run --release`` on the same build ended in::

    SIGNOFF PASS ksp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================ ============== ============== ==============
Figure                           Run 023        Run 043        Run 044
                                 (release 1.0)                 (release 1.1)
================================ ============== ============== ==============
Verdict                          PASS           PASS           PASS
Setup at SS                      +31.6 ps       +26.7 ps       +27.2 ps
Hold at FF                       +8.5 ps        +10.1 ps       +10.0 ps
Data slew at SS, worst           301 ps         293.1 ps       300.5 ps
Clock slew at TT                 pass           47.5 ps        48.0 ps
Port clock skew, clk_core at SS  19.9 ps        20.9 ps        25.9 ps
clk_core spread at SS            118.5 ps       74.1 ps        73.6 ps
Entries after port_data at FF    65.8 ps        46.0 ps        56.7 ps
clk_fab spread at SS             20.4 ps        18.4 ps        17.6 ps
Static IR drop, VDD              1.94%          2.28%          2.29%
Power                            100.29 mW      100.05 mW      100.08 mW
Cells (sign-off)                 89,966         90,069         90,127
Wire length                      833,220 um     821,866 um     821,826 um
DRC, LVS, routing                clean          clean          clean
Liberty views against flat       up to 49.8 ps  6.0 ps         5.7 ps
================================ ============== ============== ==============

The worst setup path at SS runs from
``u_fft_engine.u_block_scale.sample_maximum[58]`` to ``write_maximum[11]``
of the same unit, and the worst hold path at FF from
``u_corner_turn.write_word_3[0]`` to ``read_word_6[12]``.
runs/044_worst_paths.txt holds the worst path of each mode, corner and side
and runs/044_routed.png the routed block.

The ingress entries are clocked 56.7 ps after port_data at FF, against
46.0 ps in run 043, with the same tree stage. One port_data path needed a
delay cell on the routed block, and the gap moves by some 10 ps between two
builds of one flow.

Run 045: a larger patch on run 043's block
------------------------------------------

Before run 044 reached its route stage, the routed-block stage ran in a
scratch clone of ba7dcf3 at 4 threads on a copy of run 043's routed block,
with the delay-cell margin raised, to route a patch of some size. A margin
of 14 ps gave 3,001 endpoints and 2,995 cells, and was stopped before the
route. A margin of 11.5 ps gave 114 endpoints and 114 cells (36 of them
placed in a fence). The patch's first detailed-route pass ended with 96
violations after 25.7 minutes at 34 GB. A memory guard then stopped the
router at 03:12 UTC in its first iteration, as run 044's detailed route
began. The guard's first version looked for the wrong process name and
stopped only the make process at 02:40 UTC, which printed the stage's
fallback line; the router itself ran on until 03:12.

After run 044's release run, the patch session (flow/eco_hold.tcl) ran
again alone at 8 threads on the same swapped block and pins, from 06:55 UTC.
Its first pass again ended at 96 violations, and the patch routed clean in
one attempt::

    eco_hold: 114 delay cells (HB1xp67_ASAP7_75t_R), 0 drivers resized, 36 placed in a fence
    eco_hold: 114 delay cells and 0 resized drivers routed in 1 attempt(s), 0 pins without their cells, 0 drivers back on their own cells, 0 router violations remain

The detailed route read 96, 12, 3 and 0 violations in 26 minutes, with no
antenna violation. The patched block was not extracted, streamed or signed
off, since it only shows that a patch of that size routes.

What was not run
----------------

* The flow's ``make lvs`` (it fails as installed). The sign-off command's
  ``lvs`` check traced the GDS's metal and vias to the cells' pins.
* A second build of ba7dcf3 to measure how far two builds differ beyond the
  two runs above.
