Repairs on the later global routes of the mended RTL (runs 037 to 041)
=======================================================================

In run 035 the route stage repaired the block on its first global route and
then routed the whole design globally again, with no repair after that
second route. The second route ended with an overflow of 10 and took a
corner-turn net about 110 um round bank 4, so the detailed route started at
-155.1 ps (runs/035). These runs add a repair after the second route and
give the global router more of M4 and M6.

Run 037: make signoff with a sizing repair and a third global route
-------------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started from a clean clone
of commit 86f36f1 with an empty build folder at 13:32 UTC on 27 December
2026. At 14:22, while the block was being placed, the clone was brought
forward to commit 06ef259, which changes only flow/route.tcl: after the
second global route it repairs again (slew and capacitance, then setup by
sizing alone, then hold), legalizes and routes the whole design a third
time. Synthesis is byte for byte run 035's, and the placement and the tree
gave run 035's figures (tree +25.0 ps setup, +2.8 ps hold, clock pins
38.6 ps at TT). So did the first two global routes::

    route: global, setup -244.6263201787806 ps (tns -17203.241566750206), hold -26.0027556082526 ps
    route: repaired, setup -155.12835522626648 ps (tns -9198.96962282341), hold -1.2787826404486342 ps
    route: 30 repair cells placed in their fence
    route: resized, setup -84.6526185867815 ps (tns -3975.4719675190377), hold -14.716838917480505 ps

The second repair fixed 71 slew violations (114 buffers in 68 nets, 24 cells
resized), resized 17 cells for setup and inserted 42 hold buffers. The third
route ended with an overflow of 2, but the worst paths still ran from
``u_corner_turn.write_delay[2][4]`` into bank 3's write registers through
``u_corner_turn.c5735_``, now a NAND2x2, whose net still carried 26.4 fF.
A detailed route from -84.7 ps could not be closed by the routed-block
stage (run 035 lost 41 ps from its repaired global route to the routed
block and gained 124 ps by its Vt swaps), so the run was stopped at 15:39,
in the detailed route.

The route stage was then run again on run 037's tree at 8 threads with
``ROUTE_TO=global`` and commit a3413cb, which gives the worst 1% of nets by
slack precedence in the global router's congestion iterations
(``-critical_nets_percentage 1``):

=============================== ================ ================
Global route                    Run 037          Critical nets 1%
=============================== ================ ================
first                           -244.6 ps        -64.6 ps
second, after the first repair  -155.1 ps        -128.4 ps
third, after the sizing repair  -84.7 ps         -226.5 ps
hold after the third            -14.7 ps         -2.5 ps
overflow after the third        2                32
=============================== ================ ================

On the third route the worst paths again start at
``u_corner_turn.write_delay[2][4]``, now through the nets of
``u_corner_turn.c5718_`` (25.9 fF) and ``c5883_`` (30.7 fF) in the same band,
so the setting was taken out again (commit f9e5866).

Run 038: the sizing repair on run 035's placement
-------------------------------------------------

Before run 037 reached its route stage, a trial session read run 035's saved
global route at 6 threads, routed it globally again with the stage's
settings and ran, from a scratch script, the commands that commit 06ef259
then put into the route stage::

    trial: second route again, setup -117.3398050084069 ps (tns -6715.063199012248), hold -8.111289450322507 ps
    route: 58 repair cells placed in their fence
    trial: after second repair on the old route, setup 0.3903544170179843 ps (tns 0.0), hold 10.063727669229865 ps
    trial: third route, setup -11.617040709189654 ps (tns -74.93228290044031), hold -8.69540554148743 ps

The third route left 30 pins over the 320 ps slew limit (117 after the
second), 26 of them in the feedthrough lane. The worst, 775 ps at
``u_feedthrough.c393_/A``, is an INVx1 in the mid-span stage at x = 137 um
that a BUFx3 placement buffer drives from x = 28.6 um. The same steps that
gave -11.6 ps here gave -84.7 ps in run 037, so the outcome of a third route
depends on small differences in the routes before it.

Run 039: critical nets on run 037's third route
-----------------------------------------------

A trial session (a scratch script) read run 037's third global route and
routed it once more with ``-critical_nets_percentage 1``. Setup read
-119.0 ps, and the net of ``c5735_`` still carried 28.5 fF of wire. That
session's timing before the route was the placement estimate (+42.3 ps), so
the critical nets were chosen on that estimate, and the trial shows only
that the setting did not keep that net short then.

Run 040: layer adjustment of M4 and M6
--------------------------------------

The global router's layer adjustment keeps 15% of M4 and M6 for the
detailed router, and every route of runs 035 and 037 warned::

    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 9%

M4 and M6 carry the lane's bus and stood at 38.5% and 25.1% of their capacity
over the block after run 035's second route. The route stage was run on
run 037's tree at 8 threads with ``ROUTE_TO=global`` and 9% on M4 and M6,
the other layers unchanged::

    route: global, setup -25.31241892878223 ps (tns -189.00814322570963), hold -9.417744399770497 ps
    route: repaired, setup -138.03047648950948 ps (tns -7305.387435311077), hold -3.1589175845883695 ps
    route: resized, setup -14.065082488270017 ps (tns -58.847926766913446), hold 2.2335189342899757 ps

=============================== ================ ================
Global route                    Run 037 (15%)    Run 040 (9%)
=============================== ================ ================
first                           -244.6 ps        -25.3 ps
second, after the first repair  -155.1 ps        -138.0 ps
third, after the sizing repair  -84.7 ps         -14.1 ps
hold after the third            -14.7 ps         +2.2 ps
overflow, first/second/third    0 / 10 / 2       0 / 0 / 0
wirelength, third               not read         1,005,352 um
=============================== ================ ================

The second route read -138.0 ps with no overflow at all, so the first
repair's changes upset the route after it by more than the overflow shows
(run 041 below follows its worst path). The first repair inserted 118 slew
buffers and 208 hold buffers, the second 69 and 19. After the third route
the worst path again runs from ``u_corner_turn.write_delay[2][2]`` into bank
3's write registers (-14.1 ps), and the next from the twiddle registers into
multiplier 2 (-9.8 ps). Run 032's repaired global route had read -15.1 ps,
and its routed block +25.3 ps after the Vt swaps. Commit dedbcd8 puts 9%
into the flow.

Its detailed route was started at 17:19 UTC in run 037's build folder, from
the saved global route (``ROUTE_FROM=global``), after the trial's
5_1_grt.odb had been copied there; the clone was at commit dedbcd8, with
flow/settings_back_end.tcl given back a date before the tree's database,
since only the route stage reads the layer adjustment. It was stopped at
19:12 UTC, for the end of the session, after 12 of its at most 20
iterations, at 221 violations:

=============================== =============== ===============
Detailed route, violations      Run 035 (15%)   Run 040 (9%)
=============================== =============== ===============
after the first pass            37,028          35,669
after iterations 1 and 2        6,523 / 5,174   7,337 / 6,116
after iteration 8               0               640
after iteration 12                              221
=============================== =============== ===============

Run 040 therefore has no routed-block figure, and whether 9% on M4 and M6
leaves the detailed router room enough to end clean is not yet shown.

The band above banks 3 and 4 (run 041)
--------------------------------------

Run 041 repeated run 040's route stage on run 037's tree at 8 threads up to
the second global route and saved it. It read -138.0 ps again, and its
worst path passes the net of ``u_corner_turn.c5854_`` (AOI22x1, 27.4 fF,
444 ps of slew at SS). The net runs from its driver at (136.0, 132.0) um to
two loads 14.5 um to the west by way of M5 down over bank 3 to y = 84 um,
along under banks 3 and 4 and back up east of bank 4::

    guide M5 120.84 84.36 121.41 130.53
    guide M4 125.97 72.39 143.07 72.96
    guide M3 146.49 83.79 147.06 86.64

The three cells stand where the tree stage left them, the repair adds 8
cells to the band, and no obstruction but the banks' routing keep-outs lies
there. The guides of the three routes were counted over the band between
the tops of banks 3 and 4 and the lane (x = 124 to 143 um, y = 127.2 to
133.4 um, so the lowest gcell row of the lane is included), on the
horizontal layers:

=============================== =========== ============ ============ ===========
Route                           Feedthrough Other lane   Outside the  Setup
                                pin         fence pin    lane
=============================== =========== ============ ============ ===========
run 035, second (15%)           356         38           206          -155.1 ps
run 041, second (9%)            343         42           210          -138.0 ps
run 040, third (9%)             363         37           213          -14.1 ps
=============================== =========== ============ ============ ===========

The band carries as many nets in the third route as in the second ones, so
their number does not explain the detours, and the router's choice was not
traced further. The overflow of runs 035 and 037 lay inside the lane, in the
gcell column at x = 134.5 um (y = 137 to 155 um) at the east end of the
mid-span stage's fence, and run 040's routes have none.

What was not run
----------------

No run here made a GDS, a view or a sign-off, and no ``signoff run
--release``. The scan flush, the four-state reset simulation and the other
own checks did not run on the mended RTL's netlist. runs/signoff.csv keeps
run 023's figures. Each figure of runs 037 to 041 is one route at 8 threads
(6 in the trials), and the routes after a repair have differed from one
run to the next on the same database (runs 035 and 038).
