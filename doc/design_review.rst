=============
Design review
=============

The architecture was reviewed against the requirements before design work,
by readers who had no part in it, each working concrete cases through it.
The table keeps every finding with its failing case, its severity, the fix
that the specification now carries, and the test or run that covers it.
Bench runs are named as in design.json (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The I3 write-back of slot B runs up to 12 cycles into the swap of
       slot A. A swap that writes the new pencil in the cycle it reads the
       old one puts two writes on each 1R1W macro (48 a round).
     - high
     - Every event writes exactly 12 cycles after its read, the swap
       included, and its sources are read early enough (specification,
       Events and the loop latency).
     - RTL assertion in ``ksp_fft_engine`` (one write per macro per cycle,
       tied to the read 12 cycles earlier), active in every bench run.
   * - R2
     - If x pair K were written in the swap that loads y pair K, row 0
       would overwrite column 1 before slot B reads it (62 of 64 samples
       wrong).
     - high
     - x pair K may load only after y pair K was loaded, and is written a
       swap later into words both reads have freed. No delay line.
     - Runs ``workload`` and ``random`` compare every output beat with the
       model over several planes.
   * - R3
     - Strict alternation deadlocks on a NoC pause, never drains the last
       plane and sends invalid packets on the first.
     - high
     - Pair readiness rules, unload-only and load-only swaps, y rounds run
       alone without input (specification, Pair selection).
     - Run ``gaps`` (a pause at every pair position, a single plane and a
       drain), run ``derivative`` (a single plane drained), and the
       sequencer unit test.
   * - R4
     - The first y pair of a plane needs rows 62 and 63, which the last x
       pair writes in the same swap window.
     - high
     - The swap after the last x pair only unloads, the next only loads
       (32 beats a plane).
     - Run ``workload`` checks column 0 of every plane against the model.
   * - R5
     - A block shift of 0 to 2 bits cannot stop 20-bit overflow: inputs
       (A, A+iA, 0, A-iA) with coefficients (1, 1, 0, 0) reach 786,432.
     - high
     - Shifts of 0 to 3 bits with thresholds per pass type. The middle
       pass grows a part by up to 8, not 6, so its threshold is 65,520
       (specification, Block scaling).
     - Run ``fullscale`` (full-scale and worst-phase pencils) against the
       model, and the model's growth test.
   * - R6
     - An unsigned 16-bit fraction with one odd flag cannot express the
       derivative ik, whose signs differ at bins k and 64-k.
     - high
     - Signed Q1.15 coefficients, the odd flag carries only the factor i.
     - Run ``derivative`` (a sine plane) against the model.
   * - R7
     - A clock gate closed during reset keeps stale register values, and a
       beat accepted on the edge where reset is first seen is lost.
     - high
     - The synchronized reset is ORed into every clock-gate enable, the
       handshake outputs are ANDed with the reset input, and every reset
       has a stated minimum length.
     - Runs ``reset_core``, ``reset_ring`` and ``reset_all``, and the
       four-state reset simulation of the netlist (``make reset-xcheck``).
   * - R8
     - A ring read cannot fetch a core register in one ring cycle: the
       round trip through two synchronizers is about 23.5 ns.
     - high
     - Ring-side shadows refreshed continuously by a core-to-ring handshake,
       reset values while the core is in reset.
     - Runs ``ring`` (counters read while they change) and ``reset_core``
       (reads while the core is in reset).
   * - R9
     - A packet can start the engine in the middle of a table load, or a
       ring write can meet an engine read on a single-port table.
     - medium
     - Hold at a row-pair boundary, a drained status bit, and table writes
       that are dropped with a sticky error unless drained.
     - Run ``hold``.
   * - R10
     - The engine's cells in a 50 um south band reach 74 to 77% density
       while the lane is nearly empty, and the cell area was estimated low.
     - medium
     - Cell area re-estimated, bands re-sized, and the outline recomputed
       from the first synthesis.
     - The floorplan check (band densities, utilization) and the first
       placement's congestion map, recorded in runs/.
   * - R11
     - No XOR bank skew was known to serve four reads and two writes per
       cycle in all eleven rotations.
     - open risk
     - The skew in the specification keeps the four reads conflict-free in
       every rotation, and a write beat waits a cycle where its banks meet
       the reads of three cycles earlier.
     - The model's schedule report (worst conflict cycles per y round over
       all rotations) and ``FIGURE cycles_per_pencil`` of run ``workload``.
