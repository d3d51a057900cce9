First full pass to GDS
======================

The frozen RTL (commit aaf88e7 for the bench, 03b445b for the RTL) was taken
from synthesis to GDS in build/ksp_slice with the stages of ``make signoff``,
one at a time: synthesis, floorplan, grid and placement at 6 threads, the
clock trees at 8, routing at 8, and finish, GDS and views after it. A change
of design.json during the route stage made make start synthesis again. That
run was stopped, its synthesis was the same (84,736 cells, 20,175.3 um2), and
routing was started again from the saved clock-tree database. The last
stages were then run with their stamps put back in order, so make does not
show this.

Stages
------

========================= ============ ============ ===================================
Stage                     Setup (ps)   Hold (ps)    Note
========================= ============ ============ ===================================
placement                 +22.2        -10.6        ideal clocks, estimated parasitics
clock trees, repaired     +11.8        -20.8        8,202 hold cells (7,872 endpoints)
global route              -60.1        -24.8        overflow 0, 1,100,287 um
global route, repaired    -83.8        -13.5        routed again, overflow 55
detailed route            -103.8       -24.3        0 violations after 9 iterations
========================= ============ ============ ===================================

Setup and hold are the worst of SS and FF in the flow's own sessions, on
placement estimates, global-route estimates and, for the last row, the
extraction of the routed block (``flow/eco.tcl`` before repair).

Detailed routing took 55 minutes at 8 threads and 35 GB::

    0th 39648   1st 7464   2nd 5793   3rd 531   4th 269
    5th 167     6th 164    7th 147    8th 0
    Total wire length = 966091 um.
    Total number of vias = 1100020.

The incremental global route after repair at the global-route stage ran
single-threaded for over half an hour without ending on an earlier netlist,
so the stage now routes the whole design again after repair. That second
route left 55 overflows and lost the repair's setup gain (-83.8 ps against
+1.0 ps before it).

Remaining misses of the routed block
------------------------------------

Setup misses 66 endpoints, all at the ``ft_out_ctrl`` and ``ft_out_data``
ports. Their drivers are the inverters that the QN-only scan flip-flops need,
which synthesis names outside the ``u_feedthrough.east_*`` pattern, so they are
placed in the lane region and not in the east stage fence, and an INVx1 drives
the wire to the pin::

    u_feedthrough.east_ctrl[19]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)  184.3  416.9
    u_feedthrough.c22_/Y (INVx1_ASAP7_75t_R)                     30.6 fF  279.5  696.4
    ft_out_ctrl[19] (out)                                                  84.0  780.4
    -103.8   slack (VIOLATED)

Hold misses are scan hops between the entries of the ingress pair buffer, each
entry behind its own clock gate, and a few hops in the east stage (worst
-24.3 ps at FF). The repair of the routed block in ``flow/eco.tcl`` stopped
with ``RSZ-0074`` (no global route of the nets that it measured), so the
stage runs with ``eco_repair`` set to 0 and passes the routed block on
unchanged. The fixes are to fence the port inverters with their stage, and to
repair hold on the extracted block with delay cells on the scan inputs.

Own checks on the final netlist
-------------------------------

* ``scan-flush``: all 16 chains shift (1,035 to 1,036 flops in chains 0 to
  11, 544 to 546 in 12 to 14, 275 in 15). The chain tracer first stopped at the
  scan-output AND gates, because repair buffers ``scan_en``; it now follows
  buffers back to the port.
* ``reset-xcheck``: no control output is unknown after reset, ``noc_out_first``
  and ``ring_out_first`` included.
* ``final_checks`` (``scripts/final_checks.tcl``): utilization 58.53% (95,213
  instances, 23,005 um2 of 39,305 um2), and the clk_fab arrival spread over the
  three feedthrough stages 42.4 ps at SS and 43.7 ps at FF against 50 ps.
  With ``FT_SKEW_LIMIT_PCT=2`` the same run fails, as it should.
* ``check_vt``: 65,137 RVT (68.4%) and 30,062 LVT (31.6%) cells, no SLVT cell.
