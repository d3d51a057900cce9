The lane beside the mid-span stage (runs 042 and 043)
=====================================================

Run 040's detailed route (runs/037) stood at 221 violations after 12
iterations. Its report after the 10th iteration (5_route_drc.rpt-10.rpt)
lists 370 violations, and every one lies in x = 133.6 to 140.7 um,
y = 135.5 to 151.1 um (186 end-of-line keep-outs, 98 shorts, 37 end-of-line
spacings, 24 cut spacings, 23 metal spacings, 2 cut shorts; 137 on M2, 133
on M4, 50 on M3). Of the 739 net names in them, 357 are feedthrough nets.

That window is the 4 um of lane between the mid-span stage's fence
(``ft_mid``, x = 117.6 to 136.0 um) and the ring node's (x = 140.0 um
onwards). A probe of run 040's global route (x = 135.5 to 139.0 um over the
lane's 24 um) found 991 cells there, 64% of the area, and the same count in
run 035's route. On run 037's tree, the cells whose left edge stands in
that 4 um (1,002 in all) were:

========================================================== =====
Cell, its driver and the fence of its loads                Count
========================================================== =====
INVx1 driven by an ``ft_mid`` register, loads in the lane  318
INVx1 driven by a lane buffer, loading an ``ft_mid`` cell  286
INVx2 driven by an ``ft_mid`` register, loads in the lane  143
BUFx3 driven by a lane inverter, loads in ``ft_east``      111
INVx1 or INVx2 driven by an ``ft_mid`` register, no fence  51
other                                                      93
========================================================== =====

The stages' flops (SDFHx1) have only a QN output, so each register of the
stage has an inverter behind it, and the lane's placement buffers feed the
stage through inverters too. These cells belong to the lane's fence. The
placer pulls the ones behind the stage east, towards their loads in the
east stage at x = 225 um, and the ring node's fence stops them after 4 um,
so the whole stage's output side stands in one column of cells with every
net leaving it east. The overflow of runs 035 and 037 lay in the gcell
column at x = 134.5 um beside it (runs/037).

Run 042: a further adjustment over the column
---------------------------------------------

Commit 83c2924 kept a further 7% of M4 and M6 for the detailed router over
that column, widened by 3 um to each side (x = 133.0 to 143.0 um over the
lane), so that at most 85% of their tracks there would be used, as in run
035, whose detailed route ended clean at 15%. The route stage ran on a copy
of run 037's tree at 8 threads in a clone at that commit, with a build
folder of its own. The first global route ended with an overflow of 522 (161
on M2, 142 on M6, 75 on M4) and read::

    route: global, setup -1138.3948274015186 ps (tns -102823.32892915953), hold -9.744122214738818 ps

The stage was stopped there (20:19 UTC). Every east-going net of the lane
crosses that column, and with its capacity cut the router took nets round
it; commit 7c3ec45 takes the setting out again.

Run 043: the stage's cells into its fence
-----------------------------------------

Commit 7c3ec45 moves the cells instead. Before the first global route, the
route stage takes every buffer or inverter of the lane's fence that is
driven by a register of ``ft_mid``, or whose only load is one, into
``ft_mid``, sets it beside that register, and legalizes
(``join_mid_stage`` in flow/route.tcl). On run 037's tree a trial of the
procedure at 4 threads joined 1,024 cells with a largest move of 1.9 um in
legalization (1% more half-perimeter wirelength); the column then held 165
cells (17% of its area) and ``ft_mid`` 1,602 cells at 57%.

The run
~~~~~~~

The route stage of commit 7c3ec45 then ran at 8 threads from 20:21 UTC in
a clone of that commit, with a build folder of its own,
on copies of run 037's databases up to the tree. Run 037 was a clean clone
of 86f36f1, and no stage up to the tree reads anything that has changed
since (the later commits change flow/route.tcl and the route stage's
settings in flow/settings_back_end.tcl only), so this is the block that
``make signoff`` of 7c3ec45 builds up to the tree, but not one run in one
piece: ``make route eco finish gds`` ran with the kit and the tree's
database marked as old (``make -o``)::

    route: 1024 cells that serve one mid-stage register alone join ft_mid beside it
    route: global, setup -27.739699537219142 ps (tns -281.0129917778444), hold -5.052180916046756 ps
    route: repaired, setup 2.5854873900781623 ps (tns 0.0), hold -0.4149736126874206 ps
    route: resized, setup 4.507283453383426 ps (tns 0.0), hold -2.7410573920253896 ps
    eco: routed, setup -20.330515130475057 ps (tns -62.39164765337449), hold 2.251809858693762 ps (tns 0.0)
    eco: 81 cells to lvt, 75 to rvt, setup 26.66011866375985 ps, hold 10.053763417544038 ps
    eco: 0 hold endpoints under 10 ps, 0 pins for 0 delay cells
    finish: setup 26.66011866375985 ps (tns 0.0), hold 10.053763417544038 ps (tns 0.0)

=============================== ============ ============ ============
Global route                    Run 040      Run 043      Overflow,
                                                          run 043
=============================== ============ ============ ============
first                           -25.3 ps     -27.7 ps     0
second, after the first repair  -138.0 ps    +2.6 ps      0
third, after the sizing repair  -14.1 ps     +4.5 ps      0
hold after the third            +2.2 ps      -2.7 ps
=============================== ============ ============ ============

The second route no longer takes a corner-turn net round the banks, so the
detours of runs 035, 037 and 041 came with the column's cells: their worst
net (``u_corner_turn.c5854_``, driven from (136.0, 132.0) um) starts just
under it. The detailed route ended clean after its 7th iteration, in 67
minutes, with no antenna violation:

=============================== =============== =============== ===============
Detailed route, violations      Run 035 (15%)   Run 040 (9%)    Run 043 (9%)
=============================== =============== =============== ===============
after the first pass            37,028          35,669          33,839
after iterations 1 and 2        6,523 / 5,174   7,337 / 6,116   5,866 / 4,635
after iterations 3 to 7                                         291, 18, 1, 1, 0
after iteration 8               0               640
after iteration 12                              221
=============================== =============== =============== ===============

The routed block read -20.3 ps of setup; the Vt swaps took 81 cells to LVT
and 75 to RVT and 5 slew drivers to LVT, for +26.7 ps of setup and
+10.1 ps of hold, with no hold endpoint under 10 ps, so no delay cell and no
patch route were needed. The stage's own slew read, against its tightened
304 ps, left 46 pins over; a session on the final block at SS read the
worst data pin at 293.1 ps (``place9051/A``) against 320 ps.

Two mistakes of the run itself, both mended before its sign-off:

* The kit had been copied with the other databases from run 037's build
  folder, and its layer properties (build/kit/klayout/asap7.lyt) named the
  LEF files of run 037's clone, which was gone. The GDS then streamed with
  a dummy macro for every cell and no via (the stream's log warned only),
  and a first sign-off run failed ``lvs`` (2,127,282 wires and 642,216 cells
  missing from the GDS); it was stopped there. The kit was made again in the
  clone, the GDS streamed again (160 MB against 126 MB) and the views and
  the sign-off run again. Commit 6774b82 makes flow/make_kit.py make the kit
  again when it was made for another checkout; it was seen to do so on a
  kit copied between two scratch clones.
* A first ``make views`` was started without marking the stages before the
  GDS as old, and remade synthesis, the floorplan and the power grid before
  it was stopped in placement. Their outputs are byte for byte run 037's;
  the placement log was put back from run 037.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The GDS was streamed again at 22:51 UTC, ``make views`` ran, and then, in
the clone with the data slew row taken out of signoff/pending (no data pin
stood over the limit)::

    signoff run signoff/ksp_slice.toml -j 8 --record --out build/signoff/full
    SIGNOFF PASS ksp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make final-checks`` ran beside it and missed the two clock targets that
every candidate since run 025 has missed::

    final_checks: SS clk_core 12454 sinks, arrival 414.5 to 488.6 ps, spread 74.1 ps, limit 58.8 ps
    final_checks: FF ingress entries clocked at most 46.0 ps after the port_data registers that load them, limit 30.0 ps
    final-checks: FAIL, missed: final_checks_SS final_checks_FF

The scan flush through all 16 chains, the four-state reset simulation, the
NoC boundary, the utilization (57.30%), the fabric clock's spread over the
three stages (18.4 ps at SS, 13.2 ps at FF) and the check for SLVT cells
passed. The views' last step failed once::

    model_check: FF max FAIL ring inputs -14.3 ps at ring_in_valid

The worst paths from ``ring_in_valid`` and ``ring_in_first`` now end at the
enable of the ring node's clock gate (``u_ring_node.u_set_gate.u_icg``),
whose clock input is no register clock, so flow/views.tcl gave their check
arcs no derate share. Commit 3ce9dce takes the gate's clock input in that
case; ``make views`` of that commit on the same block passed at SS and FF
for max and min analysis (``ring_in_valid`` 0.0 ps, ``ring_in_first``
-0.6 ps at FF).

================================ ============== ============== ==============
Figure                           Run 023        Run 033        Run 043
                                 (release 1.0)
================================ ============== ============== ==============
Verdict                          PASS           FAIL           PASS
Setup at SS                      +31.6 ps       +25.3 ps       +26.7 ps
Hold at FF                       +8.5 ps        +3.9 ps        +10.1 ps
Data slew at SS, worst           301 ps         335.3 ps       293.1 ps
Clock slew at TT                 pass           50.7 ps        47.5 ps
Port clock skew, clk_core at SS  19.9 ps        30.7 ps        20.9 ps
clk_core spread at SS            118.5 ps       77.8 ps        74.1 ps
Entries after port_data at FF    65.8 ps        60.8 ps        46.0 ps
Static IR drop, VDD              1.94%          2.44%          2.28%
Power                            100.29 mW      100.33 mW      100.05 mW
Cells (sign-off)                 89,966         90,461         90,069
Wire length                      833,220 um                    821,866 um
DRC, LVS, routing                clean          clean          clean
Liberty views against flat       up to 49.8 ps  2.3 ps         6.0 ps
================================ ============== ============== ==============

The worst setup path at SS runs from ``u_fft_engine.twiddle_4[42]`` into
twiddle multiplier 2, and the worst hold path at FF stands at +10.1 ps.
runs/043_worst_paths.txt holds the worst path of each mode, corner and side
and runs/043_routed.png the routed block. ``signoff run --release`` on the
same build at commit 5edc366, which adds run 043's runs/signoff.csv, ended
in::

    SIGNOFF PASS ksp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
~~~~~~~~~~~~~~~~

Run 043 is not one ``make signoff`` in one piece: its stages up to the
tree are run 037's, taken over by copying, and views and sign-off ran by
hand after the GDS was streamed again. ``make signoff`` of the final commit
from a clean clone has not been run. The join of the mid-span stage's cells
is made in the route stage, after placement and the tree; doing it at
placement, where the placer would see the cells in their fence, was not
tried.
