NoC port strips, pin buffers and aligned clock groups: trial to global route
===========================================================================

The floorplan put the ingress and egress port registers wherever the placer
left them: on run 023's routed block 130 of the 131 NoC output pins were
driven from more than 40 um inside the block (167.9 um at the most), and 26
of those nets also carried the egress's own loads. The SS Liberty arcs of the
NoC outputs read short of flat timing, and the clk_core sink latency spread
over 118.5 ps at SS, with the ingress entry registers clocked up to 65.8 ps
after the port_data registers that load them at FF (midway arrivals).

The trial ran run 023's synthesis netlist (the RTL is unchanged) through the
flow of commit 1606ec0, stage by stage at 4 threads in a build folder of its
own, up to the repaired global route (``ROUTE_TO=global``).

Changes
-------

* Floorplan: each NoC stream gets an exclusive strip along the south edge
  under its pins, sized for its members at 50% density. The strips hold the
  port registers (``u_ingress.port_*`` and ``ready``, ``u_egress.noc_out_*``),
  the single-load gates that feed them, the cells between them and their
  pins, and the handshake gates in front of ``noc_in_ready`` and
  ``noc_out_valid``. They stop at the 8 um gap round ``clk_core`` and
  ``rst_core_n``::

      floorplan: strip noc_in     69.6-  122.8 um, 10 rows, 265 cells, 69.5 um2
      floorplan: strip noc_out   130.8-  184.0 um, 11 rows, 393 cells, 75.5 um2

* Placement: after global placement each port register, with the strip
  cells on its single-load nets, is moved under its pin (554 cells). Every
  NoC pin then gets a BUFx2 at the pin that serves the pin alone, added to
  its strip, and the net between buffer and pin is kept from repair. An
  output's buffer takes only the port from its net, so the egress's own loads
  stay in front of it.
* Clock tree: after the tree, the leaf moves and the macro clock pins, the
  stage measures the mean arrival of each clock gate's registers and of the
  ungated registers, bypasses CTS delay buffers above groups that are late
  anyway, and pads the early groups with BUFx4 cells in front of the topmost
  cell that serves one group only, toward the latest group, in two passes.
* Views: the Liberty is written without ``set_load``, and
  ``scripts/model_check.tcl`` compares it with flat timing (runs/025).

Two placements failed before the one below. The first stopped with a
segmentation fault in ``dbGroup::addInst``, because ``insert_buffer`` does not
keep the name that it is given, so the buffer was looked up by that name and
not found. The second left the port registers anywhere along their strip,
39.4 um from their pins at the most, which is what the move under the pins
fixed.

Figures
-------

============================================ ================= =================
Figure                                       Run 023           Trial
============================================ ================= =================
NoC output drivers from their pins           167.7 um          1.8 um
NoC input loads from their pins              1.9 um            1.1 um
NoC port registers from their pins           169.3 um          3.0 um
``check_noc_boundary`` on the placement      FAIL (418)        PASS
placement, setup (ideal clocks)              +68.5 ps          +7.3 ps
placement stage at 4 threads                 20 min            25 min
clk_core group means after the tree          (not measured)    475.4 to 503.0 ps
clock tree, repaired, setup / hold           +37.6 / +4.4 ps   +13.6 / +6.4 ps
clk_core spread at SS, placement estimate    89.5 ps           65.2 ps
clk_core spread at FF, placement estimate    63.2 ps           50.2 ps
entries after port_data at FF, midway        51.9 ps           40.0 ps
global route overflow                        0                 0
global route, before repair, setup / hold    -28.9 / -8.6 ps   -46.0 / -7.5 ps
global route, repaired, setup / hold         -1.5 / +7.6 ps    -7.5 / -1.6 ps
global route wire                            977,516 um        978,199 um
============================================ ================= =================

The spreads are taken midway between early and late arrival over all 12,440
clk_core sinks (registers and the 18 macro clock pins), on the tree stage's
database with the placement estimate and the clock wires on M5, under the
constraints of the Liberty views. The worst setup path after placement and
after the global route's repair is inside the engine (from
``u_fft_engine.stage_event`` into the butterflies), not at the strips. Its
fanout tree of 49 and 60 loads is the same kind of path that run 023 closed
on the routed block with LVT twins.

The NoC check was seen to fail on a bad input: with the faults of
``tests/cases/kit_floorplan_faults.tcl`` (a NoC pin on the north edge, an
egress port register and the buffer at ``noc_out_data[0]`` moved 50 um into
the block) it reported::

    check_noc_boundary: FAIL noc_in_valid loads port_buffer_67511440 at 215.9 um
    check_noc_boundary: FAIL noc_out_data[0] driven from 51.1 um
    check_noc_boundary: FAIL noc_out_data[5] register u_egress.noc_out_data\[5\]$_DFFE_PP_ stands 52.7 um away
    check_noc_boundary: FAIL (3)

Clock tree
----------

On run 023's routed block the 49 clock gates' groups spread over 94 ps of
mean latency, from the fft lane gate (3,348 registers, 386.8 ps) to ingress
entry 12 (480.5 ps). The tree builder balances the gates as macro sinks,
without their subtrees. It also moves each entry gate to the centre of its
registers, which stacks the 32 entry gates at one point that legalization
then scatters by up to 20 um, so seven entries came out 21 to 32 ps later.
The stage's later move of 1,135 leaf buffers to their registers lengthens
the nets above them. Each entry's 128 registers spread over about 100 x 63 um
under a 3-level subtree of their own, with up to 53 ps between them, and the
route added 17 to 35 ps to the entries against 2 to 13 ps elsewhere (89.5 to
118.5 ps overall).

Before the alignment was put into the flow, four options were measured on
run 023's placement, up to the tree and its moves, without repair:

=============================================================== ========= ========= ===========
Tree stage                                                      SS spread FF spread Entries, FF
=============================================================== ========= ========= ===========
as in run 023                                                   91.9 ps   64.5 ps   52.7 ps
``-no_insertion_delay``                                         264.5 ps  158.8 ps  134.2 ps
alignment toward the latest group (in the flow)                 53.1 ps   54.5 ps   47.2 ps
alignment, sink clusters of 12 within 20 um                     74.5 ps   61.7 ps   56.3 ps
alignment toward a fixed target with a measured pad step        76.4 ps   68.0 ps   60.3 ps
=============================================================== ========= ========= ===========

A fifth option was tried on the trial's own placement, with the stage of
the flow (alignment included) and its repair. Before the tree, every ingress
entry gate and every corner-turn ring gate was copied once for each region
of its registers, splitting a group in half along its longer side until a
region was at most 30 um across or held 16 registers. The entries' registers
lie between x = 2 and 226 um, so this made 359 gates in place of 40:

=========================================== ================= =================
Trial placement, tree stage repaired        Flow (alignment)  Gates copied
=========================================== ================= =================
clk_core spread at SS, placement estimate   65.2 ps           58.3 ps
clk_core spread at FF, placement estimate   50.2 ps           49.2 ps
entries after port_data at FF, midway       40.0 ps           31.5 ps
clock tree cells                            1,670             2,706
alignment pads                              84                776
mean clk_core latency at SS                 404.2 ps          447.9 ps
setup / hold after repair                   +13.6 / +6.4 ps   +13.7 / +8.0 ps
=========================================== ================= =================

The copies brought the entries from 64.9 to 38.5 ps of spread, and the
ungated tree (56 ps wide) then set the spread. The alignment treated every
copy as a group of its own, which made most of the 776 pads and 44 ps of
latency, and each gate's enable net then drove about 11 copies across the
core (an entry enable read -323 ps before repair). The copies were not taken
into the flow: they were not routed, and with the routing's growth the
spread would still be expected over the target.

The alignment cost 102 more clock buffers on run 023's placement and left the worst clock
input slew unchanged. In its last variant the ungated tree landed earliest
and the entries latest, so the two groups' own widths added up. On the
trial's own placement the alignment read 65.2 ps; the same placement without
it was not measured. Since routing added about 30 ps to run 023's spread,
mostly in the entry subtrees, the routed spread is expected above the
58.8 ps target (5% of the period) until those subtrees are narrowed.

Placement time
--------------

The placement stage took 25 minutes against 20, because the global placer's
routability loop ran 4,636 iterations against 1,051 and the last regions
settled at iteration 5,953 against 2,379. Taller strips at 25% density (20
and 22 rows) ran longer still, to 7,305 iterations and 6,240 in the
routability loop, so the strips stay at 50%. CI, which runs the flow through
placement, took 2,144 s on commit 1606ec0, beside the release run at 8
threads (runs/025).

Not done
--------

The trial was not detailed-routed. The Liberty arcs, the routed spread and
hold at FF come from the release run (runs/025).
