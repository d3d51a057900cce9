Detailed route of the slice
===========================

Detailed routing started from the saved global route (``5_1_grt.odb``) with
``ROUTE_FROM=global make route`` on 8 threads. The first run, with up to 12
iterations, was stopped during iteration 0 because at about 15 minutes an
iteration it could not have ended in time for a sign-off run. It was restarted
with ``DROUTE_END_ITERATION=1``, which the router takes as iterations 0 and 1.

Iteration 0
-----------

Iteration 0 took 20 minutes (2 h 26 min of CPU, 31 GB at its peak) and left
44,840 violations::

    [INFO DRT-0199]   Number of violations = 44840.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   4083    190   1608     55   1133     36    251     24    275      6     35
    eolKeepOut           0  13146      0   2408      0   1979      0    498      0    121      0     12

======================= ==================
Figure                  After iteration 0
======================= ==================
Wire length             1,088,519 um
Vias                    1,085,765
Violations              44,840
Shorts                  7,696
======================= ==================

Most markers are on M2 and M3, where the cells' pins are reached. The count is
that of a first pass and says little about the final state, but with the
global route still 1,878 over capacity at the east edge, a clean route is not
expected from this placement and floorplan.

Not checked
-----------

The figures after iteration 1, the final parasitics and timing are in
``build/ksp_slice/logs/5_route.log``, ``6_finish.log`` and
``reports/6_final_timing.txt`` once the run ends. Setup was -1,410 ps at
global route and was not repaired (see run 004).
