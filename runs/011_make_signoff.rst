make signoff in one piece
=========================

``make signoff THREADS=8`` ran in a clean clone of commit 33ed61e, with an
empty build folder and an empty HOME: the whole level from synthesis to GDS
and the views, then ``signoff run signoff/ksp_slice.toml`` in both modes at
every corner, then the project's own checks. It took 3 hours 7 minutes (11,214 s) and ended with::

    SIGNOFF FAIL ksp_slice (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, slack, electrical, record; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    final_checks: FAIL SS clk_fab spread 53.9 ps over 50.0 ps

The ``rtl`` and ``ir`` checks failed only on their pending rows from run
008, under which nothing failed any more, and so did the setup, output setup
and port-buffer items of ``slack`` and ``electrical``.

Two earlier starts of the same target were stopped. The first (commit
8486d45) failed in ``check-floorplan``, whose scan-chain trace did not yet
follow the new port buffer from a scan output gate to its pin. The second
(36e4dc4) was stopped after placement, when a query showed that the
buffers which the timing-driven placer keeps had joined no lane fence (the
mid-to-east feedthrough runs were still buffered from outside the lane).

Stages
------

========================= ============ ============ ===================================
Stage                     Setup (ps)   Hold (ps)    Note
========================= ============ ============ ===================================
placement                 +61.5        n/a          741 port buffers, 1,647 cells adopted
clock trees, repaired     +35.0        +8.0         7,913 hold cells, 1,133 leaves moved
global route              -34.6        +0.5         overflow 0, 944,476 um
global route, repaired    -6.9         +4.4         294 hold cells, routed again
detailed route            +1.9         -6.0         6 violations after 13 iterations
routed-block repair       +1.9         +2.4         382 cells to RVT, none to LVT
========================= ============ ============ ===================================

Setup and hold are the worst of SS and FF in the flow's own sessions, on
placement and global-route estimates, and for the last two rows on the
extraction of the routed block. The hold misses of run 007 at the pair
buffer are gone: they came from leaf buffers far from their registers.

The detailed route stopped at its iteration limit with six violations, all
at the west edge of the feedthrough lane (x 3.8 to 7.4 um, y 145.8 to
151.0 um), where the 544 ``ft_in`` port buffers now stand beside the west
stage's registers and the M4 and M6 pins::

    violation type: Short
        srcs: net:ft_in_data[301] net:port_net_26410943
        bbox = (7.3330, 147.4560) - (7.4200, 147.4800) on Layer M4

Run 007 had reached none after 9 iterations. The east edge, whose port
inverters stand the same way, is clean.

Sign-off
--------

========================= ============================== ==============================
Check                     Run 008                        Run 011
========================= ============================== ==============================
setup at SS               -97.1 ps (65 endpoints)        +1.9 ps
hold at FF                -24.3 ps (162 endpoints)       -2.7 ps (2 endpoints)
rtl registers             112 of 14,412 unpaired         all proved
port buffers              42 ports                       none
data slew at SS           549 pins, 0.640 ns             197 pins, 0.414 ns
clock slew at TT          447 pins, 137.7 ps             53 pins, 160.5 ps
IR drop VDD / VSS         8.54% / 7.57%                  2.00% / 1.88%
power                     103.5 mW                       100.4 mW
routing markers           0                              41,318
DRC markers (new classes) 0                              23,582
LVS                       clean                          3 shorts, 18 wires missing
========================= ============================== ==============================

Lock, size (85,758 cells), structure, design, bench, crossings, coverage,
equiv, placement, parasitics, corners, grid, power, gatesim, macros,
constrained, exceptions, sdc, mutants (29 of 30, 19 of 20) and goals passed.
Port skew was 46.7 ps against 58.8 ps.

The routing, DRC and LVS markers come from the repair stage. It wrote the
routed block from the session in which it had run ``extract_parasitics``,
which drops the router's patch shapes, as the sign-off notes warn. The
markers lie all over the block (28,012 Min_Area markers on M2, 21,360
V1.M2.EN.2), which no local change would give. Run 007 had passed the block
on without extraction. The stage now reads the routed block a second time
into a database of its own, applies the swaps there and writes that.

The remaining hold miss is two scan inputs of the ring node's snapshot
registers fed from ``scan_in[8]``; the flow's extraction read +2.4 ps for
them, with both corners in one session. The worst data slew is a west-stage
register that drives 94 um of lane wire to ``place10488``, the first buffer
of its run to the mid-span stage.

Own checks
----------

``make final-checks`` stopped at its first failure, the fabric clock's
spread over the three feedthrough stages at SS (53.9 ps against 50 ps, the
west stage alone spanning 180.8 to 231.9 ps). The rest was then run by hand on
the same build:

========================= ==================================================
Check                     Result
========================= ==================================================
utilization               58.53% (23,004 um2 of 39,305 um2)
clk_fab spread at FF      50.8 ps against 50 ps (miss)
Vt mix                    68.3% RVT, 31.7% LVT, no SLVT instance
scan flush                all 16 chains shift (1,100 shift cycles)
four-state reset          no control output X after reset
========================= ==================================================
