Make signoff with the slew margin set from the measured estimate gap
===================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started at 02:59 UTC in a
clean clone of commit ``bbe7270`` with an empty build folder, and ran in one
piece. Against run 018 the flow had one change: repair at placement and
after the clock tree works to 65% of the slew limit (``repair_slew_margin``
35, before 20 at placement and none after the tree), and the repair at
global route keeps its 20% (``route_slew_margin``).

Cause of run 018's slew miss
----------------------------

Run 018's five slew pins sat on the scan-output nets of two LVT ``SDFHx1``
flops, each driving a repair buffer about 90 um away and the next flop's scan
input. The slew of every pin over 180 ps at SS was read on run 018's
databases at three stages, with the estimates that the flow repairs on and
with the sign-off's extraction (OpenROAD sessions on ``4_cts.odb``,
``5_1_grt.odb`` and ``6_final.odb`` with ``6_final_SS.spef``):

=============================== ================ ===================
Pins over 180 ps, extracted     Extracted over   Extracted over
(20,605 in both reports)        placement est.   global-route est.
=============================== ================ ===================
median                          1.13             1.01
90th percentile                 1.35             1.11
99th percentile                 1.55             1.31
largest                         1.93             1.74
=============================== ================ ===================

The pins over 290 ps after extraction were almost all on the lane's
repeater nets (``u_feedthrough`` cells and the ``place*`` buffers between
them), whose wires run beside each other at minimum spacing for up to 90 um:
their extracted slew stood 1.2 to 1.5 times the placement estimate and 1.15
to 1.47 times the global-route estimate. On the two failing nets::

    net of u_fft_engine.stage_event[125]  placement 242 ps  global route 336 ps  extracted 350 ps
    net of u_feedthrough.west_data[254]   placement 226 ps  global route 251 ps  extracted 334 ps

Placement had repaired to 80% of the limit (256 ps), the clock-tree stage to
the limit itself, so both nets passed every repair and no later stage could
give an LVT flop a stronger drive without moving it on the routed block.

Fix
---

The placement and clock-tree repair now work to 65% of the limit (208 ps),
which the 99th percentile of the measured gap takes to 322 ps and the lane's
typical gap of 1.3 to 270 ps. The global-route repair stays at 80%, since its
estimate lies within 1.11 of the extraction for nine pins in ten, and a wider
margin there would buffer a placed block.

Flow
----

The placement repair found 535 slew violations against 228 in run 018,
resized 337 instances (66) and inserted 506 buffers (356); among the resized
drivers were both of run 018's failing flops, now ``SDFHx2`` (RVT), whose
nets read 174 and 163 ps after the tree where run 018's read 242 and 226 ps.
Setup at placement was +68.5 ps (run 018: +61.5 ps), and the clock-tree
stage inserted 1,805 hold cells (1,797). Global route ended with no overflow,
and the detailed route went from 36,930 violations to 0 in the same number
of iterations as run 018's.

=========================== ============ ============ =====================================
Stage                       Setup        Hold         Note
=========================== ============ ============ =====================================
placement                   +68.5 ps     n/a          ideal clocks
clock tree, repaired        +37.6 ps     +4.4 ps      1,805 hold cells
global route, repaired      -0.1 ps      +8.5 ps      119 hold cells, overflow 0
extraction of the route     -6.9 ps      -4.7 ps      flow's own extraction
Vt swaps on the routed      +10.7 ps     +4.2 ps      12 cells to LVT for setup, 79 to RVT
block                                                 for hold, none for slew
sign-off                    +10.7 ps     -1.2 ps      hold at FF in both modes
=========================== ============ ============ =====================================

Sign-off
--------

::

    SIGNOFF FAIL ksp_slice (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail pending/slew/*: nothing fails under the pending row ksp_slice:electrical:slew/*: remove the row
    fail hold/func/FF: -0.001166 ns (at least 0), noc_in_data[5] to u_ingress.port_data[5]$_DFFE_PP_/D; 2 of 30033 endpoints miss, by 0.001171 ns in all
    pass slew/func/SS 0 pins over; worst place10341/A 0.3183 ns (at most 0.32)

The slew item passes at every corner (worst 318.3 ps at SS, on a lane
repeater's input), and the electrical check fails only on the pending row,
which was left in so that a slew miss would have left the run open rather than failed. The
data slew item of issue class 4 is closed by this run.

The hold miss is new. The flow's routed-block repair had read this path at
+38.7 ps. Its port budget is referred to the register whose clock arrival
lies nearest the mean (``at_mean_arrival`` in the constraints), and that
register is chosen when the constraints are read. The flow's stages after
the tree read them on a block without parasitics; sign-off reads them after
its extraction. The same block read three ways (OpenSTA sessions on
``6_final.odb`` at FF)::

    constraints before any parasitics  reference u_ingress.g_entry[27].entry[119]            at 288.2 ps  hold +38.7 ps
    constraints on placement estimates reference u_egress.entries[2][35]                    at 246.4 ps  hold  -3.1 ps
    constraints after the extraction   reference u_fft_engine.g_twiddle_multiplier[2]...sum[15] at 248.4 ps  hold  -1.2 ps

The NoC input budgets in the global-route repair and in the routed-block
repair were therefore 40 ps easier on hold than sign-off's, and harder on
setup by as much. Run 018 passed with the same flaw, because its port paths
had more delay.

Fixes after this run
--------------------

* The routed-block repair reads the constraints after its extraction, as
  sign-off does (commit ``9333d1e``), and the final report as well.
* The route stage estimates the placement's parasitics, with the clock wires
  on the tree's layer, before it reads the constraints (commit ``243281e``).
* The routed-block repair places delay cells (resizing stays off) where hold
  is missed after the Vt swaps (``eco_delay_margin`` 0, commit ``fb30818``).
* signoff/pending is empty.

A preview of the first fix ran on this run's routed block, since
``make final-checks`` found its inputs newer: the repair then read hold at
-1.03 ps after the swaps, with 7 endpoints under 5 ps (three NoC input
registers and four ingress entry registers). The delay-cell stage placed 7
cells and routed them; the router stopped twice with DRT-1231 on pins that the
patch had not touched (``u_ingress.g_entry[4].entry[104]/SE`` on a scan
enable buffer net, then ``u_ingress.g_entry[1].entry[94]/D``), whose wires
the stage took up, and the third attempt ended with 16 violations, most of
them shorts on those two nets. The preview was stopped there, because its
router held 37 GB while run 021's route stage was starting; its results are
not used. Hence the third fix: the delay cells are placed only where hold
is missed.
