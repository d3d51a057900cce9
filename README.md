# Whangarei-KSP slice (`ksp_slice`)

The KSP slice is the pseudo-spectral k-space propagator slice of a wave-modeling
accelerator. It takes the spatial derivatives of 64 x 64 planes of complex
samples: each row and then each column passes a forward 64-point FFT, a
per-bin real coefficient (times i for odd operators) and an inverse FFT, with
a corner-turn buffer between the passes. A 544-bit fabric bus crosses the
block in three register stages. The block is implemented in ASAP7 without the
SLVT mask, at 850 MHz on the core clock, with 14 SRAM macros.

![routed ksp_slice](doc/images/ksp_slice_routed.png)

The routed block of run 044 (`flow/image.py`, taps and filler left out):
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
among them. Setup is met by 31.6 ps and hold by 8.5 ps in both modes at
every corner. Its RTL is from before commit 066f007, so its ports break
three interface rules (Open items).

Release 1.1, the block of the mended RTL (commit 066f007), passes the
sign-off command. `make signoff` ran from a clean clone of commit ba7dcf3
with an empty build folder in one piece (run 044, 4 hours 14 minutes at 8
threads) and ended in `SIGNOFF PASS` with 28 checks passed, setup met by
27.2 ps at SS and hold by 10.0 ps at FF in both modes, the worst data pin at
300.5 ps against 320 ps, and DRC, LVS, routing, clock slew, port skew and
IR drop clean. `signoff run --release` on that build at commit 221c9ef,
which adds run 044's runs/signoff.csv, passed with 29 checks. The views
read within 5.7 ps of flat timing at every interface. `make final-checks`
passes the scan flush through all 16 chains, the four-state reset
simulation, the NoC boundary, the fabric clock's spread and the RVT/LVT mix
with no SLVT cell, and misses the core clock's spread (73.6 ps against
58.8 ps at SS) and the ingress entries' clock against port_data's (56.7 ps
against 30 ps at FF), as every candidate since run 025 has. Those two
targets stand in signoff/pending after three approaches (Open items).

The route stage now takes the lane's buffers and inverters that serve one
mid-span stage register alone into that stage's fence before the global
route. The placer had stood about 1,000 of them in the 4 um of lane between
the stage and the ring node, where run 040's detailed route stalled at 221
violations and the global routes after a repair took corner-turn nets round
the banks. With them in the fence, the three global routes read -27.7,
+2.6 and +4.5 ps with no overflow, and the detailed route ended clean after
7 iterations (runs/042). Run 044 read -26.0, -7.3 and +1.2 ps, and its
detailed route ended clean after 5 iterations (runs/044).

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

Figures of run 044 come from the sign-off command and the project's own
checks on release 1.1, the block of the mended RTL (runs/044), which passes
the sign-off command and misses two of the project's own clock targets.
Release 1.0's figures (run 023, commit bbc95c1) are given beside
them where they differ. Timing through the 14 macros rests on their
typical-only views with a 10% derate, so slack and power are estimates there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, WNS >= 0 | +27.2 ps (sign-off, every mode and corner; estimate through the macros), +31.6 ps in release 1.0 | run 044 |
| Hold at FF | WNS >= 0 | +10.0 ps (sign-off, both modes), +8.5 ps in release 1.0, 3.9 ps in run 033 without the routed-block patch | run 044 |
| Sustained throughput | at most 104 cycles per pencil | 99.2 (bench `workload`) | run 044 |
| Reference model budget | at most 104 | 99.11 cycles per pencil, worst 18 conflict cycles per y round | model/report.txt |
| Placed instances | about 50,000 | 90,127 cells at sign-off (85,474 at synthesis), breakdown in the plan's Size section | run 044 |
| Outline | 1.6:1 at 52% starting utilization | 253.584 x 158.490 um, 52.02% at the freeze, 52.2% at the floorplan | run 044 |
| SLVT instances | 0 | 0 (synthesis, placement, final netlist and layout) | run 044 |
| RVT / LVT mix | recorded | 67.3% RVT / 32.7% LVT of 90,127 cells (46.6% / 53.4% of cell area) | run 044 |
| Feedthrough latency | at most 4 fabric cycles | 3 (bench `reset_all`) | run 044 |
| Feedthrough stage skew | within 5% of the fabric period | 17.6 ps at SS, 14.5 ps at FF (limit 50 ps) | run 044 |
| Utilization | recorded | 52.2% at floorplan, 57.32% routed (cells and macros over the core) | run 044 |
| Bench coverage | 90% lines and branches | 100% lines, 98.8% branches | run 044 |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 95.0% | run 044 |
| Static IR drop | 3% per rail | 2.29% VDD, 1.88% VSS at 100.08 mW (estimate: macro power from Liberty) | run 044 |
| Clock slew at TT | 60 ps | 48.0 ps worst | run 044 |
| Data slew at SS | 320 ps | 0 pins over, worst 300.5 ps (2 over, worst 335.3 ps, in run 033) | run 044 |
| Port clock skew | 5% of the period (58.8 ps for clk_core) | 25.9 ps for clk_core at SS, 0 of 317 port registers over | run 044 |
| DRC, LVS | clean | clean | run 044 |
| Routing | clean | clean, 5 detailed-route iterations | run 044 |
| Scan flush through 16 chains | every chain shifts | all 16 chains shift on the restitched order | run 044 |
| Four-state reset | no control output X | no control output X after reset | run 044 |
| Hold cells | as few as the tree allows | 2,269, of which 7 were added on the routed block | run 044 |
| NoC pins (floorplan) | output drivers and input loads within 20 um of their pins, port registers within 30 um | 1.6, 3.6 and 3.4 um on the final block (167.9, 1.9 and 169.3 um in release 1.0) | run 044 |
| clk_core spread at SS, every sink | 58.8 ps (5% of the period) | 73.6 ps, missed (118.5 ps in release 1.0, 74.1 ps in run 043) | run 044 |
| Ingress entries after port_data at FF | 30 ps | 56.7 ps, missed (65.8 ps in release 1.0, 46.0 ps in run 043) | run 044 |
| Liberty arcs against flat timing | 10 ps at every interface | within 5.7 ps at every interface, at SS and FF for max and for min analysis | run 044 |
| CI time | at most 1,610 s (bbc95c1), aiming at 20 minutes | 1,663 s for a local `.ci/run` of 7cf4cbb (2,339 s on the landing of abdaed6), missed | signoff/pending |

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
trial at 8 threads, 2,189 s for bf86c37 with no other run). Placement is about 21.7 minutes of the critical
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

- **Release 1.0's interface cases.** The block of release 1.0 has the RTL
  from before commit 066f007. A top that uses it must not rely on hold
  taking effect after a row 63 whose 17th beat lacks `last` (hold and
  drained then wait for the next beat), must discard the first PENCILS_OUT
  and STATUS reads after a ring reset, and must take a ring write whose data
  word arrives in the first ring edge of a ring reset as possibly applied in
  the core. Release 1.1 has the mended RTL (above).

- **Repeatability.** Two builds of one commit at 8 threads do not give the
  same block. The placement's last step (`optimize_mirroring`) flipped
  22,525, 22,524 and 22,522 cells in runs 035, 037 and 044 from identical
  placements before it, and from there the tree, the routes and the
  routed-block stage differ (runs/044). Run 043, built on run 037's tree,
  met hold with Vt swaps alone, while run 044 needed 7 delay cells. The join
  of the mid-span stage's cells into its fence is made in the route stage;
  at placement the placer would see them there, which was not tried.

- **Timing margins.** Run 044 meets hold by 10.0 ps at FF and setup by
  27.2 ps at SS, from `u_fft_engine.u_block_scale.sample_maximum[58]` into
  `write_maximum[11]` (runs/044_worst_paths.txt). The routed-block stage
  places delay cells wherever hold is under 10 ps and takes LVT twins on
  paths under 25 ps of setup (runs/023). In run 044 its Vt swaps left hold
  at -0.8 ps, and 7 delay cells in the engine brought it to +10.0 ps.
  The hold margin leaves about 4 ps beyond the 4 to 6 ps that flat timing at
  a top may take. Timing through the macros rests on their typical-only
  views. The integration manual asks the top to time the block's port paths
  again.
- The data slew and routing items of run 021 are closed by run 022: the
  lane's long nets get x2 flops at placement (150 west-stage registers) and
  the route stage keeps M2 and M3 0.1 um off every macro (runs/022). Neither
  fix was tried on more than this one run, and the route's clean result on
  one run does not show that the spacing miss beside a bank cannot recur.
- **Routed-block patch.** The routed-block stage's patch (delay cells and
  resized drivers routed again on the routed block) did not route in run 032:
  the 74-pin net of a driver resized to BUFx6f stood at 23 violations at its
  load pins through two attempts, and the router crashed in the fourth
  (runs/032). The stage passes the swapped block on when a patch session
  stops (commit 42a3817). In run 044 the patch of 7 delay cells routed
  clean in one attempt (16, 1 and 0 violations in three iterations,
  29 minutes), and a trial patch of 114 delay cells on run 043's block
  routed clean in one attempt too (96, 12, 3 and 0 violations, 26 minutes;
  run 045 in runs/044). No patch with a resized driver has routed on the
  current flow. The global
  route's repair read -15.1 ps in runs 027 and 032 and -5.1 ps in run 030,
  from byte-identical placements at the same thread count; the cause was not
  traced. CI took 1,959 s on the landing of 7548487 and 2,339 s on that of
  abdaed6, against the 1,610 s of bbc95c1, because the global placer's
  routability loop runs longer with the two NoC strips (runs/024).
- **Core clock spread.** The clk_core spread over every sink reads 73.6 ps
  at SS in run 044 (74.1 ps in run 043, 77.8 ps in runs 027 and 033,
  88.3 ps in run 030, 118.5 ps in run 023) against 58.8 ps, and the ingress
  entries are clocked 56.7 ps after port_data at FF in run 044 (46.0 ps in
  run 043, 60.8 ps in runs 027 and 033, 70.1 ps in run 030) against 30 ps.
  Each ingress entry's 128 registers lie along the bank band under a
  subtree of their own and spread 30 to 45 ps there, and the gated groups'
  means stand within one pad step of 25 ps. Three
  approaches were tried: the group alignment (routed in run 025), tree
  buffers over their loads with split leaves (routed in runs 027, 030, 043
  and 044), and copies of the gates for each region of their registers
  (58.3 ps at placement, not routed; runs/024). The flow keeps the first
  two, and the two targets stand in signoff/pending with run 044's figures.
- **Liberty views against flat timing.** Closed in the flow at the head of
  `main`. The views' check arcs carry the share of the 5% derates that
  `write_timing_model` leaves out, and a min library at each corner carries
  the earliest clock-to-output arcs, where `write_timing_model` keeps only the
  latest register path into a pin (83.2 ps later than the earliest at
  `noc_in_ready` at FF in run 044). An input whose worst path ends at a clock gate's
  enable takes its share against the gate's clock input (commit 3ce9dce);
  before that, `ring_in_valid` read 14.3 ps short at FF in run 043 (runs/042).
  Every interface of run 044 reads within 5.7 ps of flat timing at SS and
  FF, for max and for min analysis (runs/044). Release 1.0's views were written with
  `set_load`, without the shares and without min libraries, so their inputs
  and outputs read up to 49.8 ps off (runs/025), and the integration manual
  asks a top that uses them to time the block flat.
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

## Releases

Release 1.0 is the flow of commit bbc95c1 as built in run 023 (runs/023):
the RTL as frozen, the flow, the constraints of both modes, and the hand-off
views that `make views` builds from the final database (GDS, netlists, SPEF
and Liberty at SS and FF, each corner in a session of its own, the abstract
LEF, the SDC of each mode, the port clock reports and the RVT/LVT mix, each
read back by another tool), with doc/integration.rst as the integration
manual, which now gives release 1.1's figures. Its verdict is `SIGNOFF PASS` with
`final-checks: PASS`, and `signoff run --release` passed on the same build
at commit 339e6fa, which adds only run 023's runs/signoff.csv (runs/023).
Run 022 (commit e7d4dcf) had passed the same bars with hold met by 0.75 ps;
run 023 replaces it for the hold margin at the top. Commit bbc95c1 stays
buildable with `make signoff` from a clean clone of it.

Release 1.1 is the block of run 044 (runs/044), built by `make signoff`
from a clean clone of commit ba7dcf3 in one piece: the mended RTL of commit
066f007 with the NoC port registers at the pins, the flow, the constraints
of both modes, and the hand-off views that `make views` builds, with
doc/integration.rst giving run 044's figures. The sign-off command passes
it (`SIGNOFF PASS`, 28 checks), and `signoff run --release` passed
(`SIGNOFF PASS`, 29 checks, the release bars among them) on the same build
at commit 221c9ef, which adds run 044's runs/signoff.csv. The project's own
checks miss the core clock's spread and the ingress entries' clock against
port_data's, which stand in signoff/pending after three approaches to them
(Open items). Run 043 (runs/042), built on copies of run 037's placement
and tree, passed the same bars and is replaced by run 044. Earlier
candidates failed the sign-off: run 025 (commit 1606ec0) on the clock slew
at TT, run 027 on two data pins' slew at SS, run 030 ended `SIGNOFF OPEN`
on 21 data pins' slew at SS, and run 033 (run 032's swapped block) ended
`SIGNOFF FAIL` on two data pins' slew at SS.
