Grosbeak-VALU interface
=======================

Grosbeak-VALU takes decoded vector operations from the dispatch stage on a
64-bit valid/ready stream and runs them on four lanes in lockstep. Results go
to a register file of 256 vector registers of 1024 bits (four threads of 64),
reductions leave on their own stream, and loads and stores move 512-bit lines
to and from the L2 on the memory clock. This document gives everything that is
visible at the ports of ``valu_top`` and at the ports of the lane partition
``valu_lane``, with the outcome wherever two requests meet on one resource. It
is the reference for the testbench and the reference model.

All numbers in this document are for ``LANE_ARRAYS`` = 2, the value in the
package ``valu_pkg``. Section `Sizing`_ restates the rates for 1.

Ports of valu_top
-----------------

A transfer happens on a rising edge of its clock when valid and ready are both
high. Every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 740 ps (1.35 GHz)
   * - ``mem_clk``
     - 1
     - in
     -
     - memory clock, 1000 ps, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core domain reset, active low
   * - ``mem_rst_n``
     - 1
     - in
     - async
     - memory domain reset, active low
   * - ``op_valid``, ``op_data``
     - 1, 64
     - in
     - core
     - operation stream
   * - ``op_ready``
     - 1
     - out
     - core
     - the unit accepts an operation word
   * - ``cmp_valid``, ``cmp_thread``, ``cmp_tag``, ``cmp_status``
     - 1, 2, 8, 4
     - out
     - core
     - one completion per operation, never stalled
   * - ``red_valid``, ``red_data``, ``red_thread``, ``red_tag``
     - 1, 64, 2, 8
     - out
     - core
     - reduction results
   * - ``red_ready``
     - 1
     - in
     - core
     - the dispatch stage accepts a reduction result
   * - ``ld_valid``, ``ld_data``
     - 1, 512
     - in
     - mem
     - load lines from the L2
   * - ``ld_ready``
     - 1
     - out
     - mem
     - the load buffer accepts a line
   * - ``st_valid``, ``st_data``
     - 1, 512
     - out
     - mem
     - store lines to the L2
   * - ``st_ready``
     - 1
     - in
     - mem
     - the L2 accepts a store line
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     -
     - shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 18, 18
     - in, out
     -
     - chains 0 to 15 on ``core_clk``, 16 and 17 on ``mem_clk``

Operation word
--------------

Bit 63 of ``op_data`` is the class flag. With the flag clear the word is an
operation:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - class
     - 0
   * - 62:61
     - thread
     - 0 to 3
   * - 60:56
     - opcode
     - see below
   * - 55:50
     - vd
     - destination register
   * - 49:44
     - va
     - first source register
   * - 43:38
     - vb
     - second source register
   * - 37:30
     - tag
     - returned on ``cmp_tag`` and ``red_tag``
   * - 29:0
     - reserved
     - ignored

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - registers
     - result, for each element
   * - 0x01
     - ``ADD``
     - vd, va, vb
     - va + vb, wrapped or saturated
   * - 0x02
     - ``SUB``
     - vd, va, vb
     - va - vb, wrapped or saturated
   * - 0x03
     - ``MULL``
     - vd, va, vb
     - product of the low halves of each double-width element
   * - 0x04
     - ``MULH``
     - vd, va, vb
     - product of the high halves of each double-width element
   * - 0x05
     - ``MACL``
     - vd, va, vb
     - sat16(vd + va.lo8 * vb.lo8) on each 16-bit element
   * - 0x06
     - ``MACH``
     - vd, va, vb
     - sat16(vd + va.hi8 * vb.hi8) on each 16-bit element
   * - 0x08
     - ``FADD``
     - vd, va, vb
     - FP32 va + vb
   * - 0x09
     - ``FSUB``
     - vd, va, vb
     - FP32 va - vb
   * - 0x0A
     - ``FMUL``
     - vd, va, vb
     - FP32 va * vb
   * - 0x0C
     - ``RED``
     - va
     - one 64-bit scalar on ``red_*``
   * - 0x10
     - ``LOAD``
     - vd
     - the next two load lines
   * - 0x11
     - ``STORE``
     - va
     - two store lines

A register field that the table does not list for an operation is ignored.
Every other opcode, and ``MULL`` or ``MULH`` with an element width of 64, is
illegal. So is a grouped operation whose source range overlaps its destination
range at another index: with d = (va - vd) mod 64, the operation is illegal
when d is not 0 and d < G or d > 64 - G, and the same for vb (``ADD v0, v0,
v4`` with G = 2 is legal, ``ADD v1, v0, v4`` with G = 2 is not). An illegal
operation changes nothing and completes with status 2.

Configuration packet
--------------------

With the class flag set the word is a configuration packet. A packet changes
only its own thread's configuration, and takes effect for the operations of
that thread that come after it in the stream. It produces no completion.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
     - after reset
   * - 63
     - class
     - 1
     -
   * - 62:61
     - thread
     - thread whose configuration is written
     -
   * - 60:59
     - ew
     - element width: 0 = 8, 1 = 16, 2 = 32, 3 = 64 bits
     - 0
   * - 58
     - signed
     - elements are two's complement
     - 0
   * - 57:56
     - group
     - register group size G: 0 = 1, 1 = 2, 2 = 4, 3 = 8
     - 0
   * - 55
     - sat
     - ``ADD`` and ``SUB`` saturate
     - 0
   * - 54:53
     - redkind
     - reduction: 0 = sum, 1 = minimum, 2 = maximum, 3 = sum
     - 0
   * - 52
     - restart
     - restart packet: ends the load and store abort state; the other fields
       are ignored and no configuration changes
     -
   * - 51:0
     - reserved
     - ignored
     -

Register layout
---------------

A vector register holds 1024 bits, which are its memory image: bytes 0 to 63
are load or store line 0 and bytes 64 to 127 are line 1. Bit k of a line is
bit k of ``ld_data`` or ``st_data``. Element *e* of width
*w* occupies bits *e·w* to *e·w + w - 1* of the line pair, read as one
1024-bit little-endian number. Lane *l* (0 to 3) holds a 256-bit slice:
slice bits 127:0 are line 0 bits 128·l + 127 : 128·l, and slice bits 255:128
are line 1 bits 128·l + 127 : 128·l. No element crosses a lane, so every
element-wise result is the same whichever layout is used. Word *k* of a slice
(0 to 7) is slice bits 32·k + 31 : 32·k.

Register groups
---------------

With group size G, ``ADD``, ``SUB``, ``MULL``, ``MULH``, ``MACL``, ``MACH``,
``FADD``, ``FSUB`` and ``FMUL`` apply to register pairs vd + i, va + i,
vb + i for i = 0 to G - 1, each number taken modulo 64 within the thread
(thread 1 with G = 8 and vd = 60 writes its own v60 to v63 and v0 to v3).
``RED``, ``LOAD`` and ``STORE`` always move one register and ignore G.

Arithmetic
----------

Integer element widths are 8, 16, 32 and 64 bits (``ew``), signed or unsigned
(``signed``).

``ADD`` and ``SUB``
   With ``sat`` clear the result wraps modulo 2\ :sup:`ew`. With ``sat`` set it
   is clamped to the range of the element type (for example, signed 8-bit
   100 + 100 gives 127, and unsigned 8-bit 10 - 20 gives 0).

``MULL`` and ``MULH``
   The element width ``ew`` is the source width s (8, 16 or 32). Each result
   element is 2s bits wide. The result element j is the full 2s-bit product of
   source element j of va and vb, where the sources are the low (``MULL``) or
   high (``MULH``) s bits of element j of width 2s. Both sources are signed or
   both unsigned. The product never overflows.

``MACL`` and ``MACH``
   Each 16-bit element j of vd becomes sat16(vd\ :sub:`j` + a·b), with a and b
   the low (``MACL``) or high (``MACH``) bytes of element j of va and vb.
   With ``signed`` set, a and b are int8, vd is int16 and the sum saturates to
   -32768 .. 32767. With it clear, a and b are uint8 and the sum saturates to
   0 .. 65535. ``ew`` and ``sat`` are ignored.

``FADD``, ``FSUB`` and ``FMUL``
   IEEE 754 binary32 on each 32-bit element, round to nearest even only.
   An input with a zero exponent field is read as zero of its sign.
   The exact result is rounded to 24 significant bits with an unbounded
   exponent. A rounded magnitude below 2\ :sup:`-126` gives zero of the
   result's sign, and one of 2\ :sup:`128` or more gives infinity of that sign.
   An exact zero sum is +0, except that (-0) + (-0) and (-0) - (+0) give -0.
   Any NaN input, inf - inf and 0 · inf give the one quiet NaN 0x7FC00000.
   ``ew``, ``signed`` and ``sat`` are ignored.

``RED``
   The 1024/``ew`` elements of va, each sign- or zero-extended to 64 bits by
   ``signed``, are combined by ``redkind``: the sum modulo 2\ :sup:`64`, the
   minimum or the maximum (signed or unsigned). For example the unsigned 8-bit
   sum of 128 elements of 100 is 12,800. The result leaves on ``red_data``
   with the operation's thread and tag.

``LOAD``
   vd takes the next two lines of the load stream, in order: the first line is
   bytes 0 to 63. Lines are not tagged: loads take lines in the order of the
   ``LOAD`` operations in the stream.

``STORE``
   va leaves as two lines on the store stream, bytes 0 to 63 first, in the
   order of the ``STORE`` operations.

Completion
----------

Every operation word (class 0) gives exactly one completion on ``cmp_*``, in
the order in which the operations were accepted, whatever their latency.
``cmp_valid`` is high for one cycle a completion, and the dispatch stage
always takes it.

.. list-table::
   :header-rows: 1

   * - ``cmp_status``
     - meaning
   * - 0
     - done
   * - 1
     - aborted: a ``LOAD`` or ``STORE`` cancelled by a reset (section `Resets`_)
   * - 2
     - illegal operation, nothing changed

An operation is done when all its register writes have taken place (``LOAD``
and the arithmetic operations), when both its lines are in the store buffer
(``STORE``), or when its result has entered the reduction output queue
(``RED``). The completion of a ``RED`` may come before or after its
``red_*`` transfer.

Reduction results leave on ``red_*`` in the order of the ``RED`` operations.
``red_valid``, ``red_data``, ``red_thread`` and ``red_tag`` hold until the
transfer, and ``red_valid`` falls without one only when ``core_rst_n`` falls.
The reduction queue holds four results. A ``RED`` issues only while the
results in the queue and the ``RED`` operations in flight number fewer than
four, so while ``red_ready`` is low the operation stream stops at the fifth
``RED`` and no result is lost.

Ordering and shared resources
-----------------------------

Operations of all threads issue in stream order, and every register read and
write has the effect that issuing one operation at a time would give. The
following cases meet on one resource:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two operands of one operation in one bank (for example va = v4,
       vb = v8)
     - both are read, one cycle apart; the result is the same and the
       operation takes longer
   * - several writes to one bank in one cycle (two arrays and a load)
     - the sequencer never issues them: a write that would collide waits at
       issue, so no lane ever stalls or drops a write
   * - a read and a write of one register entry in one cycle
     - the read returns the new value in the written words (write-back
       bypass) and the stored value elsewhere; the write always belongs to
       the older operation
   * - an operation that reads a register with writes outstanding
     - it waits at issue until the register's write count is zero, or until
       the last write is close enough that the write-back bypass delivers it
   * - an operation, ``LOAD`` included, that writes a register with writes
       outstanding
     - it waits at issue until the write count is zero (except a chained
       MAC), so writes to one register land in stream order
   * - a write to a register that an older operation still has to read
     - impossible: every read happens at a fixed time after its issue cycle,
       operations issue one after another, and every write comes at least
       three cycles after its own issue
   * - a ``MACL`` or ``MACH`` with G of 1 or 2 right after a MAC of the same
       thread to the same vd on the same array (a chained MAC)
     - it takes its accumulator from the array and may issue with vd's write
       count above zero. The result equals the unchained one. MACs with G of
       4 or 8 never chain.
   * - a chain broken by a ``LOAD`` to vd, or by another operation that
       writes vd, between the two MACs
     - the later MAC is not chained: it waits for vd's count to reach zero and
       reads vd from the register file, so a loaded value is accumulated
   * - operations of different threads
     - independent, issued in stream order
   * - a configuration packet after operations of its thread
     - operations already accepted keep the configuration they were accepted
       with
   * - the load buffer empty
     - a ``LOAD`` waits at issue until both its lines are in the buffer
   * - the load buffer full (64 lines)
     - ``ld_ready`` is low
   * - the store buffer without two free lines, counting the lines of
       ``STORE`` operations still on their way into it
     - a ``STORE`` waits at issue. The buffer holds 64 lines in its macros
       and two in its output registers, so with ``st_ready`` low 33
       ``STORE`` operations complete and the 34th waits at issue.
   * - the store buffer empty
     - ``st_valid`` is low
   * - 32 operations in flight
     - the next operation waits at issue

Write counts per operation, which the scoreboard counts for each register:

.. list-table::
   :header-rows: 1

   * - operation
     - writes to each destination register
   * - ``ADD``, ``SUB``, ``MACL``, ``MACH``, ``MULL``/``MULH`` at s = 8
     - 1
   * - ``MULL``, ``MULH`` at s = 16
     - 2 (two halves of the slice)
   * - ``MULL``, ``MULH`` at s = 32
     - 4
   * - ``FADD``, ``FSUB``, ``FMUL``
     - 8 (one per element of the slice)
   * - ``LOAD``
     - 2 (one per line)

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A reset must be held low for at least eight
cycles of each clock, and both clocks must run while it is held. At power-up
a clock may start late, but each reset is released only after eight cycles of
its own clock. Both resets are asserted together at power up. Once released,
a reset must stay high for at least three cycles of each clock before it is
asserted again, or the unit may take the two as one reset.

``op_ready``, ``cmp_valid`` and ``red_valid`` fall as soon as ``core_rst_n``
falls, without waiting for a clock edge, and stay low until the core domain
leaves reset. ``ld_ready`` and ``st_valid`` fall as soon as ``mem_rst_n``
falls. They are also low while the memory domain sees a core reset and while
either side empties the buffers. A core reset reaches the memory side through
a synchronizer, so ``ld_ready`` and ``st_valid`` can both stay high for up to
three ``mem_clk`` cycles after ``core_rst_n`` falls. Lines taken on ``ld_*``
in that window are dropped with the rest of the buffer. ``st_valid`` can fall
without a transfer only when a reset is asserted. No port accepts a transfer
while the logic behind it is in reset.

A reset of either domain alone empties both the load buffer and the store
buffer and puts the unit into the load and store abort state. A reset of the
core domain also clears every register count, every operation in flight and
every thread's configuration. The register contents are not cleared and are
unknown until written. After a reset, ``st_*`` carries the lines of the
``STORE`` operations before it in order, up to some line, and none after that.
No such line leaves once ``mem_rst_n`` has fallen, and none after the third
``mem_clk`` cycle after ``core_rst_n`` falls.

After a reset of the memory domain alone, the core domain keeps running. It
sees the reset from the second or third ``core_clk`` edge after ``mem_rst_n``
falls, and a ``LOAD`` or ``STORE`` that issues before then runs normally.
Every ``LOAD`` still waiting at issue then completes with status 1, leaves
its register unchanged and frees it. A ``LOAD`` that has issued finishes
normally with status 0, because it issues only once both its lines are in the
buffer, and then writes both halves in the next two cycles. A ``STORE`` that
issued before the core domain saw the reset completes with status 0, and one
that reaches issue later completes with status 1. Lines accepted on ``ld_*``
and not taken by a ``LOAD`` by then are dropped. Store lines still in the
buffer, or still on their way into it, may be dropped even though their
``STORE`` completed with status 0.

In the abort state, which every reset also sets at power-up, ``ld_ready`` is
low and every ``LOAD`` and ``STORE`` that reaches issue completes at once with
status 1 and no effect. A restart packet (bit 52) answers every reset
asserted before it was taken on ``op_*``, and no later one. It waits at issue,
in stream order, while the core domain still sees the memory domain in reset
and until both buffers have finished emptying, and then ends the abort state.
A restart that a memory reset came after passes issue without effect,
however long it waited there, and the abort state then stands until a restart
taken after that reset. A core reset drops every restart that has not
issued. The dispatch stage sends a restart after each reset, so that the
VALU, dispatch and the L2 restart at one point of the operation stream
(*Grosbeak-VALU integration*, "Restart").

The core domain's in-reset synchronizer decides whether a memory reset came
before a restart. The reset counts for the restart when ``mem_rst_n`` falls no
later than the ``core_clk`` edge that takes the restart, and never when it
falls more than 300 ps after that edge. In between it may count either way,
so a restart must not be taken in the 300 ps before a fall of ``mem_rst_n``.
The window follows from the core clock's arrival at the synchronizer, which
comes 202 to 392 ps after the edge at the pin, and from the reset's path to
it, which the constraints bound to 250 ps. On r52 the reset counted up to
102 ps after the edge and never from 263 ps after it, at SS and FF.

Sizing
------

``LANE_ARRAYS`` is the number of arithmetic arrays in each lane. At 2 the unit
sustains 128 int8 multiply-accumulates per core cycle: a MAC chain with G = 2
keeps vd on one array and vd + 1 on the other and issues one operation a
cycle, provided va and vb lie in different banks with vb = va + 2 modulo 4.
A chain with G = 1 uses one array and gives 64. At ``LANE_ARRAYS`` = 1 every
micro-operation goes to array 0, and a G = 1 chain gives 64 per cycle, which
is again 16 per array.

Lane partition interface
------------------------

The lane partition ``valu_lane`` is driven only by the top. All its inputs are
registered at its pins and all its outputs come from registers at its pins.
Lane cycle L is the cycle in which a request is at the lane's input pins. The
lane never stalls: the sequencer issues only what the lane can take in that
cycle, so the lane needs no queue and has no ready output. Slot *a* of a
per-array field occupies bits a·N + N - 1 : a·N of the port.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - in
     - clock and the synchronous reset registered in the spine
   * - ``iss_rd_en``
     - 3 per array
     - in
     - read operand slot A (bit 0), B (bit 1) or D (bit 2)
   * - ``iss_rd_reg_a``, ``iss_rd_reg_b``, ``iss_rd_reg_d``
     - 8 per array each
     - in
     - register of each slot as {thread, register}
   * - ``iss_fire``
     - 1 per array
     - in
     - start a micro-operation on the array
   * - ``iss_op``
     - 3 per array
     - in
     - 0 add, 1 sub, 2 mul, 3 mac, 4 fadd, 5 fsub, 6 fmul, 7 reduce
   * - ``iss_high``
     - 1 per array
     - in
     - high halves for mul and mac
   * - ``iss_ew``, ``iss_signed``, ``iss_sat``
     - 2, 1, 1 per array
     - in
     - element width, signedness, saturation
   * - ``iss_redkind``
     - 2 per array
     - in
     - reduction kind
   * - ``iss_chain``
     - 1 per array
     - in
     - a mac takes its accumulator from the array, not from slot D
   * - ``iss_sub``
     - 3 per array
     - in
     - part of the slice: FP32 element 0 to 7, 16-bit product half 0 or 1,
       32-bit product quarter 0 to 3
   * - ``iss_wr_reg``
     - 8 per array
     - in
     - destination {thread, register}
   * - ``iss_cq``
     - 5 per array
     - in
     - completion queue entry, returned with the write report
   * - ``iss_st_valid``, ``iss_st_reg``
     - 1, 8
     - in
     - read a register for a store
   * - ``ldw_valid``, ``ldw_reg``, ``ldw_half``, ``ldw_cq``
     - 1, 8, 1, 5
     - in
     - load write of one slice half
   * - ``ldw_data``
     - 128
     - in
     - the lane's 128 bits of the load line
   * - ``std_valid``, ``std_data``
     - 1, 128
     - out
     - the lane's 128 bits of a store line
   * - ``rdp_valid``, ``rdp_data``
     - 1, 64
     - out
     - the lane's reduction partial
   * - ``wbk_valid``
     - 3
     - out
     - a write took place: array 0 (bit 0), array 1 (bit 1), load (bit 2)
   * - ``wbk_reg``, ``wbk_cq``
     - 8 and 5 per writer
     - out
     - {thread, register} and completion entry of each write
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     -
     - eight scan chains

Register r of thread t lies in bank r mod 4 at entry 16·t + r / 4 (integer
division). Each bank has one read port and one write port for all 256 bits,
and the write has a mask of eight 32-bit words.

Timing at the lane pins, with L the cycle of the request at the pins:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - bank read for ``iss_rd_en`` and ``iss_st_valid``
     - L + 2
   * - read data in the operand slot
     - end of L + 3
   * - array stage 1 of a fired micro-operation
     - L + 4
   * - register write by an array
     - L + W - 1, with W from the table below (stage count + 5)
   * - register write by ``ldw_*``
     - L + 1 (the load half is at the pins one cycle after the issue that
       scheduled it, so its write meets the reads of that issue cycle)
   * - ``wbk_*`` of a write in cycle X
     - X + 1
   * - ``std_*`` of a store read
     - L + 4 (line 0) and L + 5 (line 1)
   * - ``rdp_*`` of a reduce
     - L + 8

A micro-operation fired in cycle L uses the operand slots as they stand after
every read requested up to and including cycle L, and a slot read requested in
cycle L + 1 or later does not reach it. Several slots may take the data of one
bank read. A read of an entry in the cycle in which the same bank writes that
entry takes the written words from the write (the write-back bypass) and the
other words from the bank. The sequencer asks for at most one entry of each bank in a cycle,
and for at most one array write to each bank in each cycle, except that array
0 and array 1 may write one entry together with disjoint word masks (FP32 and
wide-multiply element pairs).

Latency W, from issue in the sequencer (cycle 0, the lane pins at cycle 1) to
the write-back request:

.. list-table::
   :header-rows: 1

   * - micro-operation
     - array stages
     - W
   * - load half
     -
     - 3
   * - add, sub at 8 or 16 bits; mul at s = 8; mac
     - 2
     - 7
   * - add, sub at 32 bits; mul at s = 16
     - 3
     - 8
   * - mul at s = 32
     - 4
     - 9
   * - add, sub at 64 bits
     - 5
     - 10
   * - fadd, fsub, fmul
     - 6
     - 11
