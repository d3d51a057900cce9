First full sign-off run
=======================

``signoff run signoff/ksp_slice.toml -j 6 --record --out build/signoff/full``
ran on the routed block of run 007 (commit aaf88e7 for RTL and bench), in both
modes at SS, TT and FF, in 39 minutes. Before the run, signoff/pending held
only the two rows of the project's netlist checks, so the verdict was::

    SIGNOFF FAIL ksp_slice (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failed item now stands in signoff/pending with its figure. The option
``--record`` wrote runs/signoff.csv, so the record check compared nothing in
this run. The worst path of each mode, corner and check is in
runs/008_worst_paths.txt (``scripts/worst_paths.py``).

Passed
------

lock, size (84,736 cells at synthesis), structure, placement, design, bench,
coverage, crossings (the eight ``[[crossing]]`` entries, one of them ``other``
and so not verified), equiv (final against synthesized netlist, with scan off),
grid, LVS (metal and vias traced to the cells' pins, macros as their LEF pins),
power (103.5 mW, 60.2 mW of it in the macros by their stated figures),
parasitics, corners, macros, gatesim (the bench on both netlists from three
random starts and all ones), constrained, exceptions, sdc, routing (no open or
short, 1,100,020 vias), DRC (the kit's deck, nothing found), mutants (29 of 30,
19 of 20) and goals (die area 40,190.5 um2, 99.2 cycles per pencil).

The clocks check passed its port skew item: the port registers lie within
31.4 ps of the mean arrival (``port_skew_ns`` 0.0314), and the clock
skew is 110 ps.

Failed
------

===================== ========================================= ==========================================
Check                 Figure                                    Cause
===================== ========================================= ==========================================
slack setup           -85.1 ps at SS, 56 endpoints              repair at global route lost in the second route
slack output setup    -97.1 ps at SS, 9 ft_out ports            port inverters outside the east stage fence
slack hold            -24.3 ps at FF, 162 endpoints             scan hops between pair-buffer clock gates
electrical slew       0.640 ns against 0.32 ns, 549 pins        mid-to-east feedthrough runs not buffered
electrical buffers    42 input ports meet logic directly        the flow inserts no port buffers
clocks slew           137.7 ps against 60 ps at TT, 447 pins    128 flip-flops on each pair-buffer clock gate
ir                    8.54% VDD, 7.57% VSS against 3%           worst at work-buffer macro 3, not analyzed
rtl                   112 of 14,412 registers                   row-exponent rings renamed through a memory
===================== ========================================= ==========================================

The static drop is far above the hand estimate of about 1.5% in the
specification (section Power grid), which assumed 57 mW. The run measured
103.5 mW. The worst point is the VDD pin of work-buffer macro 3 (0.640 V), but
the drop is spread over the whole core, which points at the lower grid rather
than at the macro. From ``ir/VDD.voltage.csv`` of the run, standard-cell pins
only:

=========== ============ ============= ==========
Band        Lowest (V)   1st pct (V)   Mean (V)
=========== ============ ============= ==========
engine      0.6609       0.6679        0.6780
crossbar    0.6740       0.6766        0.6801
banks       0.6701       0.6735        0.6796
gap         0.6549       0.6670        0.6785
lane        0.6751       0.6775        0.6828
=========== ============ ============= ==========

The mean engine cell sees 3.1% of drop. Cells draw through the 18 nm M1 and
M2 followpins, which run up to 5.4 um to the nearest M5 strap (0.12 um at a
10.8 um pitch), so a denser and wider M5 layer is the first change to try.

The data slew misses lie on the mid-to-east runs of the feedthrough. For
``east_data[139]`` the placement repair put one BUFx3 beside the mid-span
stage, at (112.5, 133.1 um), which drives 119 um of wire to the east stage.
Repair buffers join no region, and the lane region between the stages is
exclusive, so no buffer stands along the run. Adding such buffers to the lane
region, as ``adopt_new_cells`` already does for the fences, is the fix to try.

Not run
-------

``make signoff`` was not run in one piece: its build stages were run one at a
time in run 007, then this command, then ``make final-checks`` by its parts.
No ``[[fault]]`` entry and no ``[[rebuilt]]`` view are listed yet.
