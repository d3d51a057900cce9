# Whangarei-KSP slice (`ksp_slice`)

The KSP slice is the pseudo-spectral k-space propagator slice of a wave-modeling
accelerator. It takes the spatial derivatives of 64 x 64 planes of complex
samples: each row and then each column passes a forward 64-point FFT, a
per-bin real coefficient (times i for odd operators) and an inverse FFT, with
a corner-turn buffer between the passes. A 544-bit fabric bus crosses the
block in three register stages. The block is implemented in ASAP7 without the
SLVT mask, at 850 MHz on the core clock, with 14 SRAM macros.

![routed ksp_slice, filled](doc/images/ksp_slice_routed.png)

The block is **not signed off**. Its last sign-off (run 021; the flow of
commit 92ab747, which later commits leave unchanged, and the pending list of
commit b219b4c) ended in `SIGNOFF OPEN`
with 26 checks passed and `final-checks: PASS`. Setup is met by 2.9 ps and
hold by 6.3 ps in both modes at every corner; DRC, LVS, the clocks (port
skew, clock slew, the fabric clock's spread of 29.2 ps) and the IR drop pass.
Two items are open, each in signoff/pending with its cause in runs/021:
4 pins over the data slew limit at SS (worst 0.338 ns against 0.32 ns) on the
nets of two west feedthrough flops, and one M2 spacing violation that the
router left beside an SRAM. Run 021 did not go through in one piece: its
clone was moved on to later commits between stages (runs/021), and no `make signoff` of
the final commit has run from a clean clone in one piece. `signoff run
--release` was not run, since it cannot pass while signoff/pending has rows.
Run 020, the last run in one piece, cleared the slew (worst 0.318 ns) and
missed hold by 1.2 ps at a NoC input, a cause that the flow has since fixed.

## RTL freeze

The RTL is frozen with this outline (the KSP slice specification, section
Outline). It was frozen at commit 03b445b and changed once since, in commit
8486d45, for the `rtl` check of the first sign-off run: the row exponent
store's rings became packed arrays, with the same logic (specification,
section RTL freeze).

| Figure | Value |
|---|---|
| Die | 253.584 x 158.490 um, 40,190.528 um2 (1.6:1) |
| Core | 251.424 x 156.330 um |
| Starting utilization | 52.02% at the freeze (11,307 um2 of cells and 9,139 um2 of macros), 52.3% with the packed rings |

Any later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures of runs/021 come from the sign-off command and the project's own
checks on the block that the flow of commit 92ab747 built. Timing through the
14 macros rests on their typical-only views with a 10% derate, so slack and
power are estimates there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, WNS >= 0 | +2.9 ps (sign-off, every mode and corner; estimate through the macros) | runs/021, 92ab747 |
| Hold at FF | WNS >= 0 | +6.3 ps (sign-off, both modes) | runs/021, 92ab747 |
| Sustained throughput | at most 104 cycles per pencil | 99.2 (bench `workload`) | runs/021, 92ab747 |
| Reference model budget | at most 104 | 99.11 cycles per pencil, worst 18 conflict cycles per y round | model/report.txt |
| Placed instances | about 50,000 | 89,969 cells at sign-off (85,758 at synthesis), breakdown in the plan's Size section | runs/021, 92ab747 |
| Outline | 1.6:1 at 52% starting utilization | 253.584 x 158.490 um, 52.02% at the freeze, 52.28% at the floorplan | runs/021, 92ab747 |
| SLVT instances | 0 | 0 (synthesis, placement, final netlist and layout) | runs/021, 92ab747 |
| RVT / LVT mix | recorded | 66.1% RVT / 33.9% LVT of 89,969 cells (45.2% / 54.8% of cell area) | runs/021, 92ab747 |
| Feedthrough latency | at most 4 fabric cycles | 3 (bench `reset_all`) | runs/021, 92ab747 |
| Feedthrough stage skew | within 5% of the fabric period | 29.2 ps at SS, 23.1 ps at FF (limit 50 ps) | runs/021, 92ab747 |
| Utilization | recorded | 52.28% at floorplan, 57.20% routed (cells and macros over the core) | runs/021, 92ab747 |
| Bench coverage | 90% lines and branches | 100% lines, 98.8% branches | runs/021, 92ab747 |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 95.0%, the same two survivors | runs/021, 92ab747 |
| Static IR drop | 3% per rail | 1.94% VDD, 1.88% VSS at 100.30 mW (estimate: macro power from Liberty) | runs/021, 92ab747 |
| Clock slew at TT | 60 ps | 50.2 ps worst | runs/021, 92ab747 |
| Data slew at SS | 320 ps | 4 pins over, worst 338 ps (miss; 0 pins over, worst 318 ps, in runs/020) | runs/021, 92ab747 |
| Port clock skew | 5% of the period (58.8 ps for clk_core) | 22.0 ps for clk_core at SS, 0 of 317 port registers over | runs/021, 92ab747 |
| DRC, LVS | clean | clean | runs/021, 92ab747 |
| Routing | clean | 1 M2 spacing violation beside an SRAM (miss; 0 in runs/020) | runs/021, 92ab747 |
| Scan flush through 16 chains | every chain shifts | all 16 chains shift on the restitched order | runs/021, 92ab747 |
| Four-state reset | no control output X | no control output X after reset | runs/021, 92ab747 |
| Hold cells | as few as the tree allows | 1,958 (7,873 in run 015, before the restitch) | runs/021, 92ab747 |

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
what depends on it, and `make ci` still fails at the end. The last CI run
took 1,491 s. `make signoff` builds the level from a clean build folder to
GDS (`make ci-place cts route eco finish gds views`), runs `signoff run
signoff/ksp_slice.toml` in both modes at every corner, and then the project's
own checks (`make final-checks`): the scan flush through all 16 chains, the
four-state reset simulation, the utilization and the fabric clock's spread
over the three feedthrough stages, and the RVT/LVT mix with zero SLVT cells.
It ran in 2 hours 21 minutes at 8 threads in run 015, and reached the
sign-off verdict in about 2 hours 5 minutes in run 020; `SIGNOFF_FLAGS=--record`
passes `--record` to the sign-off command, which CI cannot do. The own checks all run,
and `make final-checks` fails at the end with the list of those that missed.
`make views` writes the hand-off views (GDS, abstract LEF, netlists, the SDC
of each mode, and Liberty and SPEF at SS and FF, each corner in a session of
its own) and the RVT/LVT mix and port clock reports to
build/ksp_slice/views, and reads each view back with a tool other than the
one that wrote it (runs/013). doc/integration.rst is the integration manual. `make vectors` regenerates tests/cases from the model
and `make model-report` the schedule report. Builds go to build/, which may be
a link to a cache folder.

## Open items

signoff/pending is empty for run 022, whose flow carries a fix for each of
the two items below (x2 flops on the lane's long nets, routing keep-outs
round the macros); until that run is recorded, the figures here are run
021's.

- **Data slew at SS** (signoff/pending): 4 pins over 320 ps, worst 338 ps,
  on the nets of `u_feedthrough.west_data[299]` and `[270]`, LVT `SDFHx1`
  flops of the west stage that drive a lane repeater about 90 um away. The
  repair before routing works to 65% of the limit since run 020, where it
  cleared every pin; these two nets read 188 and 176 ps after the clock tree
  and 1.8 times that after extraction. Three attempts have missed this
  item: planned lane repeaters (run 015, 18 pins), Vt swaps and resizing on
  the routed block (run 018, 5 pins; the resizing left 44 router shorts and
  is off), and the wider repair margin (run 021, 4 pins). A repeater pitch
  that the placement holds for the lane, or a stronger flop for the west
  stage, is the next step (runs/021).
- **Routing** (signoff/pending): one M2 spacing violation between `net7862`
  and the edge of the SRAM `u_corner_turn.g_bank[4]`, which the detailed
  route of run 021 left through its last five iterations and which routing
  the net again did not move. Run 020's route, with the same placement and
  clock tree, was clean (runs/021).
- **Release run**: no `make signoff` of the final commit has run from a clean
  clone in one piece (runs/021 records how that run was resumed), and
  `signoff run --release` was not run.
- The NoC output pins are driven from cells over 40 um inside the block (130
  of 131 on run 015's placement; not counted on the placements of runs 020
  and 021, whose repair differs), and 26 of those
  nets carry the egress's own loads (runs/019).
  A place-stage fix is on branch `port-buffers`, through placement only. The
  NoC output Liberty arcs read up to 90 ps shorter than flat timing (runs/013);
  whether the fix closes that gap is not measured. The manual asks the top to
  time the NoC outputs flat.
- The 28 SRAM supply pins have no `pg_pin` in the macros' Liberty, so the
  power netlist connects them by name only.
- The clk_core latency spread, 360.3 to 475.7 ps at SS in the port clock
  report of run 021, was not reduced; the port registers meet their skew
  limit.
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

Release 1.0 is the final commit's flow as built in run 021 (runs/021): the
RTL as frozen, the flow, the constraints of both modes, and the hand-off views
that `make views` builds from the final database (GDS, netlists, SPEF and
Liberty at SS and FF, the abstract LEF, the SDC of each mode, the port clock
reports and the RVT/LVT mix, each read back by another tool), with
doc/integration.rst as the integration manual, which gives run 021's figures.
Its verdict is `SIGNOFF OPEN` with the data slew and routing items open and
`final-checks: PASS`; it is not signed off, `signoff run --release` was not
run, and the items above stay open.

Run 018 (commit 1173270) left one item open (5 slew pins, worst 350 ps)
against run 021's two, but held hold by 1.3 ps only, and its flow chose the
port budgets' reference registers on a block without parasitics (runs/020).
Run 021's block holds hold by 6.3 ps at FF; its one routing violation lies
against the edge of an SRAM whose layout the kit lacks, so the GDS deck here
cannot judge it, and the top's check with the SRAM's layout should.
