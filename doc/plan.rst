Grosbeak-VALU plan
==================

Grosbeak-VALU is the media DSP's four-lane SIMD arithmetic unit on ASAP7. It
runs integer adds of 8 to 64 bits, multiplies of 8 to 32 bits, int8
multiply-accumulates, FP32 adds and multiplies, reductions, loads and stores
on 1024-bit vector registers of four threads. The block is built in two
levels: the lane partition ``valu_lane``, hardened once and placed four times
(``u_lane_0`` to ``u_lane_3``), and the top ``valu_top``, which holds the
spine between the lanes. The ports and the visible behaviour are in
``doc/interface.rst``; this document explains how the block is built and
where its sizes, budgets and margins come from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - domain
   * - ``core_clk``
     - 740 ps (1.35 GHz)
     - 22 / 8 ps
     - lanes, dispatch, sequencer, reduction, completion, read side of the
       load buffer, write side of the store buffer
   * - ``mem_clk``
     - 1000 ps, asynchronous
     - 30 / 8 ps
     - write side of the load buffer, read side of the store buffer

There are two modes. In ``func`` both clock ports carry their functional
clocks and ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both ports carry
the 100 MHz scan clock (10 ns), under the same names, and ``scan_en`` and
``scan_mode`` are 1.

Each domain has its own reset port. ``valu_reset_sync`` asserts its output
asynchronously and releases it after two flops of its clock; with
``scan_mode`` high it passes the port straight through so that the tester
controls reset. The two flops of each reset synchronizer are the only flops
left off the scan chains. Every other register that needs a reset has a
synchronous one, taken from the synchronizer output, because no ASAP7 scan
flop has an asynchronous reset. Datapath registers have no reset.

A second reset synchronizer in each domain gates ``op_ready``, ``cmp_valid``
and ``red_valid`` (core) and ``ld_ready`` and ``st_valid`` (memory) after their
registers, so these outputs fall as soon as the reset port falls. This is the
one place where an output passes a gate after its register. The gate has its
own synchronizer because the main one drives every synchronous reset of its
domain through a deep buffer tree. The core reset
passes one more register in the spine before it reaches the lanes.

A reset of one domain reaches the other as data, never as a reset. The
synchronized reset of each domain is passed through an ordinary two-flop
synchronizer (``valu_sync``) into the other domain, so the far side sees the
event as a synchronous level (``mem_in_reset`` in the core domain,
``core_in_reset`` in the memory domain) and every flop that it clears changes
on one edge. This closes the second plan review's case of a reset that reached
running logic in mid-cycle. Within its own domain a reset's assertion reaches
the synchronous clears at any point of the clock, so for one edge they may
take it on different edges or go metastable. Each line buffer's macro write
enable is therefore gated by the writing domain's reset level, and no line is
written from the first edge at which that reset is asserted.

Data crossings are the two buffers' Gray-coded pointers, the load enable
(core to memory, set by the restart packet and cleared by either reset) and
the reset levels above. The macro contents cross as data that the pointers
qualify. Each buffer pointer is seven bits (64 lines and a wrap bit). Each
side clears its own pointer in its own reset, and while it sees the far
domain's reset it copies the far pointer, synchronized, into its own. Its
own reset takes priority over the copy, so at power up, with both resets
asserted, both pointers clear. Both pointers are then equal, and the buffer is
empty, when the reset ends. The
pointers cross through three flops and the reset levels through two, so a
side always sees the far reset no later than the far pointer that the reset
cleared, and never reads a cleared pointer as a fill level.

Issue pipeline
--------------

The sequencer decides every register read and write in the lanes. The lanes
run in lockstep on the same micro-operations and never stall, so the sequencer
keeps an exact account of each lane resource for each future cycle. A
micro-operation issued in cycle 0 is in the spine register in cycle 1 (the
lane pins), in the lane boundary register in cycle 2, reads its banks in
cycle 3, captures its operands at the end of cycle 4 and starts array stage 1
in cycle 5. The write-back request follows in cycle W (``doc/interface.rst``,
lane latency table); for an int8 multiply or MAC that is cycle 7 against the
architectural bound of 8, and for FP32 cycle 11 against 12.

An operation accepted on ``op_*`` in cycle a is in the dispatch output
register in cycle a + 1, is checked by the sequencer in cycle a + 1 and is
issued in cycle a + 2 at the earliest. Write reports come back from the lane
pins in cycle W + 1 after issue, pass the spine register, and reach the
scoreboard and the completion queue in cycle W + 2. The completion register
drives ``cmp_*`` one cycle later. So an operation with free registers and
nothing else in flight completes in cycle a + 5 + W + (n - 1), where n is its
number of issue cycles. The bench holds every uncontended MAC and int8
multiply to W at most 8 and every FP32 operation to W at most 12 through this
relation.

Sequencer
---------

The sequencer takes one operation at a time from dispatch, with the thread's
configuration attached, and expands it into micro-operations.

Expansion
   An operation on G registers gives, for each register i, one micro-operation
   for add, sub, mac and mul at s = 8, two for mul at s = 16 (slice halves 0
   and 1), four for mul at s = 32 (quarters 0 to 3) and eight for FP32
   (elements 0 to 7). Micro-operations go out two a cycle, one to each array,
   as a pair. Where a register has one micro-operation, register vd + i goes
   to array (vd + i) mod 2 and the pair holds registers i and i + 1 of the
   group. Where it has several, the pair holds parts 2j and 2j + 1 of one
   register on arrays 0 and 1.

Operand reads
   Every pair lists the slot reads it needs: va + i and vb + i into slots A
   and B, and vd + i into slot D for an unchained mac. A register needed by
   both arrays is read once and taken by both. In each cycle the sequencer
   grants each bank to the first pending read for it in the fixed order array
   0 A, B, D, then array 1 A, B, D (a greedy choice, so reads of v4, v8, v5
   and v9 take two cycles), and fires the pair in the cycle that grants its
   last read. Every pair of an FP32 or wide-multiply register reads its
   operands again, so each micro-operation fires in the cycle of its own
   reads and its latency from operand read to write-back is W. Reads for a
   pair are issued only after the previous pair has fired, in a later
   cycle.

Writes
   At the fire the sequencer reserves, for each micro-operation, the write
   port of bank (vd + i) mod 4 in cycle W and its array's result path in that
   cycle. A pair of parts of one register reserves one bank write, which the
   two arrays make together with disjoint masks. If a reservation is taken,
   the pair waits. A ``LOAD`` reserves its bank in cycles 3 and 4 and starts
   only when both are free.

Scoreboard
   Each register of each thread has a count of outstanding writes (5 bits).
   The decision for issue cycle c is taken in cycle c - 1 and raises the
   count by the writes of each micro-operation, so the next decision already
   sees them. Because the lanes run in lockstep and never stall, the
   sequencer knows the cycle X of every write, and it lowers the count at the
   end of cycle X - 5. The first decision that sees the lower count issues in
   cycle X - 3, whose reads reach the bank in cycle X, and the write-back
   bypass then hands the new words to the operand slot. An operation waits,
   before every pair that reads, until its source registers have a count of
   zero, and before its first write to each destination until that count is
   zero, except a destination of a chained mac. ``LOAD`` follows the same
   rule, so writes to one register land in stream order. Write reports from
   the lanes serve the completion queue. Lanes run in lockstep, so an
   assertion in ``valu_top`` checks that the four lanes' reports are equal in
   every cycle.

Chaining
   Each array keeps a chain record: valid, thread and vd of the last mac fired
   on it. A mac micro-operation of an operation with G of 1 or 2 is chained
   when the record of its array still matches its thread and vd in the cycle
   it fires. The record is replaced by every fire on the array and cleared by
   a load to its register or by a fire on the other array that writes its
   register. So a chain is broken by anything that writes vd between two
   macs, and the later mac then waits for a zero count and reads vd from the
   register file. A mac with G of 4 or 8 never chains.

Loads and stores
   A ``LOAD`` starts only when both its lines are in the load buffer and both
   its bank write cycles are free, then reads line 0 and line 1 in two
   consecutive cycles and sends each as a load half to all four lanes. The
   issue register drives the load buffer's read enable and address directly,
   so the line is out of the macro one cycle later and at the lane pins one
   cycle after that. A ``STORE`` starts only when the store buffer has
   two free lines, counting the lines of stores still on their way; it issues
   one store read, and the lanes return line 0 and line 1 in consecutive
   cycles, which the store buffer writes. In the abort state both complete at
   once with status 1. A ``RED`` issues only while the reduction queue's
   results and the ``RED`` operations in flight number fewer than four. A
   grouped operation whose source and destination ranges overlap at another
   index is illegal and completes at once with status 2.

Restart
   A restart packet answers the resets asserted before it was taken.
   Dispatch counts, for the word in each of its two registers, the edges since
   it was taken, and marks it when ``mem_in_reset`` rises once it is two edges
   old, which only a reset that fell after the taking edge can do. A marked
   restart passes issue without effect. Any other waits at issue until it is
   one edge old, while the core domain sees the memory domain in reset and
   until both buffers have emptied, then clears the abort state.

Completion
   Each operation takes an entry of a 32-entry completion queue at issue,
   with its thread, tag and number of expected reports (writes, store lines or
   one reduction). Entries complete in queue order. An operation that needs no
   report (illegal, aborted) is complete at allocation.

Lane
----

Each lane is cut into four vertical bit slices of 64 bits. Slice s holds bits
64·s to 64·s + 63 of every bank, the four macros of that slice, and cells 4·s
to 4·s + 3 of each array.

``lane_issue``
   The boundary registers of every input, the bank read address registers
   (cycle L + 2), the three operand slots of each array with the write-back
   bypass, and the start registers that present a fired micro-operation to
   its array at L + 4. The bypass compares each bank's read entry with the
   entry it writes in the same cycle and takes the written words from the
   write data.

``lane_regfile``
   Four banks of four ``lane_rf_ram`` (64 bits by 64 entries each, the kit's
   ``fakeregfile_64x64``), with read data one cycle after the read enable and
   a write mask expanded from eight word enables.

``lane_array``
   Sixteen ``lane_cell`` instances and the array's additive and FP32 stages.
   Its ports are the three operand slots and the start fields at stage 1, and
   a result (valid, {thread, register}, completion entry, eight word enables
   and 256 bits) that is valid in the write cycle.

``lane_writeback``
   For each bank, the write from array 0, array 1 or a load half, merged by
   word enables, and the write reports.

``lane_reduce``
   The reduction partial of a reduce fired on array 0, from slot A: every
   element is widened to 64 bits first and summed, or compared, in four
   stages.

``lane_port``
   The store read register and the two store line halves.

Array
-----

Every micro-operation passes the same stages in the same order, so two
micro-operations fired on one array in different cycles never need one piece
of hardware in the same cycle. Only the last stage differs by class, and the
sequencer gives each array one result a cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - hardware
     - used by
   * - 1
     - operand selection and unpack; each cell's 8 x 8 carry-save multiplier
     - all
   * - 2
     - each cell's 3:2 compressor, 16-bit adder (two 8-bit halves) and
       saturation; the accumulator
     - integer, FP32 multiply partial products
   * - 3
     - registered carries across one cell boundary; the additive tree
     - 32- and 64-bit add, mul at s = 16 and 32, FP32
   * - 4
     - carries; the wide adder (48-bit for FP32, 64-bit for mul at s = 32)
     - 64-bit add, mul at s = 32, FP32
   * - 5
     - carries; FP32 leading-zero count and normalize
     - 64-bit add, FP32
   * - 6
     - FP32 round and pack
     - FP32

Stage registers load only with a valid micro-operation and hold their value
through idle cycles, because the chained accumulator is the last stage 2
result of the array whatever came between. Saturation of a 32- or 64-bit add
happens in its last stage, and the FP32 add aligns in stage 2.

A cell computes A x B + C + D on 8-bit A and B and 16-bit addends. For a mac
the carry-save product is registered in stage 1, and stage 2 adds it to the
accumulator (the cell's own last stage 2 result when chained, else slot D)
through the 3:2 compressor, the adder and saturation. That is the one-cycle
accumulation loop. An FP32 multiply takes the 24-bit significands of one
element into cells 0 to 8 (a 3 x 3 grid of 8 x 8 partial products); the
additive stages, not carries through the cells, assemble the product.

Top
---

``valu_dispatch``
   The operation skid buffer (``op_ready`` is a register), the per-thread
   configuration registers and the packet decoder.

``valu_sequencer``
   Expansion, scoreboard, chain records, bank and result reservations, load
   and store credits, the abort state, and the issue register.

``valu_reduce``
   The spine register for the four lanes' partials, two levels of 64-bit
   combination and the four-entry output queue on ``red_*``.

``valu_load_buffer``, ``valu_store_buffer``
   64 lines each in eight ``valu_buffer_ram`` (``fakeregfile_64x64`` with
   ``wclk`` and ``rclk`` on different clocks), with Gray-coded pointers that
   cross through ``valu_sync``. The load path leaves the load buffer through a
   register in the middle of the spine before it fans out to the lanes.

``valu_completion``
   The 32-entry completion queue and the ``cmp_*`` register.

Wrappers
   ``valu_reset_sync``, ``valu_sync``, ``valu_clock_gate`` (the kit's ICG,
   with its test enable on ``scan_en``), ``valu_buffer_ram`` and
   ``lane_rf_ram``.

Scan
----

Full scan with the kit's SDFH flops, which have only an inverting output, so
every chain inverts. Each lane has eight chains. The top joins them into 16
``core_clk`` chains with its own ``core_clk`` flops, and keeps two chains of
``mem_clk`` flops. A lockup latch sits where a chain leaves a lane or changes
clock. No chain ends on a synchronizer's first stage.

Size
----

``LANE_ARRAYS`` was set at the first synthesis of both levels (run r01 in
``runs/``). With two arrays a lane synthesizes to 59,910 cells and the top
to 28,116 (r55), so the unit is about 268,000 cells before layout. One
array a lane would give about 42,000 cells a lane and 200,000 for the unit,
far from the target, so ``LANE_ARRAYS`` is 2.

The plan first expected the clock trees, repair buffers, taps and tie cells
to bring the unit to about 315,000 placed instances, and counted no timing
repair. The release run r55 measures 341,031 placed instances and 361,296
after the ECO stage, with each lane counted four times (``make
count-cells``). A lane grows from 59,910 to 78,829 instances, of which
11,747 are timing buffers, 2,837 hold buffers and 3,438 taps, and the top
from 28,116 to 45,984, of which 8,672 are timing buffers, 2,714 design
repair buffers (slew, load and wire length) and 2,060 hold buffers
(``runs/r14_calibration_hold_and_size.rst`` breaks each level down by class
and traces the buffers to their causes). Every level stays well under the
110,000 cells that one sign-off run can take.

Floorplan
---------

The lane is a rectangle cut into four vertical bit slices of equal width.
Slice s owns bits 64s to 64s+63 of every bank and cells 4s to 4s+3 of each
array, and it has a column of its four register-file macros (banks 0 to 3
from the bottom). The columns of the two west slices stand flush with the
slice's west side, mirrored so that the macro pins face east into the slice's
datapath. The columns of the two east slices stand flush with the slice's
east side, unmirrored, so that their pins face west into theirs. The banks of
a column stand 8 um apart. Along the north edge runs an interface band of
12 um that holds the boundary registers, and every lane signal pin sits on
that edge on M5, each slice's quarter of ``ldw_data`` and ``std_data`` above
the slice and the control ports in the middle. Control pins stand every third M5
track (0.144 um), and every pin reaches 1.44 um into the lane. The first
1.08 um along the edge are closed to the lane's own wires on every layer but
M5, and hold no rows down to below the pins' ends, so the top's router has
free M4 and M6 tracks there for its via pads on the pins (run r13).

The macros block M1 to M4, so a column leaves only M6 to the wires that
cross it, and the placed lane has about 2,400 nets across each column inside
the lane. With every column on its slice's west side, three columns stand
inside the lane. Global routing then found 4,951 nets to carry across the
middle slices where it counted 3,744 tracks (run r03), and still overflowed
by 11,683 tracks with 8 um between the banks (run r05). With the east columns
on the east side, only two columns stand inside and the middle of the lane,
under the control pins and the issue logic, is free. Channels of 2.88 um
left 5,969 tracks of overflow there (run r04), and channels of 8 um left 366,
in small spots away from the columns (run r06).

The lane's size follows from its cell area. At 66% utilization of the area
that the macro columns with their 2 um halos and channels leave free, the
8,832 um2 of the scan netlist's cells need 13,382 um2, and the columns with
their halos take 5,725 um2 (run r14). The column of 136 um and the 12 um
band set the height of 150.120 um, and the width rounds to whole M5 pitches
and sites of the four slices, so the lane is 127.872 x 150.120 um
(19,196 um2, 65.5% effective utilization). Run r06, from an earlier scan
netlist and keep-out, gave 133.056 um. The outline is 2% larger than the plan's
estimate of 140 x 135 um, which had no channels.

The top places the lanes two by two about a horizontal spine. ``u_lane_0``
(south-west) and ``u_lane_1`` (south-east) are placed R0, and ``u_lane_2``
(north-west) and ``u_lane_3`` (north-east) MX, so every lane's pin edge faces
the spine. The plain channel between west and east lanes is 4.32 um. The
sixteen buffer macros stand at the spine's east end in two rows, the load
buffer on the north side and the store buffer on the south, each row as four
back-to-back pairs with their pin edges facing a channel of 8 um. Dispatch,
sequencer and completion sit at the spine's west end next to their pins, and
the reduction tree in the middle between the four lanes' reduction pins.

The buffer rows set the spine's height, and the spine's own 4,509 um2 of
cells would fit in far less. The rows cover the east lanes' pin edges over
about 100 um, so each row stands 8 um off the lane edge for the wires from
those pins, and 20 um apart for the wires that run along the spine past the
buffers. With 2 um to the lanes and 10 um between the rows, global routing
overflowed by 97,872 tracks (run r08). The spine is 96.12 um tall and the
die is 260.064 x 396.360 um (run r09).

The core ports enter on the west edge. The L2 ports (1,028 bits) take the
spine's 96 um of the east edge on M4 and M6. On every second track M4 gives
1,001 places and M6 gives 751, which is enough.

Timing budgets
--------------

Every lane port is registered next to its pin. The lane's constraints give
each port 60% of the core period outside the lane (444 ps), so the lane keeps
296 ps for the wire between pin and register, the register's setup and clock
to output, and its share of skew. The top keeps the 444 ps for its spine
register, the spine wire to the lane pin (at most about 150 um, so about 80
ps with repeaters) and the uncertainty of 22 ps. The top's tree is balanced to
the lanes' clock-pin latency as their timing views give it. Flat timing of the
whole unit checks the split.

The unit's ports follow the requirements: the operation input has 330 ps
outside, ``op_ready`` and the completion and reduction ports 370 ps, and the
load and store ports 500 ps of the memory clock each way. All count from the
mean clock arrival at the port registers.

Placed timing at SS, 0.63 V and 100 C must come within about 5% of the period
(37 ps on ``core_clk``, 50 ps on ``mem_clk``) with scan flops, clock gates,
5% OCV derates and the uncertainty in place before routing is attempted.

Power, Vt and layers
--------------------

The static drop limit of 3% per rail is split as 1.0% inside the lane, fed
from its M6 pins, and 2.0% at the top, fed from M9 feed points. The register
file macros take 1.5 mW each (96 mW for the 64 in the lanes) and the buffer
macros 1.0 mW each (16 mW). LVT is the main flavour. SLVT is allowed where
timing needs it and capped at 28% of instances at each level by the technology
set-up. The lane routes on M1 to M6 with its supply pins on M6. The top routes
signals up to M7 and uses M8 and M9 for power only.

The top's grid over the lanes is sized from the current it carries. A lane
takes 171.8 mW (r12), so each rail carries 245 mA at 0.7 V into every lane.
The top reaches the lane's M6 straps (0.288 um wide, 5.4 um apart per net)
through M7 straps of 0.544 um, and feeds M7 from M8 straps of 1.6 um that
hang under the M9 straps. At 0.401 ohm a square, M7 has 0.74 ohm/um and M8
0.25 ohm/um. The cuts are not the limit: a crossing of an M7 strap with a lane
strap holds 4 x 7 V6 cuts at 8.2 ohm each (0.29 ohm), and with M7 every 5.4 um
a lane has about 24 straps per net, each crossing about 28 lane straps, so
the 245 mA shares some 660 crossings. Sign-off, however, takes a lane's
current from the grid near the lane's centre, so the drop is set by how
quickly the straps spread the current away from that spot, and the pitch of
M7 and M8 is what counts. The grid trials of run r13 (its record says how
they were made) gave this worst drop at the lanes, with the lanes' power
alone:

.. list-table::
   :header-rows: 1

   * - M7 pitch (um)
     - M8 pitch (um)
     - VDD drop
     - VSS drop
   * - 10.8
     - 10.8
     - 2.35%
     - 2.11%
   * - 10.8
     - 5.4
     - 1.95%
     - 1.83%
   * - 5.4
     - 10.8
     - 1.26%
     - 1.44%
   * - 5.4
     - 5.4
     - 0.99%
     - 1.21%

The first row is the layout of r12f, and it matches sign-off's 2.35% and
2.11% of that run. The grid now uses 5.4 um on both layers. Each M7 strap
pair then takes 1.3 um of every 5.4 um, which leaves M7 three quarters of its
tracks for signals.

RTL freeze
----------

The RTL is frozen as of commit 3180ec2 ("Top: reset the completion and
reduction fields"). The first full pass took both levels to GDS and through
a whole sign-off run (runs r07 to r11) without calling for an RTL change,
and the benches reach sign-off's coverage goal of 90% of lines and branches
at both levels. From here an RTL change needs a reason from a report, a
review finding or a failing test, and its commit message names it.

Changes since the freeze:

- The lane's five assertions (``lane_issue``, ``lane_port``,
  ``lane_writeback``) judge a cycle only once the module's reset has acted.
  Reason: sign-off's gate-level runs of the top (r11) stopped at time 0 on
  them, since the top drives the lane's reset from a register that starts at
  any value. The change is confined to simulation (``ifndef SYNTHESIS``), so
  the netlists are unchanged.
- A restart answers only the memory resets asserted before it was taken, and
  the line buffers' macro writes are held off by the writing domain's reset
  level (commit 3c8c43f). Reason: three failing cases at the reset rules,
  *Design review*, rows 55 to 57.

Reference
---------

The additive-multiply cell, its interconnect and the fusion of cells into
wider integer and FP32 operations follow "Design of A Reconfigurable
Floating-Point Unit", section 2.
