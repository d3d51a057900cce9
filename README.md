# Whangarei-KSP slice (`ksp_slice`)

The KSP slice is the pseudo-spectral k-space propagator slice of a wave-modeling
accelerator. It takes the spatial derivatives of 64 x 64 planes of complex
samples: each row and then each column passes a forward 64-point FFT, a
per-bin real coefficient (times i for odd operators) and an inverse FFT, with
a corner-turn buffer between the passes. A 544-bit fabric bus crosses the
block in three register stages. The block is implemented in ASAP7 without the
SLVT mask, at 850 MHz on the core clock, with 14 SRAM macros.

![routed ksp_slice, filled](doc/images/ksp_slice_routed.png)

The block is **not signed off**. The RTL is frozen (see below) and passes its
bench, coverage and mutant checks. The flow reaches a routed database and a
GDS, and the misses of the first full sign-off run are listed in
signoff/pending (runs/).

## RTL freeze

The RTL is frozen as of commit 03b445b (its last change) with this outline (the KSP slice
specification, section Outline):

| Figure | Value |
|---|---|
| Die | 253.584 x 158.490 um, 40,190.528 um2 (1.6:1) |
| Core | 251.424 x 156.330 um |
| Starting utilization | 52.02% (11,307 um2 of cells and 9,139 um2 of macros) |

Any later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, WNS >= 0 | -97.1 ps at SS on the routed block (9 ft_out ports, and 56 internal endpoints down to -85.1 ps) | runs/008 |
| Hold at FF | WNS >= 0 | -24.3 ps (162 scan hops in the ingress pair buffer) | runs/008 |
| Sustained throughput | at most 104 cycles per pencil | 99.2 (bench `workload`) | `make function`, aaf88e7 |
| Reference model budget | at most 104 | 99.11 cycles per pencil, worst 18 conflict cycles per y round | model/report.txt |
| Placed instances | about 50,000 | 95,199 cells at sign-off (84,736 at synthesis) | runs/007 |
| Outline | 1.6:1 at 52% starting utilization | 253.584 x 158.490 um, 52.02% | runs/007 |
| SLVT instances | 0 | 0 (synthesis, placement and final netlist and layout) | runs/007 |
| RVT / LVT mix | recorded | 68.4% RVT / 31.6% LVT of 95,199 cells | runs/007 |
| Feedthrough latency | at most 4 fabric cycles | 3 (bench `reset_all`) | `make function` |
| Feedthrough stage skew | within 5% of the fabric period | 42.4 ps at SS, 43.7 ps at FF (limit 50 ps) | runs/007 |
| Utilization | recorded | 52.02% at floorplan, 58.53% routed (cells and macros over the core) | runs/007 |
| Bench coverage | 90% lines and branches | 100% lines, 98.8% branches | `make function`, 03b445b |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | signoff `mutants`, aaf88e7 |
| Static IR drop | 3% per rail | 8.54% VDD, 7.57% VSS at 103.5 mW (miss) | runs/008 |
| DRC, LVS, antennas | clean | DRC clean (kit deck), LVS by traced metal clean, the kit has no antenna rules | runs/008 |
| Scan flush through 16 chains | every chain shifts | all 16 chains shift on the final netlist | runs/007 |
| Four-state reset | no control output X | no control output X on the final netlist | runs/007 |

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
placed database. `make signoff` builds the level from a clean build folder to
GDS (`make ci-place cts route eco finish gds views`), runs `signoff run
signoff/ksp_slice.toml` in both modes at every corner, and then the project's
own checks (`make final-checks`): the scan flush through all 16 chains, the
four-state reset simulation, the utilization and the fabric clock's spread
over the three feedthrough stages, and the RVT/LVT mix with zero SLVT cells.
It runs for several hours. `make views` writes the hand-off views (GDS, LEF,
netlist, SDC, and Liberty and SPEF at SS and FF, each corner in a session of
its own) to build/ksp_slice/views. `make vectors` regenerates tests/cases
from the model and `make model-report` the schedule report. Builds go to
build/, which may be a link to a cache folder.

## Open items

Every miss of the last full sign-off run stands in signoff/pending with its
figure, and runs/007 and runs/008 give the causes. In short:

- Setup misses 66 feedthrough output ports by up to 104 ps at SS. The
  inverters that drive `ft_out_*` lie outside the east stage fence.
- Hold misses scan hops between the entries of the ingress pair buffer, and a
  few hops in the east stage, by up to 24 ps at FF.
- The repair stage on the routed block (`make eco`, `flow/eco.tcl`) stops with
  `RSZ-0074`, so it is switched off (`eco_repair` 0) and passes the routed
  block on unchanged.
- Static IR drop is 8.54% on VDD against 3%, spread over the core: the M5
  straps are too sparse for the 18 nm followpins.
- The `rtl` check cannot pair the registers of the row-exponent rings, which
  synthesis maps through a memory and renames (112 of 14,412 registers). The
  `equiv` check of the final against the synthesized netlist passes.
- Two operator lanes (`LANES` = 2) are accepted by the requirements but not
  implemented, and elaboration stops on any value but 4.
- The cell count is about 70% above the plan's 50,000, mostly in the engine's
  product trees, which use no full-adder cells, and in the pair buffer.
- Two mutants survive. The reset term of one row-exponent ring's clock gate
  cannot be seen at any port, because every ring takes 16 writes after a
  reset before it is read, which replaces whatever the rotation left. The
  inverted condition of the engine's `exponent_hold` on swap beats (control
  draw) changes the unload exponent only on beats 1 to 15, which no consumer
  reads.
- `make signoff` has not yet been run in one piece from a clean checkout. Its
  stages were run one at a time in run 007, and the sign-off command once on
  the result (run 008).
