# Whangarei-KSP slice (`ksp_slice`)

The KSP slice is the pseudo-spectral k-space propagator slice of a wave-modeling
accelerator. It takes the spatial derivatives of 64 x 64 planes of complex
samples: each row and then each column passes a forward 64-point FFT, a
per-bin real coefficient (times i for odd operators) and an inverse FFT, with
a corner-turn buffer between the passes. A 544-bit fabric bus crosses the
block in three register stages. The block is implemented in ASAP7 without the
SLVT mask, at 850 MHz on the core clock, with 14 SRAM macros.

![routed ksp_slice](doc/images/ksp_slice_routed.png)

The routed block of run 023 (`flow/image.py`, taps and filler left out):
the FFT engine in blue, the corner-turn in green, the ingress in orange, the
egress in red, the sequencer in purple, the ring node in brown, the
feedthrough stages in pink, clock-tree buffers in black and the other cells
that the back end adds in cyan; macros in grey, the fences of the lane and
the ring node outlined in black, and the M9 straps in yellow.
doc/images/ksp_slice_place.png is the same view of its placement.

Release 1.0 is **signed off**. `make signoff` ran from a clean clone of
commit bbc95c1 with an empty build folder in one piece (run 023, 2 hours 35
minutes at 8 threads) and ended in `SIGNOFF PASS` with 28 checks passed and
`final-checks: PASS`; `signoff run signoff/ksp_slice.toml --release` on that
build, with this run's figures committed in runs/signoff.csv, ended in
`SIGNOFF PASS` with 29 checks passed, the release bars (goals, record)
among them.
Setup is met by 31.6 ps and hold by 8.5 ps in both modes at every corner;
DRC, LVS, routing, data and clock slew, the clocks (port skew, the fabric
clock's spread of 20.4 ps) and the IR drop pass. The hold margin covers the
4 to 6 ps by which flat timing at a top reads hold inside a block worse than
the block alone (the sign-off command's closing notes, section asap7 at
20,000 cells and more). Timing through the macros rests on their
typical-only views (Open items).

The flow at the head of `main` is **not signed off**. It puts the NoC port
registers in strips under their pins, aligns the core clock's gated groups,
moves the tree buffers over their loads, splits leaves whose registers stand
in two places, writes the Liberty views' check arcs with their derates and a
min library for each corner, and resizes LVT drivers of slow nets on the
routed block. Run 032, a `make signoff` from a clean clone of 591e8e5,
stopped after 3 hours 8 minutes in the routed-block patch: its route stood at
23 violations through two attempts on the 74-pin net of a resized BUFx6f and
the router crashed in the fourth (runs/032). Run 033 took the block as the
stage passes it on when the patch does not route (the routed block after its
Vt swaps) through finish, views, the sign-off and the own checks by hand:
`SIGNOFF FAIL` with 28 checks passed and `electrical` failed on two data
pins over the slew limit at SS (335.3 ps against 320 ps, on the net of an
OR3x1 that the patch had resized), hold met by 3.9 ps and setup by 25.3 ps.
DRC, LVS, routing, clock slew, IR drop, scan flush and the four-state reset
pass, and the own checks miss the core clock's spread (77.8 ps against
58.8 ps at SS) and the ingress entries' clock against port_data's (60.8 ps
against 30 ps at FF).
The views are within 2.3 ps of flat timing at every interface, corner and
side. signoff/pending lists each miss with its figure and cause. Release 1.0
stays the released block.

Commit 066f007 mends three cases in which the ports broke the interface
specification (section RTL freeze). The mended RTL passes the bench with
four new tests, coverage and mutants, and the flow's placement with its
checks, but it has not been laid out to sign-off. In run 035, a `make
signoff` from a clean clone of 066f007, the second global route took one
corner-turn net about 110 um round bank 4, and setup read -72.2 ps after the
routed block's Vt swaps (runs/035). The route stage now repairs on the
second global route too and routes a third time, and the global router
keeps 9% of M4 and M6 instead of 15%. On run 037's tree (a clean clone of
86f36f1) the third global route reads -14.1 ps of setup and +2.2 ps of hold
with no overflow, against -84.7 ps without the layer change (runs/037).
Its detailed route had not ended clean when it was stopped, and no
sign-off has run on it. Release 1.0
has the RTL from before the mends, so its ports break these three rules
(Open items).

## RTL freeze

The RTL is frozen with this outline (the KSP slice specification, section
Outline). It was frozen at commit 03b445b and changed twice since. Commit
8486d45, for the `rtl` check of the first sign-off run, made the row
exponent store's rings packed arrays, with the same logic (specification,
section RTL freeze). Commit 066f007 mends three cases in which the ports broke
the interface specification, each shown by a testbench run that failed
before it:

| Case | Rule (interface specification) | Change |
|---|---|---|
| Row 63 whose 17th beat lacks `last`, under hold | Hold and drain: the ingress stops after the last beat of row 63 | the plane boundary no longer waits for the dropped tail of the packet (`ksp_ingress`) |
| First shadow refresh after a ring reset | Core-to-ring reads: a read returns a value of the last few ring cycles | the core clears its refresh request and retakes the snapshot while the ring side is in reset (`ksp_ring_registers`) |
| Ring word in the first edge of a ring reset | Resets: words on the ring are lost | `ring_in_valid` is ANDed with `rst_ring_n` (`ksp_slice`) |

| Figure | Value |
|---|---|
| Die | 253.584 x 158.490 um, 40,190.528 um2 (1.6:1) |
| Core | 251.424 x 156.330 um |
| Starting utilization | 52.02% at the freeze (11,307 um2 of cells and 9,139 um2 of macros), 52.3% with the packed rings |

Any later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures of runs/023 come from the sign-off command and the project's own
checks on the block that the flow of commit bbc95c1 built (release 1.0). The
last five rows are targets of the flow at the head of `main`, measured in
run 033 (run 032's routed block, from a clean clone of 591e8e5, taken to
sign-off by hand at commit 23d4c78 without the routed-block patch), which is
not signed off. Timing through the
14 macros rests on their typical-only views with a 10% derate, so slack and
power are estimates there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, WNS >= 0 | +31.6 ps (sign-off, every mode and corner; estimate through the macros) | runs/023, bbc95c1 |
| Hold at FF | WNS >= 0 | +8.5 ps (sign-off, both modes; 0.8 ps in runs/022, 3.9 ps in runs/027, 10.0 ps in runs/030, 3.9 ps in runs/033 without the routed-block patch) | runs/023, bbc95c1 |
| Sustained throughput | at most 104 cycles per pencil | 99.2 (bench `workload`) | runs/023, bbc95c1 |
| Reference model budget | at most 104 | 99.11 cycles per pencil, worst 18 conflict cycles per y round | model/report.txt |
| Placed instances | about 50,000 | 89,966 cells at sign-off (85,758 at synthesis), breakdown in the plan's Size section | runs/023, bbc95c1 |
| Outline | 1.6:1 at 52% starting utilization | 253.584 x 158.490 um, 52.02% at the freeze, 52.28% at the floorplan | runs/023, bbc95c1 |
| SLVT instances | 0 | 0 (synthesis, placement, final netlist and layout) | runs/023, bbc95c1 |
| RVT / LVT mix | recorded | 66.1% RVT / 33.9% LVT of 89,966 cells (45.3% / 54.7% of cell area) | runs/023, bbc95c1 |
| Feedthrough latency | at most 4 fabric cycles | 3 (bench `reset_all`) | runs/023, bbc95c1 |
| Feedthrough stage skew | within 5% of the fabric period | 20.4 ps at SS, 15.0 ps at FF (limit 50 ps) | runs/023, bbc95c1 |
| Utilization | recorded | 52.28% at floorplan, 57.20% routed (cells and macros over the core) | runs/023, bbc95c1 |
| Bench coverage | 90% lines and branches | 100% lines, 98.8% branches (the same with the mended RTL and its four bench tests, runs/035) | runs/023, bbc95c1 |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 95.0%, the same two survivors (the same with the mended RTL, runs/035) | runs/023, bbc95c1 |
| Static IR drop | 3% per rail | 1.94% VDD, 1.88% VSS at 100.29 mW (estimate: macro power from Liberty) | runs/023, bbc95c1 |
| Clock slew at TT | 60 ps | 50.7 ps worst (74.979 ps, 8 pins over, in runs/025; 50.7 ps in runs/027) | runs/023, bbc95c1 |
| Data slew at SS | 320 ps | 0 pins over, worst 301 ps (4 pins over, worst 338 ps, in runs/021; 2 over, worst 335.3 ps, in runs/027; 21 over, worst 327.8 ps, in runs/030; 2 over, worst 335.3 ps, in runs/033) | runs/023, bbc95c1 |
| Port clock skew | 5% of the period (58.8 ps for clk_core) | 19.9 ps for clk_core at SS, 0 of 317 port registers over | runs/023, bbc95c1 |
| DRC, LVS | clean | clean | runs/023, bbc95c1 |
| Routing | clean | clean (1 M2 spacing violation beside an SRAM in runs/021) | runs/023, bbc95c1 |
| Scan flush through 16 chains | every chain shifts | all 16 chains shift on the restitched order | runs/023, bbc95c1 |
| Four-state reset | no control output X | no control output X after reset | runs/023, bbc95c1 |
| Hold cells | as few as the tree allows | 1,966, 20 of them on the routed block (7,873 in run 015, before the restitch) | runs/023, bbc95c1 |
| NoC pins (floorplan) | output drivers and input loads within 20 um of their pins, port registers within 30 um | 1.8, 3.2 and 3.1 um on the final block (167.9, 1.9 and 169.3 um in run 023) | runs/033, 23d4c78 |
| clk_core spread at SS, every sink | 58.8 ps (5% of the period) | 77.8 ps, missed (as run 027; 88.3 ps in run 030, 118.5 ps in run 023) | runs/033, 23d4c78 |
| Ingress entries after port_data at FF | 30 ps | 60.8 ps, missed (as run 027; 70.1 ps in run 030, 65.8 ps in run 023) | runs/033, 23d4c78 |
| Liberty arcs against flat timing | 10 ps at every interface | within 2.3 ps at every interface, at SS and FF for max and for min analysis, with a min library at each corner (`noc_in_ready` read +68.3 ps at FF in run 030) | runs/033, 23d4c78 |
| CI time | at most 1,610 s (bbc95c1), aiming at 20 minutes | 1,663 s for a local `.ci/run` of 7cf4cbb (1,959 s on the landing of 7548487), missed | signoff/pending |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the specification (plan.rst), the interface specification (interface.rst), the design review table |
| rtl/ | SystemVerilog, one module per file, top `ksp_slice` |
| tb/ | the self-checking top-level testbench and the macro models |
| model/ | the bit-exact reference model, the corner-turn schedule report, the vector generator |
| tests/cases/ | generated vectors and the project's own bad inputs for its checks |
| tests/unit/ | unit testbenches of the engine, the sequencer with the corner-turn, and the I/O units |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | the reduced-kit set-up and the Yosys and OpenROAD stages |
| scripts/ | the floorplan and scan check and the threshold-flavour check |
| signoff/ | the sign-off configuration, its locked limits and the bump points |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`, plus Python 3 with pytest
and numpy. `flow/make_kit.py` builds the reduced kit under build/kit; nothing
of the kit is kept in the repository.

## Use

The test command, which CI runs, is

    make ci

It runs the model tests, the unit tests, `signoff run --only
lock,design,bench,coverage,mutants` (coverage joined CI at the RTL freeze),
the flow through placement with its checks, and `signoff run --early` on the
placed database, side by side (`make -k -j6`); a part that fails stops only
what depends on it, and `make ci` still fails at the end. A clean-clone run
of `.ci/run` took about 1,610 s on commit bbc95c1 (runs/023), and 2,144 s on
commit 1606ec0 beside a flow run at 8 threads and 1,765 s on commit 1021eb3
beside a sign-off run for most of its time (runs/025), CI took 1,959 s
on the landing of 7548487, and a local `.ci/run` on a clean clone of 7cf4cbb
passed in 1,663 s on an otherwise idle machine (1,922 s for 42a3817 beside a
detailed-route trial at 8 threads, 2,835 s for f9e5866 beside a global-route
trial at 8 threads). Placement is about 21.7 minutes of the critical
path, and the power grid's connectivity check (`make check-pdn`) runs
beside it. `make signoff` builds the level from a clean build folder to
GDS (`make ci-place cts route eco finish gds views`), runs `signoff run
signoff/ksp_slice.toml` in both modes at every corner, and then the project's
own checks (`make final-checks`): the scan flush through all 16 chains, the
four-state reset simulation, the utilization and the fabric clock's spread
over the three feedthrough stages, and the RVT/LVT mix with zero SLVT cells.
It ran in 2 hours 21 minutes at 8 threads in run 015, in 2 hours 35
minutes in run 023, 24 minutes of which routed 20 hold delay cells on the
routed block, and in 3 hours 14 minutes in run 030, beside trials (run 032
stopped after 3 hours 8 minutes in the routed-block patch); `SIGNOFF_FLAGS=--record`
passes `--record` to the sign-off command, which CI cannot do. The own checks all run,
and `make final-checks` fails at the end with the list of those that missed.
The tree stage ends with `scripts/check_clock_slew.tcl`, which reads every
clock pin at TT on the stage's estimate against 60 ps over 1.25 and keeps no
tree that misses (runs/026). `make views` writes the hand-off views (GDS, abstract LEF, netlists, the SDC
of each mode, Liberty and SPEF at SS and FF, each corner in a session of
its own, and a min library at each corner with the earliest clock to output)
and the RVT/LVT mix and port clock reports to
build/ksp_slice/views, and reads each view back with a tool other than the
one that wrote it (runs/013). Its last step compares every NoC, feedthrough
and ring port's Liberty arcs with flat timing at SS and FF, for max and for
min analysis, and fails beyond 10 ps (runs/025, runs/032); `make signoff` then goes on to the sign-off and the own
checks and fails at the end. doc/integration.rst is the integration manual. `make vectors` regenerates tests/cases from the model
and `make model-report` the schedule report. Builds go to build/, which may be
a link to a cache folder.

## Open items

- **RTL mends not laid out.** The block of release 1.0 has the RTL from
  before commit 066f007. A top that uses it must not rely on hold taking
  effect after a row 63 whose 17th beat lacks `last` (hold and drained then
  wait for the next beat), must discard the first PENCILS_OUT and STATUS
  reads after a ring reset, and must take a ring write whose data word
  arrives in the first ring edge of a ring reset as possibly applied in the
  core. The mended RTL stopped in run 035 with setup at -72.2 ps after the
  routed block's Vt swaps, because the second global route had taken a
  corner-turn net round bank 4 and no repair followed that route
  (runs/035). In run 037 a sizing repair and a third route still read
  -84.7 ps. With 9% of M4 and M6 kept for the detailed router instead of
  15%, the third route reads -14.1 ps with no overflow (run 040, runs/037),
  and the flow now uses it. The route after the first repair still reads
  -138.0 ps, because it takes a corner-turn net of the band above banks 3
  and 4 round the banks, for a cause not traced. The detailed route of run
  040's global route stood at 221 violations after 12 iterations when it was
  stopped (run 035's ended clean after 9), so whether the detailed router
  has room enough at 9% is not yet shown. The next step is a `make signoff`
  of that flow from a clean clone.

- **Timing margins.** Run 023 meets hold by 8.5 ps at FF, from
  `u_ingress.port_data[38]` into `u_ingress.g_entry[12].entry[38]`, and
  setup by 31.6 ps at SS, from the forward butterfly's `out_sample[74]` into
  twiddle multiplier 1. Run 022 had met them by 0.75 and 2.35 ps; the
  routed-block stage now places delay cells wherever hold is under 8 ps and
  takes LVT twins on paths under 25 ps of setup (runs/023). The hold margin
  leaves 2.5 ps beyond the 4 to 6 ps that flat timing at a top may take, and
  was shown on this one run. The paths into the ingress pair buffer stand at
  the edge of hold because the entry registers' clock arrives 86 to 91 ps
  after the launching registers' at FF on the worst of them (runs/023);
  that skew was not reduced. Timing
  through the macros rests on their typical-only views. The integration
  manual asks the top to time the block's port paths again.
- The data slew and routing items of run 021 are closed by run 022: the
  lane's long nets get x2 flops at placement (150 west-stage registers) and
  the route stage keeps M2 and M3 0.1 um off every macro (runs/022). Neither
  fix was tried on more than this one run, and the route's clean result on
  one run does not show that the spacing miss beside a bank cannot recur.
- **Flow at the head of `main` (runs 025 to 033).** The NoC port
  registers stand in strips under their pins, and each NoC pin has a buffer
  at the pin that serves it alone (1.8 um from its pin at the most in
  run 033, 167.9 um in run 023). The tree stage splits leaves whose registers
  stand far from their buffer, moves the tree buffers above the leaves over
  their loads, and checks every clock pin at TT after the stage; runs 027,
  030 and 033 pass the sign-off's clock slew. The routed-block patch is the
  open part. In run 030 it routed 11 delay cells and one resized driver, and
  hold was +10.0 ps, but 21 data pins stood over the slew limit on a BUFx5
  net; in run 032 it resized that driver to BUFx6f (the least larger drive,
  commit 73b91dd) and an OR3x1 to OR3x2, and the 74-pin net of the BUFx6f,
  routed again alone on the routed block, stood at 23 violations at its load
  pins through two attempts, until the router crashed in the fourth
  (runs/032). The stage now passes the swapped block on when a patch session
  stops (commit 42a3817), but that block misses: in run 033 the OR3x1's
  3-pin net reads 335.3 ps at SS, and hold is +3.9 ps against the aim of
  8 ps. A trial without the BUFx6f resize (run 034) left only the five
  violations that runs 027 and 032 also had beside the delay cells of one
  scan input, `u_ingress.g_entry[4].entry[52]`'s, through two attempts; it
  was stopped in the attempt without those cells at the end of the session. The next steps are to
  keep high-fanout nets under the slew limit before detailed routing, to
  drop only a resize whose net does not route, and to fix that scan input's
  hold without a delay cell beside it. The global
  route's repair read -15.1 ps in runs 027 and 032 and -5.1 ps in run 030,
  from byte-identical placements at the same thread count; the cause was not
  traced. CI took 1,959 s on the landing of 7548487 against the 1,610 s of
  bbc95c1, because the global placer's routability loop runs longer with the
  two strips (runs/024).
- **Core clock spread.** The clk_core spread over every sink reads 77.8 ps
  at SS in runs 027 and 033 and 88.3 ps in run 030 against 58.8 ps (118.5 ps
  in run 023), and the ingress entries are clocked 60.8 ps after port_data
  at FF in runs 027 and 033 and 70.1 ps in run 030 against 30 ps. Each ingress entry's 128 registers lie
  along the bank band under a subtree of their own and spread 30 to 45 ps
  there, and the gated groups' means stand within one pad step of 25 ps.
  Three approaches were tried: the group alignment (routed in run 025), tree
  buffers over their loads with split leaves (routed in runs 027 and 030),
  and copies of the gates for each region of their registers (58.3 ps at
  placement, not routed; runs/024). The flow keeps the first two.
- **Liberty views against flat timing.** Closed in the flow at the head of
  `main`. The views' check arcs carry the share of the 5% derates that
  `write_timing_model` leaves out, and a min library at each corner carries
  the earliest clock-to-output arcs, where `write_timing_model` keeps only the
  latest register path into a pin (75.6 ps later than the earliest at
  `noc_in_ready` at FF). Every interface reads within 2.3 ps of flat timing
  at SS and FF, for max and for min analysis (run 033, runs/032). Release
  1.0's views were written with `set_load`, without the shares and without
  min libraries, so their inputs and outputs read up to 49.8 ps off
  (runs/025), and the integration manual asks a top that uses them to time
  the block flat.
- The 28 SRAM supply pins have no `pg_pin` in the macros' Liberty, so the
  power netlist connects them by name only.
- The planned feedthrough floorplan of runs 014 and 016 (pins spread down
  both edges, port strips, registers in pin order) halves the use of the
  edge tiles at global route but reads 16 ps worse setup there, and is kept
  out of the flow (branch `floorplan-strips`), since the current floorplan
  routes clean.
- Two operator lanes (`LANES` = 2) are accepted by the requirements but not
  implemented, and elaboration stops on any value but 4.
- The cell count is about 80% above the plan's 50,000, mostly in the engine's
  product trees, which use no full-adder cells, and in the pair buffer.
- Two mutants survive. The reset term of one row-exponent ring's clock gate
  cannot be seen at any port, because every ring takes 16 writes after a
  reset before it is read, which replaces whatever the rotation left. The
  inverted condition of the engine's `exponent_hold` on swap beats (control
  draw) changes the unload exponent only on beats 1 to 15, which no consumer
  reads.

## Release 1.0

Release 1.0 is the flow of commit bbc95c1 as built in run 023 (runs/023):
the RTL as frozen, the flow, the constraints of both modes, and the hand-off
views that `make views` builds from the final database (GDS, netlists, SPEF
and Liberty at SS and FF, each corner in a session of its own, the abstract
LEF, the SDC of each mode, the port clock reports and the RVT/LVT mix, each
read back by another tool), with doc/integration.rst as the integration
manual, which gives run 023's figures. Its verdict is `SIGNOFF PASS` with
`final-checks: PASS`, and `signoff run --release` passed on the same build
at commit 339e6fa, which adds only run 023's runs/signoff.csv (runs/023).
Run 022 (commit e7d4dcf) had passed the same bars with hold met by 0.75 ps;
run 023 replaces it for the hold margin at the top. Commit bbc95c1 stays
buildable with `make signoff` from a clean clone of it.

Release 1.1, with the NoC port registers at the pins, has not been made. Its
candidates failed the sign-off: run 025 (commit 1606ec0) on the clock slew
at TT, run 027 (the flow of f4b62e7, resumed at the routed-block stage
from a clean clone of 6b6687c) on two data pins' slew at SS, run 030
(a clean clone of 1c3b215, in one piece) ended `SIGNOFF OPEN` on 21 data
pins' slew at SS, with hold at +10.0 ps and setup at +27.0 ps, and run 032
(a clean clone of 591e8e5) stopped in the routed-block patch when the router
crashed; its swapped block, taken to sign-off by hand in run 033, ended
`SIGNOFF FAIL` on two data pins' slew at SS with hold at +3.9 ps. The
targets for the core clock's spread and the entries' clock against
port_data's are missed on all of them (Open items). No `signoff run
--release` was made on any of them, and runs/signoff.csv keeps run 023's
figures.

The three interface cases that commit 066f007 mends are in release 1.0's
RTL (Open items). The mended RTL has not been laid out to sign-off.
