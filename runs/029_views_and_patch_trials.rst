Trials on run 027's blocks: check arcs with their derates, and the routed-block patch (run 029)
==============================================================================================

Run 027 missed two hand-off items on blocks that a clean clone rebuilds
exactly: the Liberty views' input arcs read short of flat timing, and the
routed-block stage could not route its three delay cells, so the one
driver that it had listed for the next drive strength was lost with them.
These trials ran on run 027's final and swapped blocks, from 13:03 UTC on
26 December 2026, at 4 threads (views) and 8 threads (routed block).

Check arcs with their derates
-----------------------------

``write_timing_model`` leaves ``set_timing_derate`` out of every arc (OpenROAD
issue 4359). The top, like the wrapper of ``scripts/model_check.tcl``, derates
the block's delay arcs itself, so clock to output matched flat timing within
1.2 ps at SS. It never derates a setup or hold value, and flat timing adds 5%
of the data path and of the capture clock's latency to each. For
``noc_in_data[108]`` at FF the hold path reads::

    port_buffer_55311318/Y (BUFx2) ... hold14832/Y (HB4xp67) ... u_ingress.port_data[108]/D   data 67.8 ps (early, 0.95)
    u_ingress.port_data[108]/CLK                                                         clock 245.5 ps (late, 1.05)

so the derates add 3.6 + 11.7 = 15.3 ps to the hold value, and the view
read 168.8 ps against 183.6 ps flat.

The corner session of ``flow/views.tcl`` now reads each input's worst setup
and hold path, for a rising and a falling data edge, with the derates and
again without them, and raises that pin's setup and hold tables by the
difference. A first version took one share for both edges, from the path of
the worst slack, and the fall share reached only 4.5 ps at
``noc_in_data[108]``, whose worst hold slack is on the rising edge; the
shares are therefore taken per edge. Largest difference of each interface,
model minus flat, in ps:

============= ========== ========== ========== ==========
Interface     Run 027,   Run 027,   Trial, SS  Trial, FF
              SS         FF
============= ========== ========== ========== ==========
NoC inputs    -42.9      -16.1      -0.6       +1.0
NoC outputs   -0.3       +68.6      -0.3       +68.6
ft inputs     -23.4      -11.5      -0.0       -0.0
ft outputs    -1.0       +5.0       -1.0       +5.0
ring inputs   -36.5      -9.2       -1.5       +0.6
ring outputs  -1.2       +6.3       -1.2       +6.3
============= ========== ========== ========== ==========

The views stage logged::

    views: SS check arcs of 727 inputs raised by their derate share, 1453 arcs, largest 42.9 ps
    views: FF check arcs of 727 inputs raised by their derate share, 1453 arcs, largest 25.6 ps

``noc_in_ready`` (+68.6 ps) and ``noc_out_valid`` (+10.7 ps) still read late
at FF. Each is the AND of a register path and the synchronized reset, and
the view keeps one arc for each clock edge, from the latest register path:
``u_reset_sync_core.stage2`` through ``c29_``, ``c30_``, ``place8439``,
``u_ingress.c9238_`` and ``c21_``, 392.3 ps underated, where the earliest
register path arrives 68.6 ps sooner. Two trials in the FF session changed
nothing:

- ``set_false_path`` from the later startpoint to the output: the arc stayed
  at 392.3 ps, since ``write_timing_model`` ignores path exceptions.
- ``set_disable_timing`` on the clock-to-output arc of each register that
  starts a later path into an output and the earliest path of none: one
  register qualified, and no output's figure moved. Why the reset
  synchronizer's register did not qualify was not traced.

Neither is in the flow, and the two outputs stay in signoff/pending.

Routed-block patch
------------------

The same three delay cells and the resize of ``u_fft_engine.c3252_``
(OR3x1 to OR3x2, LVT) were routed into run 027's swapped block. The first
attempt stopped on the pin without an access point of run 027, and every
later attempt ended with run 027's five violations, at the same
coordinates::

    violation type: Short   srcs: net:_61354_ net:eco_hold_net_2   bbox = (103.7470, 75.0960) - (103.7770, 75.1140) on Layer M2
    violation type: Short   srcs: net:_01164_ net:_63894_          bbox = (107.6460, 75.2160) - (107.7470, 75.2400) on Layer M4

The short at M2 lies between the scan input of
``u_ingress.g_entry[4].entry[52]`` at (103.76, 74.92) um and the input of
``u_ingress.c5435_`` one row above at (103.77, 75.19) um. A trial took up
the wires of every signal net on the cells within 2 um of each violation
(229 nets), clock nets left as they were. The router started from 496
violations and came back to the same five after 25 minutes, so the nets
around the pins do not cause them. A second attempt at 4 um (567 nets) was
stopped in its first iteration, and the step is not in the flow.

Of the three pins, only ``u_ingress.g_entry[12].entry[71]``'s scan input
is under the 8 ps that the flow keeps (+3.9 ps); the pin of the violations
reads +9.2 ps and ``u_sequencer.c111_/A`` +9.0 ps.

The flow of commit 1c3b215 therefore turns resizing on, and routes the
resized drivers alone (``ECO_HOLD_CELLS=0``) when the patch with the delay
cells is not kept. That pass on run 027's swapped block stopped, in its first attempt, on the
same pin without an access point, and its second attempt was ended by the
machine's memory limit after its first iteration (22 violations), when the
release run's global route started beside it. The pass is therefore not
verified here.

What was not run
----------------

The moves and the removal of the named pin's cells were not repeated here:
their attempts 2 and 3 are those of run 027, and the removal's attempt is
run again by the release run, which rebuilds this block from a clean clone.
No sign-off check ran on these trial blocks.
