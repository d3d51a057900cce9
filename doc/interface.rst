==================================
KSP slice interface specification
==================================

This document gives everything that is seen at the ports and registers of
``ksp_slice``. The architecture, arithmetic and schedule behind it are in the
KSP slice specification.

Ports
=====

=================== ===== ====== ========= ==========================================
Port                Dir   Width  Clock     Function
=================== ===== ====== ========= ==========================================
clk_core            in    1                core clock, 1.176 ns
rst_core_n          in    1      async     core reset, active low
clk_fab             in    1                fabric clock, 1.0 ns
rst_fab_n           in    1      async     fabric reset, active low
clk_ring            in    1                ring clock, 10 ns
rst_ring_n          in    1      async     ring reset, active low
noc_in_valid        in    1      clk_core  ingress beat valid
noc_in_ready        out   1      clk_core  ingress beat accepted when both are 1
noc_in_data         in    128    clk_core  ingress beat
noc_in_first        in    1      clk_core  first beat of a packet (the header)
noc_in_last         in    1      clk_core  last beat of a packet
noc_out_valid       out   1      clk_core  egress beat valid
noc_out_ready       in    1      clk_core  egress beat taken when both are 1
noc_out_data        out   128    clk_core  egress beat
noc_out_first       out   1      clk_core  first beat of a packet (the header)
noc_out_last        out   1      clk_core  last beat of a packet
ft_in_data          in    512    clk_fab   feedthrough data from the west
ft_in_ctrl          in    32     clk_fab   feedthrough control from the west
ft_out_data         out   512    clk_fab   feedthrough data to the east
ft_out_ctrl         out   32     clk_fab   feedthrough control to the east
ring_in_valid       in    1      clk_ring  ring word valid
ring_in_data        in    32     clk_ring  ring word
ring_in_first       in    1      clk_ring  the word is a command
ring_out_valid      out   1      clk_ring  ring word valid
ring_out_data       out   32     clk_ring  ring word
ring_out_first      out   1      clk_ring  the word is a command
scan_en             in    1      static    scan shift enable
scan_mode           in    1      static    test mode
scan_in             in    16     per chain scan chain inputs
scan_out            out   16     per chain scan chain outputs
=================== ===== ====== ========= ==========================================

In functional use ``scan_en`` and ``scan_mode`` are 0 and ``scan_out`` is 0.

NoC streams
===========

Both streams are valid/ready: a beat moves in a cycle where valid and ready
are both 1. Once ``noc_out_valid`` is 1, it stays 1 with the beat unchanged
until the beat moves, except in a core reset. An ingress source may change
or withdraw a beat that has not moved. A packet is one pencil: a header beat with ``first`` and 16 data
beats, with ``last`` on the 17th beat. ``first`` lets a receiver find the
start of a packet again after it has lost part of one, for example through
a reset on either side.

Header beat
-----------

========== ====== ========================================================
Bits       Field  Meaning
========== ====== ========================================================
[7:0]      exp    signed pencil exponent
[13:8]     index  pencil index (row on ingress, column on egress)
[15:14]    zero
[23:16]    tag    plane tag
[27:24]    xset   coefficient set of the x pass
[31:28]    yset   coefficient set of the y pass
[127:32]   zero
========== ====== ========================================================

Data beat ``b`` (0 to 15) carries samples ``4b`` to ``4b+3``. Sample ``i``
of the beat has its real part in bits ``[32i+15:32i]`` and its imaginary
part in bits ``[32i+31:32i+16]``, both signed 16-bit.

Ingress
-------

The ingress stream carries the rows of consecutive planes, 64 rows a plane,
in order. The slice numbers rows by arrival and reads the index field only
after a core reset: from the end of the reset, every beat is dropped until a
header with ``first`` and index 0, which starts plane 0 of the new stream.
Those beats are not counted and set no error. A row's own ``xset`` selects its x-pass set and
its ``exp`` is its exponent. The ``tag`` and ``yset`` of row 0 of each plane
apply to the whole plane, and those fields of rows 1 to 63 are not read. A repaired
row 0 still supplies the plane's tag and yset, because its header is
complete.

A packet of the wrong length is repaired, counted and flagged:

* ``last`` on a beat before the 17th ends the pencil there, and the missing
  samples are zero. A header with ``last`` gives a pencil of zeros.
* A beat with ``first`` at or before the 17th beat ends the pencil there in the same
  way, and that beat is the header of the next packet.
* If the 17th beat does not carry ``last``, the pencil ends there. Every beat
  up to and including the next beat with ``last`` is accepted and dropped,
  unless a beat with ``first`` comes earlier, which is the next header.
* A beat without ``first`` where a header is due is accepted and dropped, and
  so is every beat after it up to the next beat with ``first``. These beats
  are not counted.

Each case sets the sticky bit ``packet_error`` (register STATUS). The repaired
pencil is processed as any other.

The ingress buffers 32 data beats with their two headers, a row pair, and the
engine takes an x pair only when both of its rows are complete there. A source
can therefore pause anywhere, also in the middle of a packet or between the
two rows of a pair, and the engine goes on with the y pencils of the previous
plane.

``noc_in_ready`` is 0 while ``rst_core_n`` is 0 and while the core's
synchronized reset is active. It also falls when the pair buffer is full and
when hold is in force at a plane boundary.

Egress
------

The egress stream carries the columns of each plane in order (column 0 to
63), each as a packet with a header. The header has the output exponent, the
column index, and the ``tag``, ``xset`` and ``yset`` of the plane (from the
plane's row 0). Bits [15:14] and [127:32] are zero. The header beat carries
``first`` and the 17th beat ``last``. Every beat's data follows the format
above. A core reset in the middle of a packet cuts it short without ``last``,
and the next packet's ``first`` marks the cut for the receiver. ``noc_out_valid`` is 0 while ``rst_core_n`` is 0 and while
the core's synchronized reset is active. Back-pressure on ``noc_out_ready``
holds the stream, and in time the engine, with no loss.

Operator
--------

For each x pencil the slice computes ``y = 2**set_exp * IDFT(c_odd * DFT(x))``
with 64 coefficients of the set, where ``c_odd`` is the coefficient times i
for an odd set, DFT is unnormalized and IDFT includes the factor 1/64. The
exact integer computation, with its rounding, block scaling and exponents, is
the KSP slice specification, section Number format and arithmetic, and the
reference model in model/ implements it.

Register ring
=============

The ring is store-and-forward, one register stage per slice, 32-bit words
with a ``first`` flag. ``ring_out`` is ``ring_in`` one ``clk_ring`` cycle
later, except where this slice changes or drops a word. A packet is a command
word (``first`` = 1) followed by one data word (``first`` = 0), with any
number of idle cycles between them and between packets. A slice keeps the
framing as follows:

* after its ring reset, a slice drops every word until the first command;
* a data word that does not follow a command is dropped;
* a command that is followed by another command has lost its data word. It
  is forwarded but not executed.

A slice that loses words (in its own ring reset) therefore never passes a data
word without its command, and the slices downstream never execute a command
with the wrong data. A command word addresses the slice by hop count:

========== ============================================================
Bits       Field
========== ============================================================
[31:24]    hop count: 0 addresses this slice
[23]       1 for a write, 0 for a read
[22:8]     ignored
[7:0]      register address
========== ============================================================

Every slice forwards a command with the hop count decremented by 1 (0 becomes
255). The addressed slice writes the following data word into the register,
or, for a read, replaces the following data word with the register's value
as it passes. A read of an address not in the map returns 0, and a write to
one is ignored.

Register map
------------

======= =========== ====== =================================================================================
Address Name        Access Contents
======= =========== ====== =================================================================================
0x00    ID          r      0x4B535001
0x01    CONTROL     rw     [0] hold: stop taking packets at the next plane boundary
0x02    STATUS      r      [0] drained, [1] holding, [2] table_error, [3] packet_error
0x03    CLEAR       w      writing 1 to bit 2 or 3 clears that STATUS bit; reads 0
0x04    PENCILS_IN  r      headers accepted at ingress (pencils begun, repaired ones included), 32-bit count
0x05    PENCILS_OUT r      packets sent at egress, 32-bit count
0x06    STALLS      r      bank-conflict cycles, 32-bit count
0x07    RING_STATUS rw     [0] overrun (write 1 to clear), [1] core in reset (read only)
0x10-1F SET0-SET15  rw     [3:0] signed set exponent, [4] odd
0x20-27 STAGE0-7    w      table staging word: STAGEi is bits [32i+31:32i]; reads 0
0x28    TABLE       w      [5:0] table word address, [8] 0 twiddle, 1 coefficient; reads 0
======= =========== ====== =================================================================================

Bits that the table does not list read 0, and writes to them are ignored.

ID and RING_STATUS are ring-side registers. CONTROL and SET are held on the
ring side and copied to the core. STATUS, PENCILS_IN, PENCILS_OUT and STALLS
are core registers read through ring-side shadows. All counters wrap.

Ring-to-core writes
-------------------

A write to CONTROL, CLEAR, SET, STAGE or TABLE starts a ring-to-core transfer
(a toggle handshake through two synchronizers). It reaches the core a few
cycles later, in the order written. A second such write that arrives while a
transfer is still in flight is dropped and sets RING_STATUS overrun. A ring
controller must therefore send the data words of two such writes at least 4
``clk_ring`` cycles apart (edges n and n+4). A write while the core is in reset is dropped without an error, and
RING_STATUS bit 1 shows the reset. The ring-side copies of CONTROL and SET
change only when the transfer is started.

A TABLE write copies the 256-bit staging word into the named word of the
twiddle or coefficient table if STATUS drained is 1. Otherwise it is dropped
and sets ``table_error``.

Each pencil uses the SET register of its set as it stands when its middle
pass starts, so a SET write reaches each pencil whole and in processing order.

Core-to-ring reads
------------------

The core refreshes the shadows continuously through a toggle handshake, each
refresh a snapshot of all four core registers taken in one core cycle. A read
returns the last completed refresh, so a counter that changes is seen at some
value it held in the last few ring cycles, and the four registers of one
refresh are consistent with each other. While the core or the ring side is in
reset, and until the first refresh after it, reads return the reset values (zero).

Hold and drain
--------------

Setting CONTROL hold makes the ingress stop accepting at the next plane
boundary: after the last beat of row 63, or at once when no row of a plane
has been accepted since the last one ended. No row of a plane is therefore
processed before a table change and another row after it. A header that cuts
row 63 short is accepted. Under hold it waits in the ingress until hold is
released. If it was accepted before hold took effect, its plane has begun,
and the ingress stops at that plane's end. STATUS holding is 1
from the cycle in which the last row of the plane is complete in the pair
buffer (a few cycles after its last beat, or, for a row completed with
zeros, once the pair buffer has room for them) until hold is released. The sequencer goes on loading every pair that is ready
(the x pairs of the last plane, then its y pairs), and drained is 1 once holding is
1, no pair is ready, no pencil is resident in the engine and no event is in flight.
The corner-turn then holds no row that is still to be read. Drained is 0
while hold is 0, so a table is written only under hold and no packet can race
the write. Egress keeps sending while held. A source that stops in the middle
of a plane delays holding until the plane is complete.

Table formats
-------------

Twiddle table word ``8*s + (b>>1)`` holds butterfly ``b`` of stage F1
(``s`` = 0) or F2 (``s`` = 1) in bits ``[96h+95:96h]`` with ``h = b & 1``.
Within that field the twiddle of output ``k`` (1 to 3) is in bits
``[32(k-1)+31:32(k-1)]``, real part in the low half, imaginary in the high
half, signed Q1.15. Words 16 to 63 and bits [255:192] are not read.

Coefficient table word ``4*set + (b & 3)`` holds the coefficients of middle
butterfly ``b`` in the 64-bit quarter ``q = b >> 2`` (bits ``[64q+63:64q]``):
the coefficient of bin ``m + 16j`` in bits ``[64q+16j+15:64q+16j]``, where
``m = (b>>2) + 4*(b&3)``. Equivalently, quarter word ``16*set + m`` holds bins
``m``, ``m+16``, ``m+32`` and ``m+48``.

Feedthrough
===========

``ft_out_data`` and ``ft_out_ctrl`` are ``ft_in_data`` and ``ft_in_ctrl``
three ``clk_fab`` cycles later: they pass the west, mid-span and east stages,
so a value at the west pins before edge ``n`` is at the east pins after edge
``n+2``. The feedthrough shares nothing with the rest of the slice. The data
bits are not reset. While the fabric reset is active the control bits of all
three stages are cleared, so ``ft_out_ctrl`` is 0 from the third ``clk_fab``
edge after ``rst_fab_n`` falls until the values behind the reset arrive.

Resets
======

Each reset input is released through its own synchronizer. The minimum
lengths are 40 ns for ``rst_core_n`` and ``rst_ring_n`` and 4 ``clk_fab``
cycles for ``rst_fab_n`` (the KSP slice specification, section Minimum reset
lengths).

================ =================================================================
Reset            Effect
================ =================================================================
rst_core_n       ``noc_in_ready`` and ``noc_out_valid`` fall at once. Pencils in the
                 engine, corner-turn planes, ingress and egress buffers, counters,
                 STATUS, the core copies of CONTROL and SET, and table staging are
                 cleared or discarded. Table contents are kept. The ring side
                 returns zero for STATUS and the counters, drops writes to core
                 registers, and cancels a transfer in flight. The ring keeps
                 passing words. After release the ingress drops beats until a
                 row 0 header, and the egress starts with a header.
rst_ring_n       ``ring_out_valid`` falls at once and words on the ring are lost.
                 After release the node drops words until the first command.
                 ID stays, CONTROL, SET and RING_STATUS return to zero on the
                 ring side, and a transfer in flight is cancelled. The core keeps
                 its copies of CONTROL and SET and keeps running.
rst_fab_n        The feedthrough control bits are cleared as above. Nothing else.
all together     All of the above. After release the slice is idle, the ring side
                 and the core hold CONTROL and SET at zero.
================ =================================================================

The first cycle after a reset ends may carry a transfer: ``noc_in_ready``
rises in the first cycle after the core's synchronized reset falls. A beat
can first move at the third ``clk_core`` edge after ``rst_core_n`` rises. The
ring node decodes and forwards words from the third ``clk_ring`` edge after
``rst_ring_n`` rises.
