==================================
KSP slice integration manual
==================================

The KSP slice (``ksp_slice``) is a hardened ASAP7 block of 253.584 x 158.490
um with its own clock trees, reset synchronizers, scan chains and power grid.
A top places it as a macro, feeds its three clocks and resets, joins its NoC
streams on the south edge, its register ring and scan on the north edge, and
abuts the fabric bus that crosses it from west to east. This manual gives what
the top needs for that. Port functions and formats are given in the KSP slice
interface specification. Figures are those of the routed block of run 044
(release 1.1, runs/044), unless another run is named. Release 1.0 was run
023.

Hand-off views
==============

``make views`` writes every view from the flow's final database into
``build/ksp_slice/views`` and then reads each one back with a tool other than
the one that wrote it. It fails if a view is missing or cannot be read, or
if an interface's Liberty arcs differ from flat timing by more than 10 ps
(section Liberty views against flat timing below).

================================ ============================================================ ==============
File                             Contents                                                     Built by
================================ ============================================================ ==============
ksp_slice.gds                    layout, streamed from the final DEF                          ``make gds``
ksp_slice.lef                    abstract, see section Abstract                               ``make views``
ksp_slice.v                      final netlist without taps and filler                        ``make finish``
ksp_slice_power.v                the same netlist with VDD and VSS ports and supply pins      ``make views``
ksp_slice_SS.lib, _FF.lib        timing model at SS and FF for max analysis, one session a    ``make views``
                                 corner
ksp_slice_SS_min.lib, _FF_min    the same for min analysis, with the earliest clock to        ``make views``
.lib                             output (section Liberty views against flat timing)
ksp_slice_SS.spef, _FF.spef      extracted parasitics of the routed block                     ``make finish``
ksp_slice.func.sdc, .shift.sdc   constraints of each mode, resolved on the final block        ``make views``
ksp_slice.port_clocks_SS.txt,    clock arrival at the port registers                          ``make views``
\_FF.txt
ksp_slice.vt_mix.txt             cells and area per threshold flavour                         ``make views``
ksp_slice.read_views.txt         pin map and the read-back of every view                      ``make views``
ksp_slice.model_check_SS_max     each port's Liberty arcs against flat timing, at each        ``make views``
.txt, _SS_min, _FF_max, _FF_min  corner for max and for min analysis
================================ ============================================================ ==============

The kit has one set of extraction rules, so both SPEF files hold the same
extraction. The SDC files are written by ``write_sdc`` after the parasitics
have been read, so every port budget names the register that sign-off would
choose as its reference (see section Port budgets). Both corners are loaded
there, and the reference is the register nearest the mean arrival at both.

Each corner's Liberty views are written in an OpenROAD session of their own,
from a copy of the functional constraints without ``set_driving_cell`` and
``set_load``. ``write_timing_model`` adds the clock port's driving cell (about
25 ps) to every arc, which makes hold look better at the top than in flat
timing, and the arcs it writes keep the output load that a top then sets
again. The top adds its own drivers and loads. Release 1.0's views (run 023)
were written with ``set_load``.

Liberty views against flat timing
---------------------------------

``write_timing_model`` writes each corner's view, and ``flow/views.tcl``
corrects two things of how it writes one:

* It leaves the derates of 5% on cells and nets out of every arc. A top
  derates the block's delay arcs itself, so clock to output matches, but it
  never derates a setup or hold value, while flat timing adds 5% of the data
  path and of the capture register's clock latency to each. Each input's
  setup and hold tables are therefore raised by that share, read on the
  input's worst path with the derates and again without them, for each data
  edge (up to 44.3 ps at SS and 24.9 ps at FF). An input whose worst path
  ends at a clock gate's enable, as ``ring_in_valid`` and ``ring_in_first``
  do at the ring node's clock gate, takes the share of the gate's clock input.
* It gives each output one arc for each clock edge, from the latest register
  path into the pin, and a top would read that arc for hold as well. Where
  two register paths meet ahead of a pin, the earliest is shorter:
  ``noc_in_ready`` is the AND of the ingress's ready register and the core's
  synchronized reset, and its earliest path is 83.2 ps before its latest
  at FF (158.6 ps at SS). Each corner therefore has a second library for
  min analysis, ``ksp_slice_SS_min.lib`` and ``ksp_slice_FF_min.lib``, which
  is the first but for its clock-to-output tables, each lowered by the gap
  between the latest and the earliest register path into its pin for that
  clock and output edge. ``noc_out_valid``, the AND of the egress's valid
  register and the synchronized reset, has the next largest gap, up to
  23.1 ps at SS and 12.0 ps at FF. A feedthrough or ring output, behind a
  single register, reads about 10 ps at SS and 5 ps at FF between min and
  max analysis of its path, and a ``noc_out_data`` bit up to 19.1 ps at SS
  and 9.5 ps at FF. The min library carries these gaps too.

A top reads both libraries of a corner, one for each analysis, for example
in OpenSTA::

    read_liberty -corner FF -max ksp_slice_FF.lib
    read_liberty -corner FF -min ksp_slice_FF_min.lib

``scripts/model_check.tcl``, the last step of ``make views``, compares the
views with flat timing of the routed block under the functional constraints
at 4 fF, at each corner for max and for min analysis, one session each. Each
port's slack is read flat and again around the block as its Liberty cell,
read as a top reads it, with every reference-pin budget moved to the clock
port by its reference register's clock arrival. For max analysis it compares
the setup arcs at the inputs and the latest clock to output at the outputs,
and for min analysis the hold arcs and the earliest clock to output. The
largest difference of each interface, model minus flat, must stay within
10 ps. Run 044 reads, in ps:

============= ============== ============== ============== ==============
Interface     SS, max        SS, min        FF, max        FF, min
============= ============== ============== ============== ==============
NoC inputs    -2.8           +2.0           0.0            +0.6
NoC outputs   -0.3           +1.6           -0.3           +0.7
ft inputs     0.0            0.0            0.0            0.0
ft outputs    -1.3           -0.9           -1.3           -0.9
ring inputs   +5.7           +0.7           -0.6           +0.3
ring outputs  -1.4           -1.1           -1.1           -0.9
============= ============== ============== ============== ==============

On run 030's block, with the max library read for min analysis as well, the
FF comparison for min analysis fails, at ``noc_in_ready`` by +68.3 ps
(runs/032).

Release 1.0's views (run 023) were written with ``set_load``, without the
derate shares and without the min libraries. They read as follows at SS
(max) and FF (min), beside run 025, which gave each NoC pin a buffer at the
pin:

============= ============== ============== ============== ==============
Interface     Release 1.0,   Release 1.0,   Run 025, SS    Run 025, FF
              SS             FF
============= ============== ============== ============== ==============
NoC inputs    -44.4          -18.8          -43.2          -16.2
NoC outputs   +15.0          +49.8          -0.3           +66.0
ft inputs     -21.3          -11.7          -24.6          -12.1
ft outputs    +39.9          +20.2          -1.0           +5.0
ring inputs   -32.0          -9.0           -36.8          -8.8
ring outputs  +37.4          +19.1          -1.3           +6.1
============= ============== ============== ============== ==============

Release 1.0's outputs read long by the 4 fF counted twice, and its NoC
outputs also by the wire from buffers up to 168 um inside the block to the
pins. A top that still uses release 1.0's views should time every input and
output flat. Release 1.1's views (run 044) read within 10 ps of flat timing
at every interface, as the first table shows.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` obstructs every layer from M1 to
M9 over the whole block, the signal pins included, and gives VDD and VSS
their shapes on every layer with their vias. The hand-off LEF is therefore
rewritten by ``scripts/abstract_lef.py``. It keeps the signal pins as they
are and checks that each reaches the edge that its layer's direction runs
into. It keeps only the M9 shapes of VDD and VSS, turns their M8 straps into
obstructions and drops the vias. It obstructs M1 to M7 over the whole block
except a clearance of one track pitch around every signal pin. M9 is left
free of obstructions.

========= ====================================== ===========================
Layer     Abstract                               Run 044
========= ====================================== ===========================
M1 to M3  obstructed                             100% of the block
M4, M6    obstructed but at the west and east    99.95%
          feedthrough pins
M5        obstructed but at the north and        99.95%
          south pins
M7        obstructed                             100%
M8        the block's own VDD and VSS straps     63.34%
M9        VDD and VSS pins, 25 straps each
========= ====================================== ===========================

Pin map
=======

All signal pins are 0.4 um deep from the die edge. Pins on the west and east
edges are 0.024 um wide on M4 and 0.032 um wide on M6. Pins on the north and
south edges are 0.024 um wide on M5. ``scripts/read_views.tcl`` reads the
span and the step of every edge, layer and bus from the LEF into
``ksp_slice.read_views.txt``. The figures below are those of run 044.

================= ====== ====== ===== ========================== ===========
Bus               Edge   Layer  Pins  Span (um, pin centres)     Step (um)
================= ====== ====== ===== ========================== ===========
ft_in_data        west   M4/M6  512   y 134.460 to 155.088       see below
ft_in_ctrl        west   M4/M6  32    y 155.148 to 156.368       see below
ft_out_data       east   M4/M6  512   y 134.460 to 155.088       see below
ft_out_ctrl       east   M4/M6  32    y 155.148 to 156.368       see below
noc_in_data       south  M5     128   x 73.836 to 121.116        0.384
noc_in_*          south  M5     4     x 121.500 to 122.604       0.336 or 0.384
clk_core          south  M5     1     x 126.300
rst_core_n        south  M5     1     x 127.308
noc_out_*         south  M5     4     x 130.956 to 132.108       0.384
noc_out_data      south  M5     128   x 132.444 to 179.772       0.384
scan_en,          north  M5     2     x 30.828, 31.212
scan_mode
scan_in           north  M5     16    x 31.596 to 37.356         0.384
scan_out          north  M5     16    x 37.740 to 43.500         0.384
clk_fab           north  M5     1     x 126.300
rst_fab_n         north  M5     1     x 127.308
clk_ring          north  M5     1     x 140.268
rst_ring_n        north  M5     1     x 140.940
ring_in_*         north  M5     34    x 141.564 to 162.780       0.624
ring_out_*        north  M5     34    x 163.452 to 184.668       0.624
================= ====== ====== ===== ========================== ===========

The feedthrough bits alternate between M4 and M6 in bit order, starting with
M4 at the bottom of the span: 272 pins a layer on each edge, at a step of
0.048 or 0.096 um on M4 (the track pitch is 0.048) and 0.064 um on M6 in run
044. Bit k of ``ft_in`` faces bit k of ``ft_out`` on the same layer and
track, so a fabric bus passes from one slice to the next by abutment. The read-back
checks all 544 pairs. The buses run from ``ft_*_data[0]`` at the bottom of
the span to ``ft_*_ctrl[31]`` at the top. On the
south edge ``noc_in_data`` runs from bit 127 in the west, and
``noc_out_data`` ends with bit 127 in the east. On the north edge the scan
pins stand just east of the west feedthrough stage, the fabric clock and
reset at the centre above the mid-span stage, and the ring pins above the
ring node.

Clocks
======

The three clocks are asynchronous and have their own trees inside the block.
The top must treat every pair of them as asynchronous, and cross between
them only through the slice's own ports.

========== ========== ========== ============================================
Clock      func       shift      Registers (run 044)
========== ========== ========== ============================================
clk_core   1.176 ns   10 ns      12,422 and the 14 macros
clk_fab    1.000 ns   10 ns      1,634, the three feedthrough stages only
clk_ring   10 ns      10 ns      275, the ring side of the ring node
========== ========== ========== ============================================

``scripts/port_clock_report.tcl`` measures the arrival of each clock at the
register clock pins, from the clock port with no driving cell, midway between
the early and the late arrival. The port registers are those that an input
reaches or that drive an output. Skew is the spread from the earliest to the
latest register of a group.

================== ========== ================ ================ ================ ================
Group              Clock      SS mean (ps)     SS skew (ps)     FF mean (ps)     FF skew (ps)
================== ========== ================ ================ ================ ================
all registers      clk_core   409.1            80.3             257.5            67.6
NoC inputs         clk_core   392.6            31.1             241.7            20.8
NoC outputs        clk_core   393.5            22.5             242.2            14.7
scan inputs        clk_core   408.3            45.4             256.4            41.7
scan outputs       clk_core   393.7            30.8             247.8            27.2
all registers      clk_fab    209.9            16.4             130.6            13.5
ft inputs (west)   clk_fab    206.5            13.9             127.8            11.3
ft outputs (east)  clk_fab    209.8            8.2              130.5            6.1
all registers      clk_ring   136.5            36.2             84.3             19.2
ring inputs        clk_ring   142.3            36.2             87.0             19.2
ring outputs       clk_ring   130.3            6.0              82.9             6.2
================== ========== ================ ================ ================ ================

The report also gives the reset groups and the register that each
clock's port budgets refer to. The Liberty views carry the insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, so a
top that balances its own tree against the block should use them.

The fabric clock's arrival over the three feedthrough stages spreads 17.6 ps
at SS and 14.5 ps at FF (run 044, ``make final-checks``) against the limit of
50 ps, 5% of the fabric period.

Port budgets
============

Each port is budgeted against the clock of its domain. The external delay is
referred with ``-reference_pin`` to the register whose clock arrival lies
nearest the clock's mean arrival over all its registers (``at_mean_arrival``
in the constraints, measured on the extracted block). A budget therefore
holds at the top if the top launches and captures at the block's mean clock
arrival. The minimum external delay is 0 on every port.

============================== ========== =============== =============== ================
Ports                          Clock      func, outside   shift, outside  Period (func)
============================== ========== =============== =============== ================
noc_in_*, noc_out_ready        clk_core   470 ps in       4000 ps in      1176 ps
noc_out_*, noc_in_ready        clk_core   470 ps out      4000 ps out     1176 ps
ft_in_*                        clk_fab    500 ps in       4000 ps in      1000 ps
ft_out_*                       clk_fab    500 ps out      4000 ps out     1000 ps
ring_in_*                      clk_ring   5000 ps in      4000 ps in      10000 ps
ring_out_*                     clk_ring   5000 ps out     4000 ps out     10000 ps
scan_in, scan_out [0] to [11]  clk_core   471 ps          4000 ps         1176 ps
scan_in, scan_out [12] to [14] clk_fab    400 ps          4000 ps         1000 ps
scan_in, scan_out [15]         clk_ring   4000 ps         4000 ps         10000 ps
============================== ========== =============== =============== ================

Inside the block every input and output is driven through a port buffer or
inverter, and every NoC, feedthrough and ring port meets a register. In
``func`` the scan ports keep the shift mode's share of their clock (40%)
while ``scan_en`` and ``scan_mode`` are held at 0. The block's own constraints
assume a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output.
The uncertainty is 35 ps for setup (30 ps on ``clk_fab`` in ``func``) and
10 ps for hold, with a derate of 5% on cells and nets and 10% on the macros.
The resets are bounded by ``set_max_delay`` of one period of their own clock
and have no hold check to the registers.

Resets
======

Each reset is active low and asynchronous at its port, and is released into
its domain through a two-stage synchronizer. The resets can be asserted and
released in any order, and each must be held for at least its minimum
length (the KSP slice specification, section Minimum reset lengths).

============ ========================== =======================================================
Reset        Minimum length             Reason
============ ========================== =======================================================
rst_core_n   4 clk_ring cycles (40 ns)  the ring node sees the core reset through its own
                                        two-stage synchronizer, clears its shadows and cancels
                                        a transfer in flight
rst_ring_n   4 clk_ring cycles (40 ns)  synchronizer depth plus two cycles
rst_fab_n    4 clk_fab cycles (4 ns)    synchronizer depth plus two cycles
============ ========================== =======================================================

``rst_core_n`` forces ``noc_in_ready`` and ``noc_out_valid`` low, and
``rst_ring_n`` forces ``ring_out_valid`` low, as soon as the input is
asserted. These are the three combinational arcs of the Liberty views.
``noc_in_ready`` rises in the first cycle after the core's synchronized reset
falls. In ``shift`` the synchronizers are bypassed by ``scan_mode``.

Scan
====

In ``shift``, ``scan_en`` and ``scan_mode`` are 1 and all three clocks run at
100 MHz. Every flip-flop is a scan flip-flop, in 16 chains that never mix
clocks. The chains are stitched by location at placement and stitched again
along the built clock tree, each leaf's flops in a row and the leaves in tree
order, latest first, so that few hops run onto a later leaf. Each chain
starts and ends on a flop within 5% of its domain's mean clock arrival,
because ``scan_in`` and ``scan_out`` make those flops port registers. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``, and the scan outputs are held
low while ``scan_en`` is 0. The order of every chain is in
``scan_chains.txt`` of the build.

========= ========== ============================= ==========
Chains    Clock      Registers                     Length
========= ========== ============================= ==========
0 to 11   clk_core   the core units                1,035 (chains 5 and 11: 1,036)
12        clk_fab    west feedthrough stage        544
13        clk_fab    mid-span feedthrough stage    546
14        clk_fab    east feedthrough stage        544
15        clk_ring   ring side of the ring node    275
========= ========== ============================= ==========

A flush through all 16 chains shifts in 1,100 cycles, which covers the
longest chain. It passes on the final netlist of run 044.

Feedthrough
===========

``ft_out`` is ``ft_in`` three ``clk_fab`` cycles later. The bus passes the
west stage at the west edge, the mid-span stage at the centre and the east
stage at the east edge, so a value at the west pins before edge n is at the
east pins after edge n+2. The 500 ps outside each way leave about 470 ps for
the wire from each pin to its stage, and the west-to-mid and mid-to-east runs
are single fabric cycles. The data bits are not reset, and the control bits
of all three stages are cleared by ``rst_fab_n``. The feedthrough shares
nothing with the rest of the slice.

Power
=====

VDD and VSS are pins on M9 only, 25 straps of each, 4.0 um wide and 1.0 um
apart, at a pitch of 10 um, in pairs centred on the 40 um bump columns. The
VDD straps run from y 5.08 to 157.08 um and the VSS straps from y 2.08 to
154.08 um. The grid below them (M1 to M8) is the block's own. The block was
analysed with 12 feed points of each rail on its M9 straps, on a 40 um
checkerboard alternating VDD and VSS (``signoff/ksp_slice.power.toml``, made
by ``make power-sources``).

======= ==================================================================================
Rail    Feed points on M9, x, y (um)
======= ==================================================================================
VDD     (20.5, 20), (20.5, 100), (60.5, 60), (60.5, 140), (100.5, 20), (100.5, 100),
        (140.5, 60), (140.5, 140), (180.5, 20), (180.5, 100), (220.5, 60), (220.5, 140)
VSS     (15.5, 60), (15.5, 140), (55.5, 20), (55.5, 100), (95.5, 60), (95.5, 140),
        (135.5, 20), (135.5, 100), (175.5, 60), (175.5, 140), (215.5, 20), (215.5, 100)
======= ==================================================================================

The block's static IR drop from these points is 2.29% of VDD on VDD and 1.88%
on VSS at 100.08 mW (run 044), within its share of 3% per rail. The top must
feed each point at the supply voltage, so any drop in the bumps and the top's
grid up to these points comes from the chip's budget outside the block.

Macro timing
============

The 14 macros (eight ``fakeram_256x64`` corner-turn banks, the
``fakeram7_64x256`` twiddle and coefficient tables and four
``fakeregfile_32x46`` work-buffer files) have one typical view that is used at
every corner, with a derate of 10% each way. Every timing figure of a path
through them is therefore an estimate, and so is the block's sign-off slack
(setup +27.2 ps at SS, hold +10.0 ps at FF in run 044). The port arcs of the
Liberty views do not pass through a macro, because every NoC input and output
has a register at the port (the KSP slice specification, section Timing
budgets).

Hold inside the block at FF stands at +10.0 ps (run 044). The routed block's
repair swaps cells to RVT and places delay cells wherever hold is under
10 ps, because flat timing at a top has read hold inside a block 4 to 6 ps
worse than the block alone. In run 044 the swap of 79 cells to RVT left
hold at -0.8 ps, and 7 delay cells (HB1xp67) were then placed at the 7
endpoints still under 10 ps. The patch route connected them clean at the first
attempt. A top that times the block flat, with its own clock tree and the
wires around the pins, should still check the port paths of the block there.

Read-back of the views
======================

``scripts/read_views.tcl`` reads the technology LEF, the block's LEF and the
Liberty views of both corners, the min libraries included (each checked to
have the same arcs as its corner's other library), into a fresh OpenROAD
session and links the block as the only
instance of a generated top. It reads the power netlist with the shift
constraints, and the netlist with both SPEF files and the functional
constraints in OpenSTA, and the GDS in KLayout. Run 044 gave:

================================= ============================================================
Item                              Run 044
================================= ============================================================
LEF pins                          1,460 signal pins, VDD and VSS on M9 (25 shapes each), 544
                                  of 544 feedthrough bits facing
Liberty, each library             1,460 pins, clock pins clk_core, clk_fab and clk_ring, 729
                                  setup, 727 hold, 710 clock-to-output and 3 combinational arcs
Netlists                          90,141 instances (90,127 cells and 14 macros), 1,460 ports,
                                  and VDD and VSS ports in the power netlist; 28 macro supply
                                  pins have no ``pg_pin`` in the macros' Liberty
SPEF                              every driver annotated but 88 unloaded macro outputs
func constraints in OpenSTA       setup +27.19 ps at SS, hold +10.03 ps at FF with both corners
                                  loaded in one session
GDS                               top cell ksp_slice, 253.584 x 158.490 um
Generated top, ideal clocks and   worst setup slack at SS 605.94, 685.05 and 9,322.39 ps, worst
zero port delays (not judged)     hold slack at FF -85.95, -30.72 and -1.30 ps for clk_core,
                                  clk_fab and clk_ring
================================= ============================================================

The generated top times every arc of the Liberty views once, with ideal
clocks and no port delay. Its slacks are not judged: its own registers would
be clocked with no latency, while the block's registers are clocked after the
insertion delays given above, and the port budgets assume that the top
launches and captures at the block's mean clock arrival (section Port
budgets). Its hold figures are therefore not those of a top.

Threshold flavours
==================

``scripts/vt_mix.py`` counts the cells of the final netlist and the
standard-cell structures instantiated in the GDS by the suffix of their names
(``_R``, ``_L``, ``_SL``), with the area of each cell's LEF outline. It fails
on any SLVT cell and on any difference between the netlist and the layout.

========= ======== ======== ============ ========
Flavour   Cells    Share    Area (um2)   Share
========= ======== ======== ============ ========
RVT       60,676   67.3%    6,238.1      46.6%
LVT       29,451   32.7%    7,152.7      53.4%
SLVT      0        0%       0            0%
========= ======== ======== ============ ========

The GDS instantiates the same counts in 57 RVT and 67 LVT structures, and none
of its 124 standard-cell structures is an SLVT cell (run 044). Taps and filler
are not counted.
