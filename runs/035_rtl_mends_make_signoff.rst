RTL mends of commit 066f007 through make signoff (run 035)
==========================================================

Commit 066f007 changes the RTL after the freeze, for three cases in which
the ports broke the interface specification (README, section RTL freeze).
Four directed bench runs show them. Each failed on the RTL before the commit
and passes after it:

======================= ===============================================================================
Test                    Failure on the RTL before commit 066f007
======================= ===============================================================================
``hold_row63_open``     ``ingress beat 1088 taken under hold after the plane boundary at beat 1088``
``hold_row63_idle``     ``noc_in_ready is 1 two cycles after the open row 63 under hold``
``reset_ring_refresh``  ``PENCILS_OUT reads 20 7 ring cycles after the ring reset: previous 0, sent 26
                        to 26, 20 at the reset``
``reset_ring_write``    ``STATUS is 00000003 after a ring reset 0.3 ns after a CONTROL command``
======================= ===============================================================================

The bench list holds at most 12 runs, so the four tests join the ``hold``
and ``reset_ring`` runs. With the mends, ``signoff run --only
lock,design,bench,coverage,mutants`` passed: 100% of lines and 98.8% of
branches, mutants 96.7% and 95.0% with the two survivors of release 1.0.
The bench runs took 49 s in all, over the 40 s beyond which the command
notes that gate-level simulation and mutants run slowly.

Run 035
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started from a clean clone
of commit 066f007 with an empty build folder at 07:22 UTC on 27 December
2026. While it ran, the clone was brought forward four times, each time
before the first stage that reads the changed files: the interface
specification, the README and signoff/pending (07:35), the testbench and the
bench list in design.json (08:12, with design.json given back its date from
before synthesis, since synthesis reads only the top and the file list from
it), and the routed-block patch of commit b078f64 (08:33, before the route
stage had started). The running make had read its makefiles at its start,
so the recipe line of b078f64 did not run; in a clean build folder it
removes nothing.

Every stage up to the global route ran as in run 032, with the mended RTL's
own placement:

============================== ============== ============== ===================================
Stage                          Setup          Hold           Note
============================== ============== ============== ===================================
placement                                                    checks pass (NoC boundary, Vt,
                                                             floorplan, supplies); 66 minutes
                                                             beside the bench, coverage and
                                                             mutants run
clock tree, repaired           +25.0 ps       +2.8 ps        tree check 38.6 ps at TT, 0 of
                                                             14,399 clock pins over 48 ps
global route                   -244.6 ps      -26.0 ps       151 slew violations
global route, repaired         -155.1 ps      -1.3 ps        overflow 0 (run 032: -15.1 ps)
============================== ============== ============== ===================================

``signoff run --early`` on the placed block passed (placement, exceptions,
constrained, sdc).

The repair on the first global route fixed the 151 slew violations (281
buffers in 151 nets) and met setup (+1.7 ps on its estimate). The whole
design is then routed globally again, and no slew repair follows that route.
The second route sent ``_05214_``, the six-pin net of
``u_corner_turn.c5735_`` (NAND2x1, LVT), from its driver at (143.0, 131.1) um
to its loads 20 um to the west at y = 130 um by way of the crossbar strip::

    M4 124.26 130.53 133.95 131.10
    M5 133.38  84.93 133.95 131.10
    M3 143.64 106.59 144.21 127.68

That is about 110 um of wire for a net of 21 um half-perimeter, down over
bank 4 on M5 and back up beside it. The net carries 26.4 fF, the NAND2x1's
output slews 350.4 ps at SS and takes 146 ps, and the next gate takes
156 ps, so every one of the worst paths, from
``u_corner_turn.write_delay[2][1]`` into the bank 3 write registers, misses
by up to 155 ps (``write_word_3`` and ``write_enable_3``, all five of the
report's worst). The net lies in the 6.2 um band between the top of banks 3
and 4 (y = 127.2 um) and the feedthrough lane (y = 133.4 um), where 400 cells
stand in a window of 30 x 7 um. Above it, between the lane's mid-span fence
and the ring node's, the route's congestion report shows horizontal overflow
of one track in the gcell column at x = 134.5 um, y = 137 to 154 um.

Detailed routing took from 09:23 to 11:45 UTC (2 hours 22 minutes, against
53 minutes in run 032) and ended clean: 37,028 violations after the first
pass, 6,523 and 5,174 after the next two, and 0 after the ninth. The
routed-block stage then read, on the extracted block at SS and FF::

    eco: routed, setup -196.4459713866035 ps (tns -12312.170887610302), hold -5.0240367622600495 ps (tns -10.832168538794706)
    eco: 165 cells to lvt, 72 to rvt, setup -72.23299764988336 ps, hold 6.130096454962459 ps
    eco: round 1, 191 pins over 304.0 ps, 0 drivers to lvt, hold 6.130096454962459 ps
    eco: 39 drivers to lvt for slew, 43 drivers left for the next drive strength, setup -72.23299764988336 ps, hold 6.130096454962459 ps

The worst paths after the swaps still pass ``c5735_`` (-72.2 ps), and the
next start at ``u_corner_turn.write_delay[2][2]`` through BUFx2 repeaters
that drive 25.1 fF (-60.7 ps). Of the 191 pins over the stage's tightened
limit, the worst standard-cell input is ``u_feedthrough.c439_/A`` at
878.7 ps. In run 032 the same stage had read +25.3 ps after its swaps, and
sign-off found 2 pins over 320 ps. A patch of 43 resized drivers and 4 delay
cells cannot recover 72 ps of setup, so the run was stopped at 11:52 UTC,
as the patch session started, and no later stage ran.

================================ =============== ===============
Figure                           Run 032         Run 035
================================ =============== ===============
global route, repaired, setup    -15.1 ps        -155.1 ps
detailed route                   53 min          142 min
routed block, setup (extracted)  -28.5 ps        -196.4 ps
after the Vt swaps, setup        +25.3 ps        -72.2 ps
after the Vt swaps, hold         +3.9 ps         +6.1 ps
drivers for the next drive       2               43
================================ =============== ===============

runs/035_routed.png is the routed block before the swaps (``flow/image.py``
on 5_route.odb). The corner-turn logic (green) fills the band above banks 3
and 4 up to the lane, and the sequencer (purple) stands in the channel east
of them.

The next steps are a repair on the second global route (slew and setup,
sizing first) before detailed routing, and room for the corner-turn logic in
the band above banks 3 and 4.

Trial: a repair on the second global route (run 036)
-----------------------------------------------------

A trial session read run 035's saved global route (5_1_grt.odb, after the
repair and the second route), routed it globally again with the stage's
settings at 8 threads, and repaired on that estimate, as the route stage
does after its first route, with repair_timing limited to sizing::

    trial: second route again, setup -117.3398050084069 ps (tns -6715.063199012248), hold -8.111289450322507 ps
    trial: after repair_design, setup -117.3398050084069 ps (tns -6133.776178169979), hold -8.111289450322507 ps
    trial: after sizing repair, setup 0.3903544170179843 ps (tns 0.0), hold -8.111289450322507 ps

The route read -117.3 ps here against the stage's -155.1 ps, so the global
route of the same database does not repeat exactly. repair_design fixed 90
slew violations with 161 buffers and 26 resized cells, and the sizing repair
resized 25 cells (18 to a larger drive, 7 to LVT). The new cells were not
legalized or routed and hold was not repaired, so this shows only that one
more repair on the second route's estimate recovers setup there. The
script was a scratch file and is not in the flow.

Routed-block patch
------------------

Commit b078f64 lets the patch keep what routes when a resized driver does
not. A resized driver whose nets a router violation names in two attempts
takes its own cell back, and its nets are routed again, as a pin's delay
cells are taken out. The resize route after a patch that was not kept then
leaves those drivers out. In run 032 the 74-pin net of a BUFx5 resized to
BUFx6f held 11 of the 23 violations through two attempts, and the whole
patch was lost, the OR3x2 resize of the driver that then failed the slew
limit with it. Run 035 did not reach the stage, so the change has not run
on a block.

What was not run
----------------

Run 035 made no routed block, GDS, view or sign-off, and no ``signoff run
--release``. The scan flush, the four-state reset simulation and the other
own checks did not run on the mended RTL's netlist. runs/signoff.csv keeps
run 023's figures. The cause of the detour was read from the global route's
guides of one net; the congestion map of the band above banks 3 and 4 was
not examined beyond the route's overflow report, and no fix for it was
tried beyond the repair trial above.
