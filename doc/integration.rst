Grosbeak-VALU integration
=========================

``valu_top`` is a hard block of 260.064 x 396.360 um (r55) that the DSP
places as one macro. It holds four copies of the lane partition
``valu_lane`` two by two about a horizontal spine, the dispatch stage,
sequencer and completion queue at the spine's west end, the reduction tree in
its middle, and the load and store buffers (sixteen ``fakeregfile_64x64``
macros) at its east end. The dispatch-side ports enter on the west edge and
the L2 ports on the east edge. The unit runs on two asynchronous clocks, each
with its own reset. Its behaviour at the ports is described in *Grosbeak-VALU
interface* (``doc/interface.rst``), and this note gives what the DSP needs to
place, time, supply and test it. The files that the DSP receives are written
by ``make handoff`` (*Hand-off*, ``doc/handoff.rst``).

Periods, budgets and limits come from the constraints and from *Grosbeak-VALU
plan* (``doc/plan.rst``) and are marked as planned. Measured figures come
from the release run r55 and name their run. It rebuilt both levels from a
fresh clone at commit 930d1f6 with one ``make signoff RUN=r55``, which took
2,436 s. The lane has the layout of r33, whose ECO stage keeps SLVT cells on
paths with less than 65 ps of setup slack. The top has the layout of r52,
the first that bounds ``mem_rst_n`` to the core domain's in-reset
synchronizer.
Before the clock tree its constraints carry the derates' share of the tree's
latency as setup uncertainty on every path (40 ps on ``core_clk`` and 27 ps
on ``mem_clk``). Each clock gate's clock pin then leads by 15 ps and 10 ps
for each doubling of the registers on its output net: 51 ps for the
dispatch's configuration gates of 12 registers, 75 ps for the reduction's
output gate of 64 and 104 ps for the dispatch's output gate of 468. The tree
stage takes this lead off before it builds the tree. Before the tree the
data inputs (``op_valid``, ``op_data``, ``red_ready``, ``ld_valid``,
``ld_data`` and ``st_ready``) also carry one hold buffer's delay, 35 ps, on
their maximum input delay, since after the tree most of their paths get one
at the port. The top keeps its input buffers at their pins through every
repair, and synthesis writes the synthesis stage's endpoints from its own
timing. The floorplan stage times its endpoints for the stage margin on a
trial placement after it has written its database, so the layout does not
change. The whole sign-off runs of both levels, in both modes and at the
release bars, ended in ``SIGNOFF PASS``, and the top meets setup by
53.1 ps at SS and hold by 4.0 ps at FF (r55). The project's own checks that
follow sign-off passed, apart from the item that ``signoff/pending`` lists
as open, and the flat timing of the unit passed in both modes.
``make signoff`` exited with status 0. The runs are recorded in
``runs/r55_reset_repair.rst``, and the earlier ones in
``runs/r47_stage_margins.rst``, ``runs/r42_early_stages.rst``,
``runs/r36_margins.rst``, ``runs/r28_release.rst`` and
``runs/r20_release.rst``. The top's M7 wire capacitance remains open (see
`Open items`_).

Ports and budgets
-----------------

Each budget below is the time left to the DSP outside the unit. It counts
from the mean arrival of the clock at the unit's registers, not from the
clock port. An input must be valid at its pin the budget after that arrival,
and an output is valid at its pin the budget ahead of the next arrival. The
minimum delay is 0 on all ports, so hold is timed with nothing outside.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - outside (ps, planned)
   * - ``op_valid``, ``op_data``
     - 1, 64
     - in
     - ``core_clk``
     - 330
   * - ``op_ready``
     - 1
     - out
     - ``core_clk``
     - 370
   * - ``cmp_valid``, ``cmp_thread``, ``cmp_tag``, ``cmp_status``
     - 1, 2, 8, 4
     - out
     - ``core_clk``
     - 370
   * - ``red_valid``, ``red_data``, ``red_thread``, ``red_tag``
     - 1, 64, 2, 8
     - out
     - ``core_clk``
     - 370
   * - ``red_ready``
     - 1
     - in
     - ``core_clk``
     - 370
   * - ``ld_valid``, ``ld_data``
     - 1, 512
     - in
     - ``mem_clk``
     - 500
   * - ``ld_ready``
     - 1
     - out
     - ``mem_clk``
     - 500
   * - ``st_valid``, ``st_data``
     - 1, 512
     - out
     - ``mem_clk``
     - 500
   * - ``st_ready``
     - 1
     - in
     - ``mem_clk``
     - 500
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16, 16
     - in, out
     - ``core_clk``
     - 148.1 (a fifth of the period), 2,000 in shift mode
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - 2, 2
     - in, out
     - ``mem_clk``
     - 200, 2,000 in shift mode
   * - ``core_rst_n``, ``mem_rst_n``
     - 1, 1
     - in
     - asynchronous
     - see `Resets`_
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - static
     - see `Test mode and scan chains`_
   * - ``core_clk``, ``mem_clk``
     - 1, 1
     - in
     -
     - see `Clocks`_

The functional ports keep their budgets in shift mode. Two groups of bits
are idle: ``cmp_status[3:2]`` are always 0, and ``op_data[29:0]`` are reserved
and not read.

Every output comes from a register, except ``op_ready``, ``cmp_valid``,
``red_valid``, ``ld_ready`` and ``st_valid``, which pass an AND gate with
their domain's reset after the register so that they fall as soon as the
reset is asserted. Every input but the two clocks drives only buffers inside
the unit. The constraints assume a ``BUFx4_ASAP7_75t_L`` driving each input,
a ``BUFx8_ASAP7_75t_L`` driving each clock port, 5 fF on each output and at
most 150 ps of transition anywhere.

Clock latency
~~~~~~~~~~~~~

Once the clock trees are built, the constraints take each budget from the
clocks' mean arrival at the registers (``at_mean_arrival`` in
``constraints/valu_top.sdc``). Before that the same calls give the plain
clock, and the budgets count from the edge at the port. The DSP should
therefore see each clock port as a sink with the insertion delay below and
balance its tree to it. For example, a DSP register that sees
``core_clk`` together with the unit's registers has 330 ps at SS for its
clock to output and the wire to ``op_data``. If it sees the edge 50 ps
earlier, it has 380 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at the registers, SS / TT / FF (ps, r55)
     - port registers (r55)
     - farthest port register from the mean at SS (ps, r55)
     - limit (ps, planned)
   * - ``core_clk``
     - 379.7 / 279.7 / 223.9
     - 678
     - 25.5
     - 37.0 (5% of the period)
   * - ``mem_clk``
     - 285.8 / 212.8 / 171.2
     - 1,044
     - 12.6
     - 50.0

The farthest ``core_clk`` port register in r55 is ``spine_st_reg[3][4]``,
25.5 ps after the mean at SS. At TT and FF the ``core_clk`` port registers
lie within 20.0 and 19.1 ps of the mean (r55), and the farthest there is
``ld_line[511]``. The tree stage checks the port registers against 20 ps of
the mean on its estimated wires, and moves single registers and whole clock
gates that miss it. In r55 it found 106 registers outside that bound. It
gave 25 early ones a delay buffer each and hung 68 late ones on another
tree net, and it left 13 where they were, one of them behind a clock gate.
``spine_st_reg[3][4]`` came 38.3 ps late on those wires, and no nearby tree
net brought it closer. The extracted wires then give other offsets, 25.5 ps
for this register at SS.

Pins
~~~~

The dispatch-side ports, both clocks, both resets and the test ports lie on
the west edge, and the L2 ports (``ld_*``, ``st_*``) on the east edge. Both
groups sit within the spine's span, from y = 150.12 to 246.24 um, on M4 and
M6 (r55). The pin placer orders them in each build, so their positions must
be taken from the final layout of the build that is delivered.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (planned)
     - uncertainty, setup / hold (planned)
     - shift mode
     - drives
   * - ``core_clk``
     - 740.7 ps (1.35 GHz)
     - 22 / 8 ps
     - 10 ns
     - the lanes, dispatch, sequencer, reduction, completion, the read side
       of the load buffer and the write side of the store buffer
   * - ``mem_clk``
     - 1,000 ps (1.0 GHz)
     - 30 / 8 ps
     - 10 ns
     - the ``ld_*`` and ``st_*`` ports, the write side of the load buffer
       and the read side of the store buffer

The two clocks are asynchronous. The unit relies on no ratio or phase
between them, but only the two periods above have been timed. The corners
are SS at 0.63 V and 100 C, TT and FF, with 5% of on-chip variation on cells
and wires. The clock transition at the registers is at most 37.8 ps at TT
(r55). The east buffer macros' clock buffers hang at the far end of long
clock wires. Two stages therefore move the clock pins of a net whose
transition passes a bound behind a new ``BUFx12`` halfway between the
driver and those pins, one buffer a net. The global-route stage does this
on its global routes at 160 ps, before its repairs, and the ECO stage on
the extracted wires at 130 ps. The global routes read these pins 23 to 26%
above extraction (r43), so 160 ps there stands for about 130 ps on the
extracted wires. Run r20 needed two of these buffers in the ECO stage, on
``clknet_leaf_5_core_clk`` and ``clknet_leaf_0_mem_clk``. In r55 no net
passed either bound, and neither stage added a buffer. The worst transition
at a macro clock buffer is 112.7 ps at SS (r55), at
``macro_clock_31_buffer`` on ``clknet_leaf_4_core_clk``, under the 150 ps
limit.

Lane clocks
~~~~~~~~~~~

On average the lane's registers see the clock 245.9 ps after its
``core_clk`` pin at SS (r55), with the pin driven as the lane's constraints
drive it. The lane's abstract stage writes this latency for each corner.
The top's clock tree stage places each lane's clock pin that much ahead of
the mean arrival at the top's own registers, so that the lanes' registers
and the top's see the edge together. A pin more than 5 ps from its target
has its clock buffer hung on another tree net within 200 um and sized
between ``BUFx8`` and ``BUFx24``. A net that would move the top's mean by
more than 5 ps is not taken, because a long wire high in the tree delays
every register below it.

The balance matters when the unit is timed flat, since the port budgets
then count from the mean over all registers, and most of them are in the
lanes. Before this step the tree builder left the lanes' registers about
30 ps after the top's at SS, and the flat timing of r23 missed hold by
6.1 ps at the output ``cmp_thread[0]`` at FF. The tree stage placed the
lane pins of r55 as below, on estimated wires:

.. code-block:: text

   u_lane_0/core_clk: -15.4 ps from the target 149.8, now -15.4 from 149.8 on clknet_2_1__f_core_clk by BUFx8_ASAP7_75t_L
   u_lane_1/core_clk: +1.9 ps from the target 149.8, left
   u_lane_2/core_clk: -14.6 ps from the target 149.8, now -14.6 from 149.8 on clknet_2_0__f_core_clk by BUFx8_ASAP7_75t_L
   u_lane_3/core_clk: -0.1 ps from the target 149.8, left

In r55 the lane pins end between 15.4 ps ahead of their target and 1.9 ps
after it. ``u_lane_1`` and ``u_lane_3`` were within 5 ps and were left.
``u_lane_0`` and ``u_lane_2`` kept their net and buffer, as no nearby tree
net or buffer size brought them closer. Where the lanes' registers see the
edge after the top's mean, the top's outputs have that much less hold flat
than in the top's own sign-off. On the layout of r33 they came 23.6 ps after
the mean at FF, and the release run r35 missed hold by 5.1 ps at
``scan_out[0]``. The ECO stage therefore repairs hold at the outputs of a
clock that reaches the lanes with the lanes' offset at FF added, which it
finds from the lanes' clock pins and the lane's latency at FF. In r36 that
took two hold buffers. In r55 the lanes' registers come 3.4 ps after the
top's mean at FF, no output fell short of hold with that offset, and the
repair added no buffer. The worst flat hold slack at FF, 4.0 ps, is not at
an output but on a path of the top's own, the one that also limits its
sign-off (see `Lane partition`_).

Crossings
~~~~~~~~~

Apart from the line data in the buffer macros, signals cross between the
domains only in the places below. Each enters the other domain at the first
flop of a ``valu_sync``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - synchronizer
     - flops
   * - load buffer write pointer (Gray code, 7 bits)
     - ``mem_clk``
     - ``core_clk``
     - ``u_load_buffer.u_write_sync``
     - 3
   * - load buffer read pointer
     - ``core_clk``
     - ``mem_clk``
     - ``u_load_buffer.u_read_sync``
     - 3
   * - store buffer write pointer
     - ``core_clk``
     - ``mem_clk``
     - ``u_store_buffer.u_write_sync``
     - 3
   * - store buffer read pointer
     - ``mem_clk``
     - ``core_clk``
     - ``u_store_buffer.u_read_sync``
     - 3
   * - core domain in reset (``core_in_reset``)
     - ``core_clk``
     - ``mem_clk``
     - ``u_core_in_reset_sync``
     - 2
   * - memory domain in reset (``mem_in_reset``)
     - ``mem_clk``
     - ``core_clk``
     - ``u_mem_in_reset_sync``
     - 2
   * - load enable (the abort state ended)
     - ``core_clk``
     - ``mem_clk``
     - ``u_load_enable_sync``
     - 2

The path into each first flop is bounded to the shorter period (740.7 ps)
from the launching clock, without clock latency, so the bits of one pointer
arrive within one update of each other. Hold is not checked there. Because
the pointers pass three flops and the reset levels two, each side sees the
far domain's reset no later than the pointer that this reset cleared. The
line data itself crosses inside the buffer macros, which write on one clock
and read on the other. Their timing view has no arc from ``wclk`` to
``rdata_out``, so no timed path crosses them, and a line is read only after
its pointer has passed three flops of the reading clock. Sign-off's crossing
check passed on the top (8 of 8 items, r55). It checks structure only, and
the Gray coding is checked by the bench (*Testbenches*, "Top bench").

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - clears
   * - ``core_rst_n``
     - asynchronous, and ``op_ready``, ``cmp_valid`` and ``red_valid`` fall
       at once
     - after two ``core_clk`` flops (``u_core_reset_sync``). The lanes leave
       reset one cycle later, through a spine register.
     - operations in flight, write counts, the threads' configurations and
       the completion and reduction queues. Both buffers are emptied and the
       abort state is set. Vector registers keep their contents, which are
       then unknown.
   * - ``mem_rst_n``
     - asynchronous, and ``ld_ready`` and ``st_valid`` fall at once
     - after two ``mem_clk`` flops (``u_mem_reset_sync``)
     - the memory side of both buffers. Both buffers are emptied and the
       abort state is set, while the core domain keeps running.

Both resets are active low. A reset must be held low for at least eight
cycles of each clock, and both clocks must run while it is held. At power-up
a clock may start late, but each reset is released only after eight cycles of
its own clock. At power-up both are asserted together, and they may be
released in either order. The handshake outputs are gated by a second
synchronizer in each domain (``u_core_gate_sync``, ``u_mem_gate_sync``),
because the main one drives all synchronous resets of its domain through a
deep buffer tree.

The constraints time each reset from its clock's edge and bound it to one
period from the pin (740.7 and 1,000 ps), without a hold check. The DSP
therefore needs no timing relation between a reset and its clock. Inside its
own domain a reset's assertion can reach the synchronous clears on different
edges, so the line buffers' macro writes are held off by the writing domain's
reset level from the first edge at which it is asserted. A reset of one
domain reaches the other only as a level through two flops, so a core reset
can leave ``ld_ready`` and ``st_valid`` high for up to three ``mem_clk``
cycles after ``core_rst_n`` falls. Lines taken on ``ld_*`` in that window are
dropped with the buffer. ``st_valid`` can fall without a transfer, but only
while a reset is asserted, and the L2 must allow for that. With
``scan_mode`` at 1 the synchronizers are bypassed and each reset pin drives
its domain directly.

Restart
~~~~~~~

Each reset, at power-up too, leaves the unit in the load and store abort
state. In it ``ld_ready`` is low, and each ``LOAD`` and ``STORE`` that
reaches issue completes at once with status 1 and no effect. The unit,
dispatch and the L2 leave that state together at one point of the operation
stream:

1. After a reset of either domain, the L2 drops every line not yet
   transferred for a ``LOAD`` sent before the restart packet, and sends lines
   only for ``LOAD`` operations sent after it.
2. Dispatch sends a restart packet. This is a configuration word with bits 63
   and 52 set, whose other fields are ignored and which produces no
   completion. It answers every reset asserted before it is taken, and no
   later one.
3. The packet waits at issue, in stream order, while the core domain still
   sees the memory domain in reset and until both buffers have emptied. The
   operations behind it wait too. A packet that a later memory reset came
   after passes issue without effect, and the abort state stands until the
   restart that dispatch sends after that reset.
4. At issue it ends the abort state. The load enable reaches ``mem_clk``
   through two flops, ``ld_ready`` rises, and loads and stores run normally
   again.

The packet may be sent while the memory reset is still asserted, and it then
waits at issue until the release. A memory reset that falls close to the
``core_clk`` edge that takes a restart may count for it or not, so dispatch
must keep a restart out of the window that *Grosbeak-VALU interface*,
"Resets", gives before each fall of ``mem_rst_n``. A restart taken more
than 300 ps before the fall never answers that reset, and one taken at the
first ``core_clk`` edge after the fall, or later, always does.

A reset of the memory domain alone does not stop the core domain. A ``LOAD``
that was waiting at issue completes with status 1 and leaves its register
unchanged, and one that had issued completes normally with status 0. A
``STORE`` issued before the core domain saw the reset completes with status
0, and a later one with status 1. Load lines accepted but not yet taken by a
``LOAD`` are dropped. After a reset, ``st_*`` carries the lines of the
``STORE`` operations before it in order, up to some line, and none after
that. No such line leaves once ``mem_rst_n`` has fallen, and none after the
third ``mem_clk`` cycle after ``core_rst_n`` falls. The full rules are in
*Grosbeak-VALU interface*, "Resets", and the cases behind them in *Design
review*, rows 7, 15, 16, 23, 24 and 55 to 57. The bench runs
``test=core_reset``, ``test=mem_reset``, ``test=powerup``,
``test=restart_order``, ``test=restart_edge``, ``test=restart_late`` and
``test=reset_writes`` cover
them (*Testbenches*, "Top bench").

Test mode and scan chains
-------------------------

The unit has full scan with the kit's SDFH flops, 43,116 of them on 18
chains (r55). Only the eight flops of the four reset synchronizers are left
off, since no scan flop in the kit has an asynchronous reset. The clock gates
take ``scan_en`` as their test enable, so gated registers shift too.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clock ports
     - resets
   * - functional
     - 0
     - 0
     - 740.7 ps and 1,000 ps
     - through the synchronizers
   * - shift
     - 1
     - 1
     - 10 ns on each
     - straight from the pins, held high

Chains 0 to 15 shift on ``core_clk`` and chains 16 and 17 on ``mem_clk``. No
chain crosses between the clocks, so both test clocks may come from one
source. Each ``core_clk`` chain runs through two chains of one lane, and a
lockup latch (``DLLx1_ASAP7_75t_L``, 32 in all) sits at each lane
``scan_out``. The latch passes its bit in the low half of the clock and adds
no cycle. Every SDFH flop inverts, so a chain of odd length returns its input
inverted. No chain ends on the first flop of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - lane chains
     - length (flops, r55)
     - output
   * - 0
     - ``core_clk``
     - ``u_lane_0`` 0 and 1
     - 2,592
     - true
   * - 1
     - ``core_clk``
     - ``u_lane_0`` 2 and 3
     - 2,593
     - inverted
   * - 2
     - ``core_clk``
     - ``u_lane_0`` 4 and 5
     - 2,593
     - inverted
   * - 3
     - ``core_clk``
     - ``u_lane_0`` 6 and 7
     - 2,594
     - true
   * - 4
     - ``core_clk``
     - ``u_lane_1`` 0 and 1
     - 2,592
     - true
   * - 5
     - ``core_clk``
     - ``u_lane_1`` 2 and 3
     - 2,593
     - inverted
   * - 6
     - ``core_clk``
     - ``u_lane_1`` 4 and 5
     - 2,594
     - true
   * - 7
     - ``core_clk``
     - ``u_lane_1`` 6 and 7
     - 2,593
     - inverted
   * - 8
     - ``core_clk``
     - ``u_lane_2`` 0 and 1
     - 2,592
     - true
   * - 9
     - ``core_clk``
     - ``u_lane_2`` 2 and 3
     - 2,594
     - true
   * - 10
     - ``core_clk``
     - ``u_lane_2`` 4 and 5
     - 2,593
     - inverted
   * - 11
     - ``core_clk``
     - ``u_lane_2`` 6 and 7
     - 2,593
     - inverted
   * - 12
     - ``core_clk``
     - ``u_lane_3`` 0 and 1
     - 2,593
     - inverted
   * - 13
     - ``core_clk``
     - ``u_lane_3`` 2 and 3
     - 2,593
     - inverted
   * - 14
     - ``core_clk``
     - ``u_lane_3`` 4 and 5
     - 2,593
     - inverted
   * - 15
     - ``core_clk``
     - ``u_lane_3`` 6 and 7
     - 2,594
     - true
   * - 16
     - ``mem_clk``
     -
     - 813
     - inverted
   * - 17
     - ``mem_clk``
     -
     - 814
     - true

The lengths are those of the stitch report of r55 (``scan_chains.rpt`` of
the build, written by ``flow/scan_stitch.tcl``) and include the lane chains
below, which are the same in all four lanes.

.. list-table::
   :header-rows: 1

   * - lane chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - length (flops, r55)
     - 1,125
     - 1,125
     - 1,126
     - 1,125
     - 1,125
     - 1,126
     - 1,125
     - 1,126

The scan shift check simulated the routed netlists, and all chains returned
their patterns (18 top chains and 8 lane chains, r55). The check and its
conditions are described in *Project checks*, "Scan shift". Sign-off timed
shift mode at 10 ns. The shift paths have 4.65 ns of setup slack at SS, and
hold is met by 4.0 ps at FF (r55). The worst setup slack of that mode,
73.5 ps at SS, is on the reset path from ``mem_rst_n`` to
``u_mem_in_reset_sync``, whose 250 ps bound holds in both modes (r55).

``scan_en`` and ``scan_mode`` must be 0 in functional use, and ``scan_in``
may then be tied to 0. They are meant to change only between shift and
capture. Sign-off holds both constant in each mode and does not time them.
The flow bounds the path from each pin to its registers to one core period
(740.7 ps), without a hold check, and ``scan_en`` reaches its loads through
a buffer tree built after placement.

Capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is timed in neither
mode, because the functional mode holds ``scan_mode`` at 0 and shift mode
holds ``scan_en`` at 1. There are no test patterns or coverage figures yet.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - level
     - net
     - layer
     - pin shapes
   * - ``valu_top``
     - ``VDD``, ``VSS``
     - M9
     - 24 straps each over the die's whole height, at a pitch of 10.8 um
       (r55)
   * - ``valu_lane``
     - ``VDD``, ``VSS``
     - M6
     - 90 shapes each (r55), met by the top's M7 straps at a pitch of
       5.4 um

Sign-off feeds the unit from the M9 straps alone. The supply is 0.7 V at
TT. The plan splits the static drop of 3% per rail into 1.0% inside the
lane, fed from its M6 pins, and 2.0% at the top, fed from M9
(*Grosbeak-VALU plan*, "Power, Vt and layers").

.. list-table::
   :header-rows: 1

   * - share
     - limit (planned)
     - ``VDD``
     - ``VSS``
   * - lane, from its M6 pins
     - 1.0%
     - 0.906% (r55)
     - 0.894% (r55)
   * - top, from its M9 pins, with the lanes' power
     - 2.0%
     - 0.995%, 6.96 mV, at ``u_lane_0`` (r55)
     - 1.215%, 8.50 mV, at ``u_lane_2`` (r55)
   * - both
     - 3.0%
     - 1.90% (r55)
     - 2.11% (r55)

The analysis is static, holds each M9 strap at the ideal supply over its
whole length and takes the power of the workload run (``test=workload`` at
TT, functional mode). The 3% is the unit's alone, so the DSP's grid must hold
the M9 straps at the supply, and any drop in it comes on top. The sign-off
configuration names no feed points. The top's grid step also lists feed
points on the M9 straps every 48.3 um, sized for a planned 3.0 W/mm2 at 10 mA
a point (``flow/valu_top/pdn.tcl``). Sign-off does not read them. The unit's
measured 822.2 mW on 0.103 mm2 (r55) is 8.0 W/mm2, and it draws about 1.17 A
on each net, far more than the listed points were sized for.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - planned figure
     - counted by sign-off
   * - ``fakeregfile_64x64``, lane register file
     - 16 a lane, 64 in all
     - 1.5 mW each
     - 143.1 mW of the lane's 172.3 mW (r55)
   * - ``fakeregfile_64x64``, line buffer
     - 16
     - 1.0 mW each
     - 119.2 mW of the top's own 132.9 mW (r55)

The unit takes 822.2 mW in all, the top's own 132.9 mW and 172.3 mW for
each lane (r55). Sign-off counts a macro with what its timing view states
and the planned figure of ``[power] macro_mw`` in ``signoff/*.limits.toml``.
The kit's register file is a stand-in, so power and drop are estimates.

Lane partition
--------------

``valu_lane`` is 127.872 x 150.120 um (r55). It is hardened once, and the
top places the same layout four times. All signal pins lie on one edge, the
pin edge (north in the lane's frame), on M5, 0.024 um wide and 1.44 um deep.
Each slice's quarter of ``ldw_data`` and ``std_data`` sits above its slice,
and the control pins take every third M5 track (0.144 um) in the middle of
the edge. A band of 1.08 um along the pin edge is kept clear of the lane's
own wires on M1 to M4 and M6, so the top's router can reach the pins there.
Since this pin band came in (r13) the top routes onto the lane pins without
a violation (0 in r55). The supply pins are on M6. The full port list is in
*Grosbeak-VALU interface*, "Lane partition interface".

.. list-table::
   :header-rows: 1

   * - pins
     - bits
     - dir
     - outside (ps, planned)
   * - ``core_clk``
     - 1
     - in
     - clock
   * - ``core_rst_n``
     - 1
     - in
     - 444.4
   * - ``iss_*``
     - 119
     - in
     - 444.4
   * - ``ldw_valid``, ``ldw_reg``, ``ldw_half``, ``ldw_cq``, ``ldw_data``
     - 143
     - in
     - 444.4
   * - ``std_valid``, ``std_data``
     - 129
     - out
     - 444.4
   * - ``rdp_valid``, ``rdp_data``
     - 65
     - out
     - 444.4
   * - ``wbk_valid``, ``wbk_reg``, ``wbk_cq``
     - 42
     - out
     - 444.4
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - 444.4
   * - ``scan_en``
     - 1
     - in
     - 0

Every lane port is registered next to its pin, in a 12 um band under the pin
edge. The lane's constraints give the top 60% of the period on each side of
the pins (444.4 ps), counted from the mean arrival at the lane's registers.
That leaves the lane 296 ps (planned) for the wire between pin and register,
the register's setup or clock to output, and its share of skew. The top
spends its 444 ps on the spine register, up to about 150 um of spine wire
(about 80 ps with repeaters) and the 22 ps of uncertainty. ``scan_en`` has
nothing outside, because the lane fans it out within the period. Outside
shift mode the top does not check setup into the lanes' ``scan_in``, which
no register reads while ``scan_en`` is 0.

In the lane's sign-off of r55 its clock reaches its registers 245.6 ps
after its ``core_clk`` pin on average at SS (181.7 ps at TT, 146.0 ps at
FF), its 639 port registers lie within 20.9 ps of that mean, and it has
52.0 ps of setup slack at SS and 4.8 ps of hold slack at FF. The top's clock
tree places the lane's clock pin by the latency that the abstract stage
writes (see `Lane clocks`_).

The top is signed off with the lanes as their timing views. The unit is also
timed flat, with the lanes' own netlists and parasitics in place of the
views (``make check-flat-timing``, *Project checks*, "Flat timing"), and the
release run repeats this check. Its worst slack over both clocks in r55, in
ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - functional
     - 55.1
     - 11.9
     - 195.4
     - 4.0
   * - shift
     - 4,648.6
     - 11.9
     - 4,809.8
     - 4.0

The worst hold path at FF ends in the top, at the scan input of
``u_sequencer.u_scoreboard.count[123][3]``, in both modes. It is the top's
own worst hold path, for which the top's sign-off gives the same 4.0 ps
(r55). The worst setup path at SS in the functional mode ends in
``u_lane_3``, at ``gen_array[0].u_array.sum4[63]``. The flow
writes the lane's LEF and its Liberty views at SS, TT and FF, one corner per
session, and the hand-off carries them.

.. list-table::
   :header-rows: 1

   * - instance
     - lower-left corner (um)
     - orientation
     - pin edge
   * - ``u_lane_0``
     - 0, 0
     - R0
     - north, at y = 150.120
   * - ``u_lane_1``
     - 132.192, 0
     - R0
     - north, at y = 150.120
   * - ``u_lane_2``
     - 0, 246.240
     - MX
     - south, at y = 246.240
   * - ``u_lane_3``
     - 132.192, 246.240
     - MX
     - south, at y = 246.240

The placement follows ``flow/valu_top/floorplan.tcl`` and the figures are
those of r55. MX mirrors the north lanes top to bottom, so all four pin edges
face the spine and the slices keep their west to east order. The west and
east lanes stand 4.32 um apart, which keeps the east lanes on the M5 tracks
and the sites (0.432 um). The spine is the 96.12 um between the lanes' pin
edges. The load buffer's eight macros stand in a row on the north side of
the spine and the store buffer's on the south side, each 8 um off the
lanes' pin edges as four back-to-back pairs (R0 and MY) with 8 um channels.
Dispatch, sequencer and completion sit at the spine's west end beside the
core ports, and the reduction tree in the middle, between the four lanes'
reduction pins.

Open items
----------

Some figures rest on estimates or on checks that see only part of the
design. These are known limits of the kit and the method, not misses:

- ``fakeregfile_64x64`` has a typical timing view only. Both levels'
  constraints derate its cell delays by 10% each way (0.90 early, 1.10 late)
  at every corner, in place of the 5% of the other cells, and sign-off marks
  the paths through it as estimates. This covers the lanes' register
  files and the line buffers.
- Power and drop rest on the stand-in macro's figures (see `Supplies`_) and
  on activity from a run without cell delays, which leaves out glitches.
- One set of extraction rules serves the slow and the fast corner.
- LVS traces the metal to the cells' pins, since the kit has no LVS deck,
  and takes the register files and the lanes as their LEF pins.
- Equivalence was proven with ``scan_en``, ``scan_mode`` and the lanes' scan
  inputs at 0, and capture in test mode is not timed.

The table holds the rows of ``signoff/pending``. The stage margins compare
the timing that each stage of the flow works with against sign-off's
extraction, so they bear on the flow and not on the delivered layout. Every
stage of both levels is within its margin (r55). At the top the worst
endpoints read 11.4 ps less slack than extraction at synthesis (margin
75 ps), 7.9 ps more at the floorplan (75 ps), 1.5 ps less at placement
(37 ps), 25.5 ps more at the clock tree (30 ps) and 7.9 ps more at global
route (20 ps). The clock tree stage comes closest to its margin. On its
routes the global-route stage's design repair buffers nets that are long
or run into or over the lanes, which the placement's estimates do not show.
The tree stage times on those estimates, so it sees more slack than
extraction finds on paths that later get such buffers. In r47 this left it
41.8 ps over extraction at ``u_reduce.half_data[20]``, past its margin. Its
worst endpoint on the layout of r52 is
``u_sequencer.u_scoreboard.count[2][4]``, at 25.5 ps (r55).

The check that compares the flow's wire calibration with extraction layer by
layer (*Project checks*, "Wire R and C") finds every layer of the lane
within 2.4% (r55). At the top every layer but M7 is within 2.0%. The
calibration's M7 capacitance reads 3.6% above the top's extraction with a
fit error of 1.33%, so it is within 5% only without twice the fit error,
which the check reports as undecided (r55). The top's calibration was fitted
on r25 and r26. The calibrations fitted on r52, alone and with r53, opened
the tree stage's margin again on the layouts built with them (r53 and r54),
so the release keeps the old calibration and lists M7 as open.

.. list-table::
   :header-rows: 1

   * - key
     - open item
     - run
   * - ``flow_valu_top_place_setup_core_clk``
     - placed timing on the placement's estimates misses zero by 3.1 ps at
       2 endpoints (``op_data[39]`` to ``u_dispatch.d_overlap[2]`` and
       ``[1]``), within the specification's bound of about 5% of the period
       (37 ps) but short of the project's own check. The delivered layout
       meets setup by 53.1 ps at SS.
     - r55
   * - ``check_rc_valu_top_capacitance``
     - the calibration's M7 capacitance is 3.6% above the top's extraction
       (0.15649 against 0.15104 fF/um on 1,823 nets) with a fit error of
       1.33%, which the check reports as undecided
     - r55
