=============
Design review
=============

The architecture was reviewed against the requirements before design work,
by readers who had no part in it, each working concrete cases through it.
The table keeps every finding with its failing case, its severity, the fix
that the specification now carries, the test or run that covers it, and that
test's result in the sign-off run of the release (run 023, whose ``bench``
check runs every bench run named here) or in CI.
Bench runs are named as in design.json (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 26 22 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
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
     - Held: every bench run of run 023 passes with the assertion active.
   * - R2
     - If x pair K were written in the swap that loads y pair K, row 0
       would overwrite column 1 before slot B reads it (62 of 64 samples
       wrong).
     - high
     - x pair K may load only after y pair K was loaded, and is written a
       swap later into words both reads have freed. No delay line.
     - Runs ``workload`` and ``random`` compare every output beat with the
       model over several planes.
     - Pass (``workload``, ``random``; run 023).
   * - R3
     - Strict alternation deadlocks on a NoC pause, never drains the last
       plane and sends invalid packets on the first.
     - high
     - Pair readiness rules, unload-only and load-only swaps, y rounds run
       alone without input (specification, Pair selection).
     - Run ``gaps`` (a pause at every pair position, a single plane and a
       drain), run ``derivative`` (a single plane drained), and the
       sequencer unit test.
     - Pass (``gaps``, ``derivative``; run 023). The unit test passes in CI.
   * - R4
     - The first y pair of a plane needs rows 62 and 63, which the last x
       pair writes in the same swap window.
     - high
     - The swap after the last x pair only unloads, the next only loads
       (32 beats a plane).
     - Run ``workload`` checks column 0 of every plane against the model.
     - Pass (``workload``; run 023).
   * - R5
     - A block shift of 0 to 2 bits cannot stop 20-bit overflow: inputs
       (A, A+iA, 0, A-iA) with coefficients (1, 1, 0, 0) reach 786,432.
     - high
     - Shifts of 0 to 3 bits with thresholds per pass type. The middle
       pass grows a part by up to 8, not 6, so its threshold is 65,520
       (specification, Block scaling).
     - Run ``fullscale`` (full-scale and worst-phase pencils) against the
       model, and the model's growth test.
     - Pass (``fullscale``; run 023). The model test passes in CI.
   * - R6
     - An unsigned 16-bit fraction with one odd flag cannot express the
       derivative ik, whose signs differ at bins k and 64-k.
     - high
     - Signed Q1.15 coefficients, the odd flag carries only the factor i.
     - Run ``derivative`` (a sine plane) against the model.
     - Pass (``derivative``; run 023).
   * - R7
     - A clock gate closed during reset keeps stale register values, and a
       beat accepted on the edge where reset is first seen is lost.
     - high
     - The synchronized reset is ORed into every clock-gate enable, the
       handshake outputs are ANDed with the reset input, and every reset
       has a stated minimum length.
     - Runs ``reset_core``, ``reset_ring`` and ``reset_all``, and the
       four-state reset simulation of the netlist (``make reset-xcheck``).
     - Pass (the three reset runs, and ``make reset-xcheck`` in the final checks of run 023).
   * - R8
     - A ring read cannot fetch a core register in one ring cycle: the
       round trip through two synchronizers is about 23.5 ns.
     - high
     - Ring-side shadows refreshed continuously by a core-to-ring handshake,
       reset values while the core is in reset.
     - Runs ``ring`` (counters read while they change) and ``reset_core``
       (reads while the core is in reset).
     - Pass (``ring``, ``reset_core``; run 023).
   * - R9
     - A packet can start the engine in the middle of a table load, or a
       ring write can meet an engine read on a single-port table.
     - medium
     - Hold at a packet boundary (now a plane boundary, see S4), a drained
       status bit, and table writes that are dropped with a sticky error
       unless drained.
     - Run ``hold``.
     - Pass (``hold``; run 023).
   * - R10
     - The engine's cells in a 50 um south band reach 74 to 77% density
       while the lane is nearly empty, and the cell area was estimated low.
     - medium
     - Cell area re-estimated, bands re-sized, and the outline recomputed
       from the first synthesis.
     - The floorplan check (band densities, utilization) and the first
       placement's congestion map, recorded in runs/.
     - The floorplan check passes in run 023 (52.28% at the floorplan); its global route ends without overflow.
   * - R11
     - No XOR bank skew was known to serve four reads and two writes per
       cycle in all eleven rotations.
     - open risk
     - The skew in the specification keeps the four reads conflict-free in
       every rotation, and a write beat waits a cycle where its banks meet
       the reads of three cycles earlier.
     - The model's schedule report (worst conflict cycles per y round over
       all rotations) and ``FIGURE cycles_per_pencil`` of run ``workload``.
     - 99.11 cycles per pencil in the model report; ``workload`` reads 99.2 in run 023 (limit 104).

Second reading
==============

A second reading of the specification worked six more cases through the
arithmetic, the stream framing and the sequencer. Three were already handled
and are now covered by directed runs, and three needed a change to the
interface, which the interface specification now carries. The tests named
below are those of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 26 14

   * - Id
     - Case
     - Outcome
     - Covered by
     - Result
   * - S1
     - A middle butterfly with inputs (0, X+iX, 0, X-iX) and coefficients
       near (1, 1, -1, -1) sums four equal bins in its inverse output, which
       is 8X before scaling. With X at 80,000 that is 640,000, over the
       20-bit range.
     - Already handled. The M threshold of 65,520 shifts such an input by
       one bit, and an input just below it grows to at most 524,164.
     - Run ``growth8`` (the pattern at every butterfly, with X at 80,000
       and at 65,400) against the model, and the tests
       ``test_middle_pass_grows_8`` and ``test_growth8_case``.
     - Pass (``growth8``; run 023). The model tests pass in CI.
   * - S2
     - A z plane after the global transpose needs the operator along one
       axis only, but both passes always run.
     - Already handled by the spare sets 12 to 15. The unity set
       (0x4000 in every bin, exponent +1, even) is now specified, and set
       12 is loaded with it by convention. The model test bounds the error
       of a unity pass by the roundings of its five passes, which for
       full-range pencils is 17 to 29 LSB (l2 over the pencil) against at
       most 7 LSB seen.
     - Run ``unity`` (derivative x set, unity y set) against the model,
       and the tests ``test_unity_set_returns_input`` and
       ``test_unity_plane_keeps_x_pass``.
     - Pass (``unity``; run 023). The model tests pass in CI.
   * - S3
     - A reset on either side in the middle of a packet leaves the receiver
       counting beats from the wrong place, on the NoC streams and on the
       ring.
     - Fixed. Both NoC streams and the ring carry a ``first`` flag. After a
       core reset the ingress drops beats up to a row 0 header, and the
       egress starts with a header. After a ring reset the node drops words
       up to the next command and never passes a data word alone. A
       ``first`` inside a packet and a header without ``first`` are
       repaired.
     - Runs ``reset_core_packet`` (reset inside an ingress and an egress
       packet, repairs in a later plane) and ``reset_ring_packet`` (ring
       resets in a gapless packet stream), and the tests
       ``test_first_flag_repairs`` and ``test_resync_after_core_reset``.
     - Pass (``reset_core_packet``, ``reset_ring_packet``; run 023). The model tests pass in CI.
   * - S4
     - Hold at a row-pair boundary in the middle of a plane lets a table
       change fall between two rows of one plane, which is then processed
       with two tables.
     - Fixed. Hold takes effect at the next plane boundary, and drained
       waits for the plane's y pencils.
     - Run ``hold_mid_plane`` (hold after row 19, coefficient change for the
       next plane) against the model, and the test
       ``test_hold_table_change``.
     - Pass (``hold_mid_plane``; run 023). The model test passes in CI.
   * - S5
     - An x pair that is loaded on the header of its first row stalls the
       engine when the source stops before the second row, and a source
       that waits for the previous plane to leave then deadlocks.
     - Fixed. The ingress holds a pair buffer of 32 data beats and two
       headers, and an x pair is ready only when both rows are complete.
       The model's schedule shows the plane before leaving in full for
       every pause position.
     - Run ``pause_pair`` (pauses between the rows of a pair and inside a
       packet, with a timeout), and the hold and pause lines of the model
       report.
     - Pass (``pause_pair``; run 023).
   * - S6
     - Two ring writes back to back start a second ring-to-core transfer
       while the first is in flight.
     - Already handled. The second write is dropped and sets RING_STATUS
       overrun, and writes spaced by at least 4 ``clk_ring`` cycles both
       land.
     - Run ``ring_back_to_back`` (both spacings, with SET and CONTROL).
     - Pass (``ring_back_to_back``; run 023).
