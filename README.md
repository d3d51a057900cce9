# Whangarei-KSP slice (`ksp_slice`)

The KSP slice is the pseudo-spectral k-space propagator slice of a wave-modeling
accelerator. It takes the spatial derivatives of 64 x 64 planes of complex
samples: each row and then each column passes a forward 64-point FFT, a
per-bin real coefficient (times i for odd operators) and an inverse FFT, with
a corner-turn buffer between the passes. A 544-bit fabric bus crosses the
block in three register stages. The block is implemented in ASAP7 without the
SLVT mask, at 850 MHz on the core clock, with 14 SRAM macros.

![placed ksp_slice](doc/images/ksp_slice_place.png)

The block is **not signed off**. The RTL is complete at full size and passes
its bench, and the flow reaches placement with setup met. The clock trees are
built and repaired (setup +24.7 ps, hold +7.9 ps on estimated parasitics), but
routing is congested at the east end of the feedthrough lane and did not
converge, so there is no GDS and no full sign-off run yet (runs/).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, WNS >= 0 | +83 ps (8 threads) and +26 ps (6 threads) at placement, estimated parasitics, ideal clocks | runs/001 (ee2b766), runs/002 (94329a7) |
| Fabric clock | 1.0 ns | met at placement | runs/001 |
| Sustained throughput | at most 104 cycles per pencil | 102.5 (bench `workload`) | `make function` |
| Reference model budget | at most 104 | 99.6 cycles per pencil, worst 18 conflict cycles per y round | model/report.txt |
| Placed instances | about 50,000 | 76,270 cells and 4,429 taps | runs/001 |
| Outline | 1.6:1 at 52% starting utilization | 245.808 x 153.630 um, 52.04% | runs/001 |
| SLVT instances | 0 | 0 (netlist and layout, placement) | runs/001 |
| RVT / LVT mix | recorded | 68.5% / 31.5% of 76,270 cells (run 001), 62.2% / 37.8% (run 002) | runs/001, runs/002 |
| Feedthrough latency | at most 4 fabric cycles | 3 (bench `reset_all`) | `make function` |
| Bench coverage | 90% lines and branches | 99.8% lines, 98.5% branches | `make function` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `make function` |
| Static IR drop | 3% per rail | not measured yet | |
| Hold at FF | clean | +7.9 ps after the clock tree (estimated parasitics), -204 ps at global route | runs/ |
| DRC, LVS, antennas | clean | not run yet | |
| Scan flush through 16 chains | every chain shifts | fails: every scan_out has two drivers in the placed netlist | signoff/pending |
| Four-state reset | no control output X | noc_out_last was X; fixed in the RTL, not yet rerun on a netlist | signoff/pending |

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
lock,design,bench,coverage,mutants`, the flow through placement with its
checks, and `signoff run --early` on the placed database. Other targets:
`make vectors` regenerates tests/cases from the model, `make model-report`
the schedule report, `make place` the flow up to placement, `make cts route
finish gds` the later stages, and `make scan-flush reset-xcheck` the
project's own netlist checks. Builds go to
build/, which may be a link to a cache folder.

## Open items

- Routing does not converge: global route leaves 1,878 overflows at the east
  end of the feedthrough lane, where the ring node and the east stage fences
  share the last 65 um, and setup reads -1,410 ps on global-route parasitics.
  The lane needs to be re-floorplanned before GDS, the hand-off views and a
  full sign-off run.
- The scan stitching leaves a synthesis tie-low driving each scan output
  beside the scan AND gate (signoff/pending).
- Two operator lanes (`LANES` = 2) are accepted by the requirements but not
  implemented, and elaboration stops on any value but 4.
- The cell count is about 50% above the plan, mostly in the engine's product
  trees, which use no full-adder cells.
- Two mutants survive that cannot be seen at any port: the reset term of one
  row-exponent ring's clock gate, and the hold of the unload exponent on
  beats 1 to 15, which no consumer reads.
