=================================
KSP slice specification
=================================

The KSP slice (level ``ksp_slice``) applies a separable k-space operator to one
64 x 64 plane of complex samples. Each row of the plane (an x pencil) is
transformed by a forward 64-point DFT, every bin is multiplied by a real
correction coefficient (and by i where the operator is odd), and the inverse
DFT is taken. The plane is then turned in the corner-turn buffer and every
column (a y pencil) gets the same treatment with its own coefficient set. The
z pass uses the same slice after the chip's global transpose, with the z
coefficient set named in the stream header. One FFT engine serves both passes.

The block is flat and is implemented and signed off as one level on the reduced
ASAP7 kit, which is the installed ASAP7 platform with every SLVT library, LEF,
GDS and cell removed. The core clock runs at 850 MHz (1.176 ns) at the SS
corner (0.63 V, 100 C).

The ports, packet formats and registers are given in the KSP slice interface
specification. This document gives the architecture, the arithmetic, the
schedule and the physical plan.

Units
=====

===================== ========================================================
Module                Function
===================== ========================================================
``ksp_ingress``       NoC input stream, header decode, pair buffer, packet
                      repair, supply of x pencils to the engine
``ksp_egress``        NoC output stream, header build, beat buffer with
                      credits
``ksp_corner_turn``   eight banks, address rotation and bank skew, read and
                      write crossbars, row exponent store, alignment shifters
``ksp_fft_engine``    work buffer, forward and inverse radix-4 butterflies,
                      three complex twiddle multipliers, operator lanes, block
                      scaling, twiddle and coefficient tables
``ksp_sequencer``     round and slot schedule, pair selection, plane state and
                      rotation count, bank conflict check
``ksp_ring_node``     register ring node, ring-side registers and shadows,
                      ring-to-core and core-to-ring transfers, table staging
``ksp_feedthrough``   the 544-bit fabric bus in three register stages
===================== ========================================================

SRAMs, clock gates and synchronizers are instantiated through the wrappers
``ksp_sram_sp`` (single port), ``ksp_regfile_1r1w``, ``ksp_clock_gate`` and
``ksp_sync``. Shared constants and the bank function are in the package
``ksp_pkg``.

The number of operator lanes is the top-level parameter ``LANES``. The
implemented and tested value is 4, and elaboration stops on any other value.
Two lanes (120 cycles per pencil) are accepted by the requirements but are not
implemented, so the parameter is a documented limitation.

Number format and arithmetic
============================

The arithmetic is defined exactly, so that the reference model and the RTL
agree bit for bit. All shifts written ``>>>`` are arithmetic (floor) shifts of
two's complement values.

Samples and exponents
---------------------

A NoC sample is a pair of 16-bit two's complement parts (real, imaginary). A
pencil carries one signed 8-bit exponent ``E`` in its header, and a sample
``x`` stands for the value ``x * 2**E``.

The work buffer holds 20-bit parts. A sample is loaded as ``w = x << 2``, so
that every in-range input leaves two bits of headroom below the 20-bit limit.

Every pencil in the engine has a 10-bit signed exponent accumulator ``acc``.
It is set to the load exponent at the load, increases by the block shift of
every pass and by the set exponent in the middle pass. On unload the output
exponent is ``sat8(acc - 4)``, where ``sat8`` clamps to -128 and 127. The
constant 4 accounts for the two bits of the load, the rounding of four bits on
unload and the factor 64 of the unnormalized inverse DFT.

Transform
---------

The forward transform of a pencil is the unnormalized 64-point DFT
``X[k] = sum(x[n] * W**(n*k))`` with ``W = exp(-2*pi*i/64)``. The operator
multiplies ``X[k]`` by the coefficient ``c[k]`` of the selected set, and by i
where the set is odd. The inverse is unnormalized as well, so the result of
the engine is 64 times the operator's output, which the exponent accounts for.

The forward transform is radix-4 decimation in frequency, in place, in three
stages F1, F2 and F3. Position ``n`` has the base-4 digits ``n2 n1 n0``
(``n = 16*n2 + 4*n1 + n0``). In every stage a pass processes 16 butterflies,
butterfly ``b`` (0 to 15) in cycle ``b`` of the pass:

===== ====================================== ============================
Stage Positions of butterfly ``b`` (j = 0-3) Twiddle of output ``k``
===== ====================================== ============================
F1    ``b + 16*j``                           ``W**(b*k)``
F2    ``16*(b>>2) + (b&3) + 4*j``            ``W**(4*(b&3)*k)``
F3    ``4*b + j``                            none
===== ====================================== ============================

The forward butterfly takes ``a[j]`` from position ``j`` and writes ``y[k]`` to
position ``k``:

* ``y0 = a0 + a1 + a2 + a3``
* ``y1 = a0 - i*a1 - a2 + i*a3``
* ``y2 = a0 - a1 + a2 - a3``
* ``y3 = a0 + i*a1 - a2 - i*a3``

In F1 and F2 the outputs ``y1`` to ``y3`` are then multiplied by the twiddles.
After F3 position ``n`` holds bin ``k = n2 + 4*n1 + 16*n0`` (digit reversed).

The inverse stages I3, I2 and I1 are the adjoints of F3, F2 and F1, in place
on the same positions and butterfly order. An inverse butterfly first
multiplies its inputs ``b1`` to ``b3`` (from positions ``k`` = 1 to 3) by the
conjugate twiddles of the forward stage, then forms

* ``z0 = b0 + b1 + b2 + b3``
* ``z1 = b0 + i*b1 - b2 - i*b3``
* ``z2 = b0 - b1 + b2 - b3``
* ``z3 = b0 - i*b1 - b2 + i*b3``

and writes ``z[j]`` to position ``j``. After the last inverse stage the pencil
is in natural order. The schedule names the inverse stages by pass: pass I2
runs stage I2 and pass I3 runs stage I1.

Middle pass
-----------

The last forward stage, the operator and the first inverse stage touch the same
four positions, so they form one middle pass M. Butterfly ``b`` of M takes
positions ``4*b + j``, which after F3 hold bins ``m + 16*j`` with
``m = (b>>2) + 4*(b&3)``. For each of the four bins the lane multiplies both
parts by the coefficient ``c`` (signed Q1.15):

* ``re' = (re * c + 2**14) >>> 15``, and the same for the imaginary part.

If the set is odd, the product is then multiplied by i as a swap and negate:
``(re', im')`` becomes ``(-im', re')``. The inverse butterfly follows.

Twiddle multiply
----------------

A twiddle ``w = wr + i*wi`` has signed Q1.15 parts. The product of ``a + i*b``
is rounded once per part:

* forward: ``re = (a*wr - b*wi + 2**14) >>> 15``, ``im = (a*wi + b*wr + 2**14) >>> 15``
* conjugate (inverse passes): ``re = (a*wr + b*wi + 2**14) >>> 15``, ``im = (b*wr - a*wi + 2**14) >>> 15``

Block scaling
-------------

The magnitude of a part ``v`` is measured as ``mag(v) = v`` for ``v >= 0`` and
``-v - 1`` otherwise (the bitwise complement of a negative value). Every value
written into the work buffer (load or pass output) is measured, and for each
resident pencil the engine records the largest magnitude ``M`` over both parts
of all 64 samples. The next pass of that pencil shifts every part it reads by

* ``s = 0`` if ``M < T``, 1 if ``M < 2*T``, 2 if ``M < 4*T``, and 3 otherwise,

where ``T`` is the threshold of that next pass: ``T_tw = 92672`` for F1, F2,
I2 and I3, and ``T_mid = 65520`` for M. The shift is applied to both parts
(``v >>> s``) before any other arithmetic of the pass, and ``s`` is added to
the pencil's exponent accumulator. The unload applies no block shift.

The thresholds follow from the worst growth of one pass per part. A twiddled
pass grows a part by at most ``4*sqrt(2) = 5.66`` (four terms, then a rotation
by a twiddle of magnitude at most 1), so ``5.66 * 92672 + 1 = 524233`` stays
below ``2**19 = 524288``. The middle pass grows a part by at most 8, not 6 as
first estimated: for coefficients ``(1, 1, 0, -1)`` on the four bins of one
butterfly the combined forward, operator and inverse operation has a row sum
of 8. ``8 * 65520 + 4 = 524164`` stays below the limit. A shift of 3 always
suffices: a twiddled pass leaves at most 524233, which a shift of 3 brings to
65529, and ``8 * 65530 + 4 = 524244`` is still in range. No in-range input can therefore overflow a 20-bit part, so the datapath has no
saturation. Twiddle tables whose entries exceed magnitude 1 are outside this
guarantee, and the result is then the 20-bit wrap of the exact value.

Unload rounding
---------------

The last pass leaves 20-bit parts. They leave the engine rounded to 16 bits:
``out = (v + 8) >>> 4``, clamped to 32767 (the only value that can exceed the
range is ``(v + 8) >>> 4 = 32768``).

Corner-turn rows and alignment
------------------------------

An x pencil that leaves the engine is a row of the plane, written into the
corner-turn as 16-bit samples with its own output exponent ``e_row``. The row
exponent store holds 64 entries for each of two planes. For each plane the
corner-turn also keeps the largest row exponent ``e_max``.

A y pencil is read from a complete plane. Every sample of row ``r`` is
aligned to ``e_max`` by ``x >>> min(e_max - e_row[r], 15)``, and the y pencil
is loaded with the exponent ``e_max``.

Coefficient sets
----------------

The coefficient table holds 16 sets of 64 signed Q1.15 coefficients. The
requirements' 12 sets (3 axes x 4 reference velocities) use sets 0 to 11 by
convention, and sets 12 to 15 are usable as well. Every set also has a signed
4-bit exponent (added to the pencil exponent in the middle pass) and an odd
flag, both held in registers (the interface specification, section Register
map). The header of every x pencil names its set for the x pass, and the
header of row 0 of every plane names the set for the plane's y pass.

Both passes always run. A plane that needs the operator along one axis only,
such as a z plane after the global transpose (z along its rows, x along its
columns), names a unity set for the other pass. A unity set has the
coefficient 0.5 (``0x4000``) in all 64 bins, exponent +1 and the odd flag
clear, so that its pass returns the pencil unchanged but for the rounding of
the forward and inverse transforms. By convention set 12 is loaded as the
unity set.

Engine schedule
===============

Work buffer
-----------

The work buffer is four 1R1W 32 x 46 register files (macros 0 to 3), each with
one read and one write port per cycle. It holds two resident pencils in the
slots A and B. Sample ``n`` lies in macro ``(n2 + n1 + n0) mod 4`` at address
``{slot, n2, n1}`` (slot A = 0). Bits [19:0] of a word hold the real part and
bits [39:20] the imaginary part. Bits [45:40] are written as zero and never
read.

This placement puts the four positions of every butterfly of every stage, and
every four consecutive samples, in four different macros.

Events and the loop latency
---------------------------

The sequencer issues at most one event per cycle. An event reads four samples,
one from each macro, and the engine writes four samples, one to each macro,
exactly ``LOOP = 12`` cycles later. For a pass event the write goes to the
positions that were read. Because every write follows its read by the same
latency and every cycle has at most one read, no macro ever sees two writes in
one cycle. This is checked by an assertion in the RTL. Every engine path
(twiddled pass, middle pass, swap) has exactly this latency.

Passes and slots
----------------

Each pass reads and writes all 64 samples in 16 cycles. A and B alternate
16-cycle slots, so a pencil's next pass starts 32 cycles after its previous
one started. The last write of a pass falls in cycle ``15 + 12 = 27`` and the
block-scale decision is complete one cycle later, before the next pass of the
same pencil reads in cycle 32.

A round is a swap of both slots followed by ten pass slots in the order A-F1,
B-F1, A-F2, B-F2, A-M, B-M, A-I2, B-I2, A-I3, B-I3 (160 cycles). Pass slots
never stall. A twiddled forward pass and a twiddled inverse pass are always at
least 32 cycles apart, so one set of three complex multipliers serves F1, F2,
I2 and I3 without conflict, and the middle pass uses the lane multipliers.

Swap
----

The swap moves the finished pair out and the next pair in. It consists of 16
beats for slot A and then 16 beats for slot B. Beat ``c`` of a slot is one
event that reads samples ``4c`` to ``4c+3`` of the finished pencil (the
unload) and writes samples ``4c`` to ``4c+3`` of the new pencil into the same
addresses 12 cycles later (the load). The unloaded samples leave the engine 3
cycles after the beat, rounded, and the load samples must reach the engine 11
cycles after the beat. A beat may unload only, load only, or both.

Beats are elastic: the sequencer issues a beat only when its sources and
destinations are ready (egress space and no bank conflict, since an x pair is
complete in the ingress before it is selected) and otherwise leaves the cycle
empty. Because every write is tied to its
beat's read, an empty cycle delays the rest of the swap and nothing else.

Pair selection
--------------

An x pair K is rows 2K (slot A) and 2K+1 (slot B) of a plane, loaded from
the NoC and unloaded into the corner-turn. A y pair K is columns 2K and 2K+1
of a complete plane, loaded from the corner-turn and unloaded to the NoC. The
corner-turn holds a read plane P (complete, being read by y pairs) and a
write plane P+1 (being written by x pairs). The next pair is ready when:

* x pair K of the write plane: rows 2K and 2K+1 are both complete in the
  ingress pair buffer, and y pair K of the read plane has been loaded (or
  there is no read plane);
* y pair K of the read plane: all 64 rows of the plane have been written to
  the corner-turn, and y pair K-1 has been loaded.

When the passes of a round end, the sequencer starts a swap that unloads the
resident pair and loads the next ready pair, preferring an x pair. If no pair
is ready, the swap only unloads, and a later swap only loads. A write plane
becomes the read plane once the old read plane is fully loaded and all its
own rows are written.

This gives the steady-state order y K, x K, y K+1, x K+1, so that x pair K
is written in the swap after y pair K was read, into words that both reads of
y pair K have freed. With no input, y rounds run alone and the last plane
drains without a flush command. A stream's first plane runs x rounds alone.
At a plane boundary the first y pair of the new plane needs rows 62 and 63,
which the last x pair writes, so that swap only unloads and the next only
loads (32 extra beats per plane).

Cycle budget
------------

A round of two pencils takes 32 swap beats and 160 pass cycles (192 cycles,
96 per pencil) plus the empty cycles of the swap. The target of 104 cycles per
pencil leaves, on average over a plane, 16 cycles a round for egress header
beats (one per column), bank-conflict cycles and the plane boundary (32 beats
per plane of 64 rounds). Ingress header beats cost no swap cycle, because an
x pair is loaded only once it is complete in the pair buffer. The reference model counts every one of them (section Corner-turn
schedule), and the testbench's sustained workload measures the total. The figure counts
engine pencils, so one egress column in steady state stands for two pencils
(its own y pencil and one x pencil of the next plane).

Corner-turn
===========

Mapping
-------

The eight single-port 256 x 64 banks hold 2048 words. A plane is stored
row-paired: logical word ``(r, k)`` (row 0-63, pair 0-31) holds samples
``(r, 2k)`` in bits [31:0] and ``(r, 2k+1)`` in bits [63:32]. The rows of
plane P+1 are written into the words that plane P's columns freed: row
``2K+e`` pair ``j`` of plane P+1 goes to plane P's logical word
``(32e + j, K)``. In address bits ``L = {r[5:0], k[4:0]}`` this is a left
rotation of the 11-bit word address by five places per plane, so the physical
address of a plane with rotation count ``rho`` (the plane count mod 11) is
``p = rotl11(L, (5*rho) mod 11)``.

Bank skew
---------

The bank of physical address ``p`` is ``bank[j] = XOR of p[i] over i in 0..10
with i mod 3 = j`` (j = 0, 1, 2), and the word inside the bank is ``p[10:3]``.
Because ``bank[2:0]`` contains ``p[2:0]``, the mapping is one to one.

A swap beat reads four rows ``4c`` to ``4c+3`` of one column pair. Their
logical bits ``r0`` and ``r1`` land on two neighbouring physical bit
positions in every rotation, and neighbouring positions always fall into
different classes mod 3, so the four reads always hit four different banks.

Swap traffic and conflicts
--------------------------

In a swap that loads a y pair and unloads an x pair, every beat makes four
reads and two writes. The reads are issued 7 cycles after the beat
(``R_OFF``) and the writes 4 cycles after it (``W_OFF``), so a beat's writes
meet the reads of the beat issued three cycles earlier. The sequencer issues a
beat with writes only if its two write banks differ from the read banks of the
beat issued three cycles before. Otherwise the cycle is left empty and counted
as a conflict cycle. A beat's own two writes always differ in bank (they differ
only in ``r0`` or ``k0``).

Corner-turn schedule
--------------------

The reference model enumerates this schedule for all eleven rotations and
every pair index, and reports the worst number of conflict cycles per y round.
That figure is recorded in the section Results.

Row exponent store
------------------

The store is 2 planes x 64 entries of 8 bits in flip-flops, indexed by the
plane's parity. Writing row 0 of a plane resets its ``e_max``. Because rows
are written in order and every y pencil is read as beats 0 to 15, each plane
is kept as four shift rings of 16 entries (ring ``i`` holds rows ``4j+i``),
each behind its own clock gate, so the store needs no address decoder or read
multiplexer (section Unit interfaces).

Clocks, resets and modes
========================

========== ========== ========== ==========================================
Clock      func       shift      Domain
========== ========== ========== ==========================================
clk_core   1.176 ns   10 ns      everything but the ring side of the ring
                                 node and the feedthrough
clk_fab    1.000 ns   10 ns      feedthrough only
clk_ring   10 ns      10 ns      ring side of the ring node
========== ========== ========== ==========================================

The three clocks are asynchronous. Each has its own active-low reset input,
released through a two-stage synchronizer ``ksp_sync``. Flip-flops use a
synchronous reset, because the kit's scan flip-flops have no reset pin. The
synchronized reset is ORed into every clock-gate enable, so gated registers
see reset edges too. ``noc_in_ready``, ``noc_out_valid`` and
``ring_out_valid`` are ANDed with their domain's reset input, so they fall as
soon as the reset input is asserted. ``noc_in_valid``, ``noc_out_ready`` and
``ring_in_valid`` are ANDed with it on their way into the units, so no
transfer is taken while the logic behind the port is in reset.

Minimum reset lengths
---------------------

============= ===================================================================
Reset         Minimum length and reason
============= ===================================================================
rst_core_n    4 clk_ring cycles (40 ns). The ring node must see a core reset
              through its own two-stage synchronizer to clear its shadows and
              cancel a transfer in flight. This also covers the core's own
              synchronizer plus two core cycles.
rst_ring_n    4 clk_ring cycles (40 ns), synchronizer depth plus two cycles.
              The core side sees it within three core cycles.
rst_fab_n     4 clk_fab cycles, synchronizer depth plus two cycles.
============= ===================================================================

The effect of each reset, alone and together, is given in the interface
specification, section Resets.

Crossings
---------

Every crossing is a two-stage synchronizer on a toggle handshake with held
data, or a reset level synchronized into the other domain. The data paths are
bounded by ``set_max_delay`` of one destination period.

Scan
----

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 and every clock runs at 100 MHz. ``scan_mode`` also drives
every clock gate's test enable and bypasses the reset synchronizers. Every
flip-flop is replaced by its scan twin after synthesis and stitched by
location into 16 chains that never mix clocks: chains 0 to 11 are ``clk_core``,
12 to 14 are the west, mid-span and east feedthrough stages, and 15 is
``clk_ring``. The scan outputs are gated low while ``scan_en`` is 0. Once the
clock tree is built, each chain is stitched again along its tree (each leaf's
flops in a row, the leaves in tree order with the latest first), and starts
and ends on a flop within 5% of its domain's mean clock arrival, since the
scan ports make those flops port registers. Chains, domains and lengths stay
as above.

Registers are grouped behind clock gates by unit and by enable: the engine
pipeline (closed while no event is in flight), the row exponent store, the
entries of the ingress pair buffer and the table staging. The feedthrough
stages are not gated.

Floorplan
=========

The die is 1.6:1, long side east to west. The core area was (synthesized cell
area + 9,139 um2 of macros) / 0.52 at the RTL freeze, and the section Results
gives the outline that this froze. Bands from south to north:

* Engine band: the twiddle table in the south-west corner (mirrored, pins
  facing east) and the coefficient table in the south-east corner (pins facing
  west), the twiddle multipliers and operator lanes beside them, the four
  work-buffer macros in two facing pairs at the centre with the butterflies
  between them, and ingress and egress along the south edge at the NoC pins.
* Crossbar strip between the engine and the banks.
* Bank band: the eight banks in one row of four facing pairs, pins into shared
  channels that hold the bank registers.
* Feedthrough lane: the north band, about 24 um high. The west and east stages
  are fenced against the west and east edges and the mid-span stage in a
  fence at the centre. Besides the feedthrough the lane holds only the ring
  node (east end) and the reset synchronizers. The feedthrough pins use M4 and
  M6 within the lane's height.

The NoC port registers stand in two exclusive strips along the south edge,
one under each stream's pins. A strip reaches from 4 um beyond its outer pin
to the 8 um gap that is left round ``clk_core`` and ``rst_core_n`` for their
buffers. It holds the registers behind every NoC input and in front of every
NoC output, the single-load gates that feed them, the cells between them and
their pins and the handshake gates in front of ``noc_in_ready`` and
``noc_out_valid``. Its height is the area of these cells, with the flops at
their scan size and one BUFx2 for each pin, at 50% density. After global
placement each register is moved under its pin with the strip cells on its
single-load nets, and every NoC pin gets a BUFx2 at the pin that serves the
pin alone.

The floorplan targets at the NoC pins are:

=========================================================== ========
Target                                                      Distance
=========================================================== ========
a NoC output's driver, whose net has the pin as only load    20 um
every load of a NoC input's net                              20 um
a NoC port register (the gate, for a handshake port)         30 um
=========================================================== ========

``noc_in_valid``, ``noc_in_ready``, ``noc_out_valid`` and ``noc_out_ready``
reach their registers through the handshake logic, so for them the register
distance is measured at the gate in front of an output and not measured for
an input. ``scripts/check_noc_boundary.tcl`` measures the targets on the
placed database in CI and on the final one in ``make final-checks``.

Signals route on M2 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 followpins, straps on M5 to M9 and macro connections on M5 over the macros'
M4 pins. It is fed at points on the M9 straps on a 40 um checkerboard
alternating VDD and VSS. The static IR drop limit is 3% per rail, with 1.5 mW
per bank or table macro and 0.5 mW per work-buffer macro at full load.

Timing budgets
==============

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and 10% on
the macros, whose views are typical only. The twiddle and coefficient reads
are issued a cycle ahead and registered beside the multipliers. The NoC ports
have 470 ps outside each way, so every NoC input and output has a register at
the port, in the strips below the pins, and the 470 ps are left to the top's
wires and registers. The feedthrough's 500 ps in and out leave about 470 ps for each pin
to stage wire, and the west-to-mid and mid-to-east runs are single fabric
cycles.

Unit interfaces
===============

The units are joined in ``ksp_slice`` by the signals below. Cycle ``t`` is the
cycle in which an event's signals leave the sequencer's registers. The
constants are in ``ksp_pkg``.

=============== ===== =======================================================
Constant        Value Meaning
=============== ===== =======================================================
``LOOP``        12    work-buffer write of an event after its read
``UNLOAD_LAT``  3     unloaded beat at the engine's output, ``t + 3``
``LOAD_LAT``    11    load beat at the engine's input, ``t + 11``
``CT_R_OFF``    7     corner-turn bank reads driven in cycle ``t + 7``
``CT_W_OFF``    4     corner-turn bank writes driven in cycle ``t + 4``
=============== ===== =======================================================

A beat of four samples is 128 bits in the NoC data-beat format (sample ``i``
in bits ``[32i+31:32i]``, real part low) wherever it is 16 bits per part.

Sequencer to engine (cycle ``t``)
---------------------------------

==================== ====== =====================================================
Signal               Width  Meaning
==================== ====== =====================================================
``event_valid``      1      an event in this cycle
``event_swap``       1      1 for a swap beat, 0 for a pass
``event_slot``       1      slot A (0) or B (1)
``event_pass``       3      0 F1, 1 F2, 2 M, 3 I2, 4 I3 (pass events)
``event_index``      4      butterfly or beat number ``c``
``event_unload``     1      swap beat reads out the resident pencil
``event_load``       1      swap beat writes a new pencil at ``t + 12``
``event_load_ct``    1      the load comes from the corner-turn, else the NoC
``event_load_exp``   8      load exponent (with beat 0 of a load)
``event_load_set``   4      coefficient set (with beat 0 of a load)
==================== ====== =====================================================

Engine outputs and inputs
-------------------------

==================== ====== ===== ===============================================
Signal               Width  Dir   Meaning
==================== ====== ===== ===============================================
``unload_valid``     1      out   a rounded beat, cycle ``t + 3``
``unload_first``     1      out   beat 0 of the pencil
``unload_data``      128    out   samples ``4c`` to ``4c+3``
``unload_exp``       8      out   output exponent, valid with every unload beat
``load_noc_data``    128    in    from the ingress in cycle ``t + 11``
``load_ct_data``     128    in    from the corner-turn in cycle ``t + 11``
``set_config``       80     in    5 bits a set, set ``i`` in ``[5i+4:5i]``
``table_write``      1      in    write pulse from the ring node (only when drained)
``table_select``     1      in    0 twiddle, 1 coefficient
``table_address``    6      in    table word
``table_data``       256    in    table word data
``engine_busy``      1      out   an event is in flight in the engine
==================== ====== ===== ===============================================

Sequencer and ingress
---------------------

==================== ====== ===== ===============================================
Signal               Width  Dir   Meaning
==================== ====== ===== ===============================================
``pair_ready``       1      in    both rows of the next x pair are complete
``header_exp``       8      in    exponent of the next row to be loaded
``header_xset``      4      in    its x-pass set
``header_yset``      4      in    its y-pass set
``header_tag``       8      in    its plane tag
``header_take``      1      out   consume the header (load beat 0 of an x pencil)
``beat_reserve``     1      out   reserve one beat, delivered at ``t + 11``
``holding``          1      in    hold is in force at a plane boundary and the
                                  last row is complete in the pair buffer
==================== ====== ===== ===============================================

The pair buffer holds 32 data beats and two header slots, one for each row of
a pair. Its entries are plain flip-flops, each written through its own clock
gate, so the buffer has no hold multiplexer. A row is complete when its 16th
data beat, or the last zero of a repaired row, is written. The sequencer
selects an x pair only on ``pair_ready`` and then loads all 32 beats without
waiting, because they are already buffered. A header that cuts a row short
waits in the port register while the rest of the row is filled with zeros.

Sequencer and egress
--------------------

==================== ====== ===== ===============================================
Signal               Width  Dir   Meaning
==================== ====== ===== ===============================================
``egress_space``     1      in    room for one more beat and its header
``egress_reserve``   1      out   an unload beat to the NoC was issued
``egress_first``     1      out   with the reserve of beat 0: header fields follow
``egress_column``    6      out   column index
``egress_tag``       8      out   plane tag
``egress_xset``      4      out   x set of the plane
``egress_yset``      4      out   y set of the plane
==================== ====== ===== ===============================================

The egress takes ``unload_valid``, ``unload_first``, ``unload_data`` and
``unload_exp`` from the engine when the unload goes to the NoC. It must accept
every beat it reserved.

Sequencer and corner-turn
-------------------------

===================== ====== ===== ===============================================
Signal                Width  Dir   Meaning
===================== ====== ===== ===============================================
``ct_read``           1      out   a y load beat, reads at ``t + 7``
``ct_read_half``      1      out   column ``2K`` (0) or ``2K+1`` (1)
``ct_read_pair``      5      out   column pair ``K``
``ct_read_beat``      4      out   rows ``4c`` to ``4c+3``
``ct_read_rotation``  4      out   rotation count of the read plane
``ct_read_parity``    1      out   exponent store plane of the read plane
``ct_write``          1      out   an x unload beat, writes at ``t + 4``
``ct_write_row``      6      out   row ``2K+e``
``ct_write_beat``     4      out   words ``2c`` and ``2c+1``
``ct_write_rotation`` 4      out   rotation count of the write plane
``ct_write_parity``   1      out   exponent store plane of the write plane
``ct_exp_max``        16     in    ``e_max`` of parity 0 in [7:0], parity 1 in [15:8]
===================== ====== ===== ===============================================

The corner-turn takes the unload beat and exponent from the engine in cycle
``t + 3``. It delivers ``load_ct_data`` aligned to ``e_max`` in ``t + 11``.

Register block
--------------

The core side of ``ksp_ring_node`` holds the core registers and counters. It
takes ``packet_accepted`` and ``packet_error`` pulses from the ingress,
``packet_sent`` from the egress, ``conflict_stall`` and ``drained`` from the
sequencer and ``holding`` from the ingress. It drives ``hold``, ``set_config``
and the table write port.

Stream flags and corner-turn order
----------------------------------

``pair_ready`` and ``egress_space`` already count a ``header_take`` or
``egress_reserve`` asserted in the same cycle. Each flag therefore tells the
sequencer whether an event in the next cycle is covered.

The corner-turn depends on the order of its commands. The rows of a plane are
written in order 0 to 63, and every y pencil is read as beats 0 to 15 in
order, one pencil after the other. The row exponent store uses this to keep
each plane as four rings of 16 entries (ring ``i`` holds rows ``4j+i``). A
row write shifts its ring and a read beat turns the four rings of the read
plane, so the store has no address decoder or read multiplexer. Each ring has
its own clock gate, which gives eight gates for the store.

Engine pipeline
===============

Every event passes the same stages, so the write-back of every event type
falls in cycle ``t + 12``. Samples are held in position order from ``t + 1``
to ``t + 11`` and in macro order only at the work buffer. A twiddle multiply
or lane multiply takes two stages, the first reducing the Booth rows to a
carry-save pair and the second adding it with the rounding constant. The block
shift of a pass is decided in cycle ``t`` of its butterfly 0 from the largest
magnitude of the slot, which is complete two cycles after the last write
(cycle ``t + 14`` of the write).

======== ==================== ==================== ==================== ====================
Cycle    F1, F2               M                    I2, I3               Swap beat
======== ==================== ==================== ==================== ====================
t        read                 read                 read                 read if unload
t+1      reorder, shift       reorder, shift       reorder, shift       reorder
t+2      butterfly 1 of 2     butterfly 1 of 2     table read           round
t+3      butterfly 2 of 2     butterfly 2 of 2     table field          unload beat out
t+4      product rows         lane product rows    product rows
t+5      product sum, round   lane round, odd      product sum, round
t+6                           inverse 1 of 2       inverse 1 of 2
t+7                           inverse 2 of 2       inverse 2 of 2
t+8
t+9
t+10
t+11     reorder to macros    reorder to macros    reorder to macros    load beat in, widen
t+12     write                write                write                write if load
======== ==================== ==================== ==================== ====================

The twiddle or coefficient read is issued in ``t + 2`` for F1, F2 and M as
well, and its field is registered beside the multipliers in ``t + 3``.


Results
=======

Outline
-------

The outline was derived from the synthesis of the RTL at its freeze (section
RTL freeze): 84,750 cells with 11,307 um2 of cell area, so the core area is
``(11,307 + 9,139) / 0.52 = 39,319 um2``. At 1.6:1 and with 1.08 um between
the die edge and the core this gives the figures below. Since the freeze the
floorplan stage takes the die size as set, so that a later synthesis cannot
move the outline.

============================ ==========================================
Figure                       Value
============================ ==========================================
die                          253.584 x 158.490 um (40,190.528 um2)
core                         251.424 x 156.330 um
starting utilization         52.02% (cells and macros over the core)
engine band                  1.1 to 80.2 um
crossbar strip               80.2 to 85.2 um
bank band                    85.2 to 127.2 um
feedthrough lane             133.4 to 157.4 um
============================ ==========================================

The engine band is taller than the architecture's 62 um because the cell area
is 62% above its estimate, most of it in the engine's product trees and the
ingress pair buffer (4,096 flip-flops).

In the lane the west and east stages are fenced at 0.30 density against their
edges, because each meets all 544 pins of its edge, and the mid-span stage at
0.45 at the centre. The ring node is fenced 4 um east of the mid-span stage,
with the ring pins above it. With the ring node beside the east stage instead,
the two fences shared the east end of the lane and global routing overflowed
there (run 006).

RTL freeze
----------

The RTL is frozen at the commit that the README names, with the outline
above: die 253.584 x 158.490 um (die area 40,190.528 um2), core 251.424 x
156.330 um, 52.02% starting utilization. After the freeze an RTL change needs
a reason from a report, a review or a failing test, and it is recorded in
runs/.

One change has been made since. The ``rtl`` check of the first sign-off run
could not pair 112 registers of the row exponent store, because synthesis
mapped each ring's ``logic [7:0] entry [16]`` through a memory and named the
bits by 64-bit halves. The rings are now packed arrays, which synthesis names
bit by bit as it does the other registers. The logic is the same, and the
bench passes unchanged. The frozen outline stands, and the floorplan stage
now takes it as set (its cell area grew by 102 um2, to 52.3% at the
floorplan).

Size
----

The block contains 85,474 standard cells after synthesis and 90,127 at
sign-off in run 044, release 1.1 (89,966 in run 023, release 1.0; 95,359 in
run 011, before the scan chains were restitched on the clock tree, which cut
the hold cells from 8,207 to 1,949 in run 022). Run 044 places 7 delay cells
on the routed block.
These measured figures replace the first estimate of about 50,000 placed
instances. The 14 macros are not counted.

Synthesis keeps the seven units as modules of their own until the netlist is
flattened, and every cell keeps its unit's name prefix, so the synthesis column
is the kept hierarchy's count. At sign-off a unit is counted by the synthesis
cells it still contains. The placement and repair stages removed 6,848
synthesis cells, and resized or swapped cells keep their names. The cells
that the back end adds are counted by the names that its tools give them:

* clock tree buffers (``clkbuf_``, ``delaybuf_``),
* hold delay cells (``hold``, and ``eco_hold_`` on the routed block),
* port buffers (``port_buffer_``, BUFx2 at the pins),
* repair buffers (``place``, ``wire``, ``load_slew`` and ``rebuffer``),
* gate clones of the route stage's setup repair (``clone``),
* the scan output gates (``u_scan_out_``, one for each of the 16 chains).

The table is generated by ``scripts/cell_breakdown.py`` from the synthesis and
final netlists of run 044.

.. generated by scripts/cell_breakdown.py from run 044

================================= ========== ==========
Cells                              Synthesis   Sign-off
================================= ========== ==========
``ksp_fft_engine``                    46,821     42,516
``ksp_corner_turn``                    9,635      9,102
``ksp_ingress``                       14,502     13,542
``ksp_egress``                         6,216      5,644
``ksp_sequencer``                      1,404      1,302
``ksp_ring_node``                      3,550      3,201
``ksp_feedthrough``                    3,307      3,297
top level and reset synchronizers         39         22
clock tree buffers                         0      1,668
hold delay cells                           0      2,269
port buffers                               0        873
repair buffers                             0      6,674
gate clones                                0          1
scan output gates                          0         16
total                                 85,474     90,127
================================= ========== ==========

Scan insertion adds no flip-flop. Each of the 14,331 flip-flops is replaced by
its scan twin and stays in its unit's count. The layout also contains 4,656
tap and row-end cells and 550,560 fillers, which are not counted.

The operator lanes are flattened into the engine, so a lane is measured as the
logic cone behind its registers, without the cells that also drive the rest of
the engine (189 to 429 a lane). One lane has 3,589 cells at synthesis (164
registers and 3,425 cells of logic), and each of the four has between 3,576
and 3,699. Two lanes (``LANES`` = 2) remain not implemented. They would save
about 7,100 cells and leave the block near 82,000 cells at sign-off, still far
above the estimate, while the throughput target would fall from 104 to 120
cycles per pencil.

Power grid
----------

The followpins on M1 and M2 are 0.018 um wide. The straps are:

====== ========= ========= ======== ==============================================
Layer  Width um  Space um  Pitch um Purpose
====== ========= ========= ======== ==============================================
M5     0.12      0.072     7.2      cell rows, from the followpins
M6     0.288     0.096     10.8
M7     0.544     0.16      10.8
M8     2.0       1.0       6.0      the widest that the LEF allows on M8
M9     4.0       1.0       10.0     pairs centred on the 40 um bump columns
====== ========= ========= ======== ==============================================

The SRAMs join on their own M5 straps at a 2.4 um pitch over their M4 pins.
The work-buffer register files also have M6 and M7 straps of their own at a
3.6 um pitch, tied to M8, because each draws about 5.2 mW in 6.1 x 16.8 um,
some 20 times the power density of the logic, and the core's M7 straps at
10.8 um leave some of them uncrossed.

At 103.5 mW and 0.7 V each rail carries about 148 mA through its 12 bumps.
The first sign-off run (run 008 in runs/) measured 8.54% on VDD and 7.57% on
VSS with M5 at 10.8 um, M8 at 10 um and M9 2.0 um wide. Most of the drop was
spreading in M8 and M9 around each 2 x 2 um feed point, plus a local drop
below M7 that grows with the square of the M5 pitch and the sideways run in
M6 at the register files. A static analysis of the placed block with the
sign-off resistances (run 010) read 9.00% and 8.02% for the old grid, about
0.45 points above sign-off, and 2.37% and 2.29% for the grid above, fed at
the same points.

Closure
-------

The stages keep to the following rules, each from a miss of the first
sign-off run (run 008).

* The inverters behind the feedthrough stages' QN outputs stand in the fence
  of the stage at their port's edge, so each drives a short wire to its pin.
* Every port that switches meets a buffer or an inverter. Ports whose net
  reaches other cells get a BUFx2 at the pin after placement, and new cells
  at an ``ft_`` or ``ring_`` port join the fence at that edge. A repair
  buffer between two lane fences joins the lane, so that the buffers of the
  mid-to-east run stand along it.
* A NoC pin's BUFx2 takes only the port from an output's net, so that the
  egress's own loads stay in front of it, and a buffer that synthesis left on
  a NoC net serves as the pin's buffer only within 10 um of the pin. In run
  023 the place stage took any buffer on a port net as the port's buffer,
  and 130 of the 131 NoC outputs were driven from more than 40 um away
  (runs/024).
* After the tree, the tree stage aligns the mean arrival of every clock
  gate's registers with the ungated registers' at SS. The tree builder
  balances the gates as macro sinks, without their subtrees, and the later
  moves of gates and leaf buffers shift each group again: on run 023's
  block the group means spread over 94 ps. Delay buffers above groups that
  are late anyway are taken out, and then BUFx4 pads of about 25 ps go in
  front of the topmost cell that serves one early group only (runs/024).
* Each clock-tree leaf buffer is moved to the median of its registers before
  legalization. The tree builder had left some up to 50 um away where the
  channels between the SRAMs are full, and their leaf wires then reached
  138 ps of clock slew at TT against 60 ps.
* From the leaves up, each tree buffer above them then moves to the point
  whose farthest distance to its loads and to its driver is least, outside
  the SRAMs (abutting SRAMs counted as one), where that gains more than
  10 um. The tree builder places them for where the leaf buffers stood
  before those moves: in run 025 a BUFx12 stood 114 um from one of its ten
  leaf buffers, whose inputs read up to 132 ps at TT (runs/026).
* A leaf whose registers read over 53.8 ps at SS on the stage's estimate is
  split: its registers beyond 20 um from the buffer get a buffer of the
  same master, fed from the same net. The tree builder clusters registers up
  to 40 um apart regardless of the SRAMs between them, and in run 025 seven
  registers 38 um from their BUFx8, across two SRAMs, read 75.0 ps at TT at
  sign-off, which failed it (runs/026).
* After the tree stage, ``scripts/check_clock_slew.tcl`` reads every clock
  pin at TT on the stage's estimate against 60 ps over 1.25 (routing raised
  run 025's worst clock pin by 1.20 over that estimate), and a tree that
  misses is not kept.
* Hold is repaired at global route with 10 ps of margin. A margin of 25 ps,
  meant to cover the 11 ps by which extraction fell below the global-route
  estimate in run 007, found 10,698 endpoints below it once the leaf buffers
  stood beside their registers, and its repair had not ended after 12 minutes
  (run 010).
* The route stage repairs the block on its first global route and routes
  the whole design again, then repairs slew, setup by sizing alone and hold
  on that second route, and routes a third time. In run 035 no repair
  followed the second route, which had taken a corner-turn net about 110 um
  round bank 4 (runs/035). The global router keeps 9% of M4 and M6 for the
  detailed router, where 15% gave -84.7 ps on the third route and 9% gave
  -14.1 ps (runs/037).
* Before the global route, the lane's buffers and inverters that serve one
  mid-span stage register alone join that stage's fence beside their
  register. The stage's flops have only a QN output, so an inverter follows
  each of them, and the placer stood about 1,000 such cells in the 4 um of
  lane between the stage and the ring node, whose fence barred their way to
  their loads in the east stage. Run 040's detailed route stalled there at
  221 violations. With the cells joined, the three global routes of run 043
  read -27.7, +2.6 and +4.5 ps with no overflow and the detailed route ended
  clean after 7 iterations (runs/042). Run 044 read -26.0, -7.3 and
  +1.2 ps and ended clean after 5 iterations. Keeping more of M4 and M6
  over that column instead overflowed the first global route by 522
  (run 042).
* The repair on the routed block swaps cells between the RVT and LVT twins of
  one footprint, which changes no wire: LVT on failing setup paths at the
  extracted parasitics, RVT on failing hold paths where setup has 100 ps of
  room. The swaps are applied to a second copy of the routed block read
  for the purpose, because ``extract_parasitics`` drops the router's patch
  shapes from the session's own database (run 011).
* Placement and the clock-tree stage repair slew to 65% of the limit
  (208 ps at SS), and global route to 80%. On run 018's block the extracted
  slew stood up to 1.55 times the placement estimate at the 99th percentile,
  most on the lane's coupled nets (run 020). Two west-stage nets of run 021
  stood 1.8 times over it, since their routes turned about 30 um round the
  crowded west edge. Placement therefore gives every x1 feedthrough stage
  register whose net spans more than 40 um the x2 flop of its flavour (150
  registers in run 022), and the worst data slew at sign-off fell to 301 ps
  in run 022, on a pin outside the lane.
* The route stage puts a routing keep-out of 0.1 um on M2 and M3 round each
  macro, inside its placement halo, before the global route. In run 021 the
  detailed route left the M2 jog of a wire on the M3 track next to a bank's
  edge 15 nm from the bank, where 18 nm are needed; run 022's route with the
  keep-outs ended clean at its 5th iteration. The keep-outs are not added at
  the floorplan, because as obstructions they also steer the
  routability-driven placement, which then left a fabric reset path 246 ps
  short after placement in a trial on run 021's netlist.
* Each port budget is referred to the register nearest its clock's mean
  arrival, and that register is chosen as the constraints are read. Every
  stage after the tree therefore reads them on a block with parasitics: the
  route stage on the placement's estimate with the clock wires on M5, the
  routed-block repair and the final report after the extraction, as sign-off
  does. Read on a block without parasitics, the choice for the NoC inputs
  arrived 40 ps late at FF, and a NoC input that the flow read at +38.7 ps of
  hold missed by 1.2 ps at sign-off (run 020).
* On the routed block, the paths under 25 ps of setup slack at SS take LVT
  twins and the paths under 10 ps of hold at FF RVT twins, where setup has
  room. The stage then gives the RVT drivers of nets within 5% of the slew
  limit their LVT twins, and places delay cells wherever hold is still under
  10 ps, 8 ps for the top and 2 ps for routing them: a top that times the
  block flat reads hold inside a block 4 to 6 ps worse than the block alone
  (the sign-off command's closing notes, section asap7 at 20,000 cells and
  more), and routing the cells moves slack by up to 2 ps. Each pin takes as
  many cells in series as its worst endpoint lacks, at 11.6 ps a cell (the
  least FF delay in the kit's table), and each cell after the first needs
  50 ps more of setup room. With one cell a pin, run 025's worst hold path
  went from -7.2 ps to +5.7 ps at sign-off (runs/026). A cell that a router
  violation names moves along its row; if the violation stays, the pin gets
  its own net back; and if violations stay after that, or after the last of
  six attempts, the swapped block goes on without delay cells. On run 027's
  block the router left the same five violations beside one flop's scan
  input through four attempts, and the block went on without its three
  cells, at +3.9 ps of hold (runs/027). The cell goes in front of a buffer or inverter that drives the
  endpoint, where that driver's input net feeds it alone, once for all the
  driver's sinks; the driver's own net then keeps its wires. With one cell
  at each endpoint instead, the 32-sink nets of the ingress pair buffer were
  routed anew, and two of their other sinks then missed hold by up to
  0.72 ps (run 023).
* A driver that is already LVT and still drives a net within 5% of the slew
  limit takes the least larger drive of its function and flavour in the
  libraries (BUFx5 to BUFx6f, OR3x1 to OR3x2) in the same patch as the
  delay cells. Taking the size plus one, the stage found no BUFx6 in run 030
  and left two BUFx5 nets at up to 327.8 ps (runs/030). When that patch is not kept, the resized drivers are routed
  into the swapped block alone. Four resized drivers left the router at 44
  shorts on run 018's block, so resizing had been off, and in run 027 one
  LVT OR3x1 on a 79 um net then read 335.3 ps at SS, which failed sign-off.
