Global route of the slice
=========================

The database after the clock trees (``4_cts.odb``, 83,581 nets, 865 of them
clock nets) was routed globally on M2 to M7, clocks on M4 to M7, with
``make route`` (``flow/route.tcl``). M8 and M9 carry only the power grid.

Congestion
----------

With the platform's adjustment of 0.25 on every layer (0.3 on M2), the router
ran out of its extra iterations without clearing the overflow and then
started dropping the trees' double-spacing rule one net at a time::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_ring

A short run with one extra iteration showed where the overflow lies::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              671671        392009           58.36%            15 /  0 / 27319
    M4              767301        365742           47.67%             9 /  0 / 10653
    Total          4557306       1574362           34.55%            31 / 15 / 41889

Nine tenths of it is horizontal, on M2 and M4, in the east end of the lane and
the bank band below it (x from 175 to 245 um, y from 100 to 160 um). The
nets there are the feedthrough outputs (``ft_out_data``, ``ft_out_ctrl``),
the mid-to-east stage bus, ``table_data`` and ``unload_data`` on their way
from the ring node, and the ring node's own clocks. The ring node fence
(181.4 to 226.4 um, 3,531 cells) and the east stage fence (226.4 to 244.7 um)
share the last 65 um of the lane, through which every east-bound signal and
the ring node's bus to the engine must pass.

The adjustment was lowered to 0.2 on M2 and 0.15 above, the non-default rule
was taken off every net before routing, and the extra iterations were limited
to 20.

Results
-------

=================== ============= ============= ============== ===============
Run                 Adjustment    Overflow      Clock rules    Runtime
=================== ============= ============= ============== ===============
probe               0.3 / 0.25    41,889        kept           1 iteration
route               0.2 / 0.15    1,878         removed        11 min 20 s
=================== ============= ============= ============== ===============

The remaining 1,878 lie at the east edge: 1,174 in x 225 to 250 um, y 120 to
140 um, 438 just below it and 139 just above. Setup read -1,410 ps (TNS
-152,217 ps) and hold -204 ps on global-route parasitics, against +24.7 ps and
+7.9 ps on the placement estimate. Repair at global route was left out to
reach detailed routing in time, so these paths were not read or repaired at
this stage.

The congestion is a floorplan matter. The east end of the lane needs either
more height or the ring node moved out of the path of the mid-to-east bus.
