Make signoff with sign-off's port budget references in the flow
===============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started at 05:05 UTC in a
clean clone of commit ``243281e`` with an empty build folder. Against run
020 the flow had these changes:

* the route stage estimates the placement's parasitics, with the clock wires
  on the tree's layer, before it reads the constraints, so that each port
  budget's reference register is chosen on a block with parasitics;
* the routed-block repair reads the constraints after its extraction, as
  sign-off does, and so does the final report;
* the routed-block repair places delay cells (resizing off) at hold
  endpoints still missed after the Vt swaps;
* signoff/pending was empty.

The run did not go through in one piece:

1. While the route stage ran (its scripts already read), the clone was
   fast-forwarded to ``fb30818``, which sets ``eco_delay_margin`` to 0 in
   flow/settings_back_end.tcl. Only flow/eco.tcl reads that setting.
2. The detailed route ended with one violation that stood through its last
   five iterations::

       violation type: Metal Spacing
           srcs: inst:u_corner_turn.g_bank\[4\].u_bank.g_macro.u_mem net:net7862
           bbox = (143.5120, 122.3010) - (143.5270, 122.3190) on Layer M2

   and the routed-block stage passed it on, since it had no cell to change.
   The run was stopped in its finish stage. The routed-block stage was then
   made to take up the wires of every net that the detailed route's
   violations name and route them again (commit ``419c59b``), and the clone
   was fast-forwarded. A clock-tree stage that make started because
   settings_back_end.tcl was newer than the tree's database was stopped
   before it wrote anything, and the databases' dates were renewed. The
   stage routed ``net7862`` again: the router's seven iterations went from 12
   violations to the same one at the same place, and the second attempt was
   stopped, since each took 10 minutes. Commit ``92ab747`` reverts
   ``419c59b``, the clone was fast-forwarded to it, and the rest ran from the
   routed-block stage: ``make eco finish gds views``, ``signoff run
   signoff/ksp_slice.toml -j 8 --record --out build/signoff/full`` and ``make
   final-checks``.
3. Before that sign-off step the clone was fast-forwarded to ``df2a621``,
   whose signoff/pending lists the slew miss that the routed-block stage's
   own report gave and the routing violation. The sign-off ended in
   ``SIGNOFF FAIL`` only because the routing row named ``rules`` where the
   item is ``rules/Metal_Spacing/M2``; commit ``b219b4c`` names the item, and
   the sign-off step ran again on the same build.

The databases are those that the flow of commit ``92ab747`` builds, stage by
stage: every script that a stage read equals that commit's, but for
``eco_delay_margin``, which only the routed-block stage reads. Placement and
the clock tree equal run 020's to the last digit, since nothing that they
read changed.

Stages
------

=========================== ============ ============ =====================================
Stage                       Setup        Hold         Note
=========================== ============ ============ =====================================
placement                   +68.5 ps     n/a          as run 020
clock tree, repaired        +37.6 ps     +4.4 ps      1,805 hold cells, as run 020
global route                -32.1 ps     -9.5 ps      on the references of the placement's
                                                      estimate
global route, repaired      -1.1 ps      +1.7 ps      135 hold cells (run 020: 119), 18
                                                      buffers for slew, overflow 0
detailed route              n/a          n/a          36,612 violations to 1 in 12 iterations
extraction of the route     +3.8 ps      -2.6 ps      flow's own extraction, sign-off's
                                                      references
Vt swaps on the routed      +3.8 ps      +6.3 ps      77 cells to RVT for hold, 2 drivers
block                                                 to LVT for slew, no delay cell
sign-off                    +2.9 ps      +6.3 ps      both modes; hold equals the flow's
=========================== ============ ============ =====================================

The routed-block repair now reads the port budgets as sign-off does, and its
worst hold after the swaps equals sign-off's: +6.273 ps in both, from
``u_ingress.port_data[61]`` into ``u_ingress.g_entry[12].entry[61]``. Setup read +3.8 ps in the flow and +2.9 ps at sign-off
(``noc_in_data[13]`` into ``u_ingress.holding``).

Sign-off
--------

::

    SIGNOFF OPEN ksp_slice (not signed off): 26 passed; open: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 4 pins over; worst place10244/A 0.3378 ns (at most 0.32), place10275/A 0.3248 ns (at most 0.32)
    fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_corner_turn.g_bank[4].u_bank.g_macro.u_mem and net7862 at 143.519 122.310 um
    final-checks: PASS

The slew pins are on the nets of ``u_feedthrough.west_data[299]`` and
``[270]``, LVT ``SDFHx1`` flops at the west edge (x 3 to 6 um) that drive a
lane repeater and the next flop's scan input. After the clock tree their nets
read 12.9 and 12.1 fF of wire and 188 and 176 ps of slew, under the repair's
208 ps, so neither was repaired; extracted, they carry 23.5 and 23.8 fF and
338 and 325 ps. The gap of 1.8 lies beyond the 1.55 of the 99th percentile
that run 020 measured on run 018's block, and the routed-block stage lists
both flops for ``SDFHx2``, which stays off (runs/018). Run 020, with the same
placement and margin, ended at 318 ps: its route differed after the global
route's repair.

=============================== =================== =================== ===================
Sign-off figure                 Run 018             Run 020             Run 021
=============================== =================== =================== ===================
setup (worst mode and corner)   +17.8 ps            +10.7 ps            +2.9 ps
hold at FF                      +1.3 ps             -1.2 ps, 2 ends     +6.3 ps
data slew at SS                 5 pins, 0.350 ns    0 pins, 0.318 ns    4 pins, 0.338 ns
routing                         clean               clean               1 spacing violation
port skew, clk_core at SS       20.1 ps             24.9 ps             22.0 ps
clock slew at TT                51.8 ps             52.3 ps             50.2 ps
IR drop, VDD                    2.03%               1.94%               1.94%
cells                           89,457              89,933              89,969
wire                            833,602 um          833,671 um          834,094 um
=============================== =================== =================== ===================

The own checks: utilization 57.20%, the fabric clock's spread 29.2 ps at SS
and 23.1 ps at FF, no SLVT instance, the scan flush through all 16 chains and
the four-state reset simulation pass. ``make views`` ended with
``read_views: PASS`` and ``vt_mix: PASS``. runs/signoff.csv holds this run's
figures (``--record``); no run has passed, so the record is that of the flow
as it stands.

The worst setup and hold path of each mode and corner is in
runs/021_worst_paths.txt, and the layout picture in doc/images is this run's
routed block (``flow/image.py`` on ``6_final.def``).
