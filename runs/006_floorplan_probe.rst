Floorplan probe of the lane's east end
======================================

Run 004 overflowed at the east end of the feedthrough lane, where the east
stage fence (0.45 density) and the ring node fence shared the last 65 um. Two
placements of the same netlist (commit 7f4a943 RTL, 77,494 cells at
synthesis) were routed globally straight after placement with
``flow/route_probe.tcl``, which uses the layers and adjustments of the route
stage, to judge the floorplan before the clock trees. Both ran at 6 threads
side by side.

The variant gives the two edge stages a density of 0.30 (``edge_fence_density``,
fences of 27.4 um in place of 18.3 um) and puts the ring node 4 um east of the
mid-span stage (136.1 to 181.1 um) with the ring pins above it, so that the
east stage has the east end to itself. The rest of the lane between the ring
node and the east stage joins the lane region of the other feedthrough cells.

::

    base     Total          5117434       1738934           33.98%            25 / 15 / 1845
             [INFO GRT-0018] Total wirelength: 1178004 um
    variant  Total          5117398       1377423           26.92%             0 /  0 /  0
             [INFO GRT-0018] Total wirelength: 939005 um

================== ============= ============= ====================
Figure             Base          Variant       Note
================== ============= ============= ====================
overflow           1,845         0
wire length        1,178,004 um  939,005 um
setup at SS        -1,227.5 ps   -268.0 ps     ideal clocks, global-route parasitics
TNS                -96,224 ps    -6,146 ps
================== ============= ============= ====================

The base placement reproduces the overflow of run 004 without the clock trees,
so the setup loss of -1,410 ps in run 004 was the detours around the east end.
The variant is now the default. Its worst paths all end in the corner-turn's
read steering registers (``read_enable_6``, ``read_word_6``), where the rotation,
the bank function and the 4-to-8 crossbar were one cycle of 14 logic levels::

    u_corner_turn.read_enable_6[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1072.21 1340.25 -268.04 (VIOLATED)
    u_corner_turn.read_word_6[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1071.66 1299.57 -227.92 (VIOLATED)

The address and bank of each lane are now computed from the read command one
stage earlier and registered, so the crossbar has a cycle of its own. The read
still reaches the banks in the same cycle.
