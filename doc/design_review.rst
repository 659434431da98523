Design review
=============

The design review took the requirements and the plan alone, before design
work, and worked concrete cases through them. A second reading of the plan
followed with five more cases (rows 12 to 16). The fixes for rows 13 and 14
moved every lane resource under the sequencer's control, which changed the
architecture, so the specification was worked through again for cases of the
same kind (rows 17 to 27). The closure of both levels added the findings of
rows 28 to 41, from layouts, sign-off runs and the benches' mutants. Rows
42 to 54 come from later layouts, and rows 55 to 57 from cases at the reset
rules in which legal input broke the interface. The table keeps every
finding, the fix that is
now in the plan and the specification (``doc/plan.rst``,
``doc/interface.rst``), and the bench run or flow run that covers it. Bench
runs are named by their plusargs (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One busy bit per register is cleared by the first of several writes in
       flight. Ten chained MACs to v4 issue in cycles 0 to 9 and a store of
       v4 follows: the first write report frees v4 and the store reads the
       sum after six MACs. A load's first half frees its register too early.
     - serious
     - The scoreboard counts outstanding writes per register (one per integer
       result, one per FP32 element, two per load) and frees it at zero.
     - top bench ``test=directed``: a MAC chain followed at once by a store
       and by an add of its vd, a load followed at once by a reader, an FP32
       operation followed at once by a reader
   * - 2
     - The accumulator forwarding rule did not say "immediately". In a G = 4
       chain array 0 receives v4, v6, v4 and the third MAC adds into v6's
       sum. Threads interleaved on one array fail the same way.
     - serious
     - A MAC chains only when the micro-operation fired just before on that
       array was a MAC of the same thread to the same vd. The 128 rate is
       claimed for G = 2 single-thread chains.
     - ``test=directed``: MAC chains at G = 4 and 8, two threads interleaved
       on one array
   * - 3
     - The reduction tree added lane slices at element width. An int8 sum of
       128 elements of 100 (12,800) wraps to 144 per byte.
     - serious
     - Each lane widens every element to 64 bits before it sums, and the top
       combines the four 64-bit partials.
     - ``test=directed``: sums of all-maximum and all-minimum elements at 8,
       16, 32 and 64 bits, signed and unsigned
   * - 4
     - FP32 missed the 12-cycle bound when eight elements were gathered into
       one write (14 to 16 cycles).
     - serious
     - FP32 is issued as element micro-operations, two a cycle, each written
       through the word mask when done. The recount gives 11.
     - bench latency check on every isolated MAC, int8 multiply and FP32
       operation (accept to completion at most 5 + W + n - 1 with W of 8 and
       12)
   * - 5
     - At ``LANE_ARRAYS`` = 1 the 128 MACs per cycle can never be met.
     - serious
     - The goal is 16 MACs per array per cycle, from the workload's
       ``int8_macs_per_cycle`` over ``arrays``.
     - ``test=workload`` figures, judged by the sign-off goal
   * - 6
     - Striping by r mod 4 reaches 128 only for one operand placement. With
       va = v4 and vb = v8 both operands sit in one bank.
     - serious
     - The conflict-free placement (vb = va + 2 modulo 4) is stated, and an
       operation's own bank conflicts count as contention.
     - ``test=workload`` uses the conflict-free placement; ``test=directed``
       checks conflicting placements
   * - 7
     - A reset of one domain alone broke the untagged in-order streams: a
       memory reset with one line of a load in the buffer hangs or shifts
       every later load, and a core reset alone lets stale lines fill the
       emptied buffer.
     - serious
     - Either reset empties both buffers and aborts loads and stores; the
       dispatch stage and the L2 drop outstanding transfers (see row 15 for
       the restart point).
     - ``test=core_reset``, ``test=mem_reset``
   * - 8
     - Register groups ran past v63 into another thread.
     - serious
     - Groups wrap modulo 64 within the thread in the address, the scoreboard
       and the chain records.
     - ``test=directed``: G = 8 at vd = 60 for every thread with another
       thread's v0 to v3 live
   * - 9
     - Sixteen generated macros in one row did not fit a 140 um lane.
     - serious
     - All 80 macros are the kit's ``fakeregfile_64x64`` with an own model,
       and the lane is laid out in four bit slices with a column of four
       macros each.
     - first lane placement (``runs/``) and ``scripts/check_floorplan.tcl``
   * - 10
     - The ``cells`` limits allow levels larger than the sign-off machine can
       run.
     - serious
     - ``LANE_ARRAYS`` is set at the first synthesis so that every level stays
       under about 110,000 cells.
     - first synthesis counts in ``runs/``
   * - 11
     - ``red_ready`` was held to 330 ps where the reduction interface has
       370 ps.
     - minor
     - Every port of the completion and reduction interfaces is held to
       370 ps.
     - sign-off ``sdc`` check
   * - 12
     - A MAC after a load to its accumulator used the stale value in the
       cell: MAC to r8, load of r8, MAC to r8 on the same array chained and
       ignored the loaded value. A write to r8 from the other array between
       the MACs failed the same way.
     - serious
     - The chain record of an array is cleared by a load to its register and
       by a fire on the other array that writes it, so the later MAC waits
       for a zero count and reads r8 from the register file.
     - ``test=directed``: MAC, load, MAC to r8; MAC on array 0 with an
       array 1 write to r8 between
   * - 13
     - An older read was not protected from a younger write: an unchained MAC
       reading r0 and r4 (both bank 0) was followed by a load of r4, whose
       write could land before the MAC's delayed read.
     - serious
     - Every read happens at a fixed time after issue (two cycles after the
       lane pins), bank conflicts are serialized at issue rather than in the
       lane, and a load write reaches the bank in the same cycle as the reads
       of its own issue cycle, where the macro returns the old data. A younger
       write can therefore never pass an older read.
     - ``test=directed``: unchained MAC on r0 and r4 followed at once by a
       load of r4
   * - 14
     - The lanes could not stall the sequencer or the load writes: a G = 2 MAC
       chain writing banks 0 and 1 every cycle against loads into bank 0
       overflowed any lane queue.
     - serious
     - The sequencer owns every bank read, bank write and array result path:
       it reserves each write for its exact cycle and issues nothing that
       would collide, so the lanes never need to stall and have no queues.
     - ``test=directed``: long G = 2 MAC chain with steady loads of another
       thread into the same banks; adds reading r0 and r4 back to back;
       assertions in ``valu_top`` on bank writes
   * - 15
     - After a memory reset, a load waiting in the skid buffer took the lines
       of the next load for good, because the VALU, dispatch and the L2 had
       no common restart point.
     - serious
     - Every reset sets an abort state: each load and store that reaches
       issue completes with status 1 and ``ld_ready`` stays low until a
       restart packet, which dispatch sends once the L2 has dropped its
       outstanding transfers.
     - ``test=mem_reset``, ``test=core_reset``
   * - 16
     - A reset of one domain reached running logic in the other
       asynchronously, so the load buffer's read pointer could clear in part
       in one cycle.
     - serious
     - A domain's reset reaches the other only as a level through a two-flop
       synchronizer, and the buffer pointers cross through three flops, so
       the far side sees the reset first and every flop it clears changes on
       one edge.
     - ``test=mem_reset``, ``test=core_reset``; sign-off ``crossings``
   * - 17
     - Sixteen ``RED`` operations issued back to back with ``red_ready`` low:
       results reach the queue about twelve cycles after issue, so a check of
       the queue alone lets about fifteen issue and results are lost.
     - serious
     - A ``RED`` issues only while queued results and ``RED`` operations in
       flight number fewer than four.
     - ``test=directed`` with ``red_ready`` held low
   * - 18
     - ``ADD v1, v2, v3`` accepted in cycle 0 and ``ADD v4, v1, v1`` in cycle
       1: the second is checked in the cycle in which the first issues and
       sees v1 free.
     - serious
     - The decision for issue cycle c is taken in cycle c - 1 and raises the
       counts at once, so the next decision sees it.
     - ``test=directed`` back-to-back dependent operations; ``test=random``
   * - 19
     - A G = 4 MAC was exempted as chained for v2 and v3 by records that its
       own first pair then replaced, and read stale v2 and v3.
     - serious
     - Only G of 1 or 2 chains, and the record must still match in the fire
       cycle.
     - ``test=directed`` G = 4 and 8 chains after G = 2 chains
   * - 20
     - ``ADD v0, v56, v60`` with G = 8 reads v0 at index 4 after index 0
       writes it; the result depended on bank timing.
     - serious
     - A group whose source range overlaps its destination range at another
       index is illegal (status 2).
     - ``test=directed`` and ``test=random`` overlapping groups
   * - 21
     - A chained MAC after an idle cycle re-added a held stage 1 product if
       stage registers loaded every cycle.
     - serious
     - Stage registers load only with a valid micro-operation.
     - ``test=directed`` MAC chains with gaps
   * - 22
     - ``ADD v0`` issued before ``LOAD v0``: the load's earlier writes landed
       first and the add's result won.
     - serious
     - Every operation, ``LOAD`` included, waits for a zero count on each
       destination (except a chained MAC).
     - ``test=directed`` write-after-write cases
   * - 23
     - A restart packet sent during a long memory reset ended the abort state
       and a following store completed with status 0 while its lines were
       dropped.
     - serious
     - A restart waits at issue until the memory reset has ended and both
       buffers are empty.
     - ``test=mem_reset`` with a restart during the reset
   * - 24
     - A reset asserted between edges left ``op_ready`` and ``ld_ready`` high
       until the next edge, so a transfer could be taken and lost.
     - serious
     - The reset synchronizer's output gates the handshake outputs, which fall
       at once; a core reset can leave ``ld_ready`` high for up to three
       memory cycles, and lines taken then are dropped with the buffer.
     - ``test=core_reset``, ``test=mem_reset``
   * - 25
     - FP32 elements 6 and 7 used operands read three cycles before their
       fire, 14 cycles from operand read to write-back.
     - serious
     - Every FP32 and wide-multiply pair reads its own operands.
     - latency check in the bench on every FP32 operation
   * - 26
     - The specification had no write-back bypass, which the requirements
       ask for, so a dependent operation waited for the write report.
     - serious
     - The lane's operand slots take the written words of a write to the
       entry they read in the same cycle, and the scoreboard releases a count
       so that a dependent read meets the write.
     - ``test=random`` dependent chains; lane bench bypass cases
   * - 27
     - The plan had no floorplan, port budgets, area or IR split.
     - minor
     - Derived in ``doc/plan.rst`` from the first synthesis.
     - ``runs/``
   * - 28
     - The top's router left 33 violations at the lanes' pin edges (r12f):
       its via pads on control pins 0.096 um apart met each other or the
       lane's abstract, whose M4 and M6 obstructions reached within 24 nm of
       the edge, because the lane routed its own wires there.
     - serious
     - The lane closes a band of 1.08 um along the pin edge to its own wires
       on every layer but M5, its pins reach 1.44 um down so that it takes
       them below the band, and control pins stand 0.144 um apart.
     - r13 and later: the top's route ends with no router violation;
       ``make check-abstract``
   * - 29
     - The top's grid fed the lanes through M7 and M8 straps every 10.8 um,
       and the lanes dropped 2.35% of VDD with their power counted (r12f).
     - serious
     - M7 and M8 straps every 5.4 um over the whole die, sized in
       ``doc/plan.rst``.
     - sign-off's ir check of the top; the grid trials of r13
   * - 30
     - A lane scan chain ended on a flop whose output also fed the lane's
       logic, so the ``scan_out`` port met logic with no buffer (r13).
     - minor
     - Every lane chain leaves through a buffer of its own.
     - sign-off's electrical check of the lane
   * - 31
     - The deeper lane pins cut the M5 straps, and the row under them was
       fed through 8 strap vias instead of 47 (7.49% of VDD, r13).
     - serious
     - The rows are cleared to 0.1 um below the pins' ends.
     - sign-off's ir check of the lane
   * - 32
     - The east buffer macros' read clocks hung on late tree nets, so their
       inputs took 146 ps of hold buffers and missed setup by 9.1 ps (r13).
     - serious
     - The macros' clock buffers may reach 160 um for an early tree net.
     - sign-off's slack check of the top
   * - 33
     - The flow's constraints gave ``scan_en`` and ``scan_mode`` their input
       delay from the registers' mean arrival, which the bound from the pin
       kept, so 19 ends missed by up to 419 ps after the tree and 1,268
       buffers went onto the shift enable's tree (r12f).
     - minor
     - Their input delay counts from the clock's edge, as the resets' does.
     - the clock tree stage's report; ``make count-cells``
   * - 34
     - With a minimum input delay of 0, every lane boundary register took
       hold buffers at its D pin, and those on the reset's loads cost their
       setup (-1.7 ps, r13).
     - serious
     - Hold repair mends only the ends that miss its margin (row 35), and
       the ECO stage sizes the ends left short of setup. A minimum input
       delay of 15 ps, the least clock to output of the top's launching
       registers, was tried (r14, r15) and dropped, because the lane's
       locked port limits hold its inputs from 0 (sign-off's sdc check).
     - sign-off's slack check of the lane; ``make check-flat-timing``
   * - 35
     - Hold repair padded ends that already met its margin: 2,372 buffers
       for 10 short ends at the top's global route (r12f).
     - minor
     - Hold repair mends only the ends that miss the margin
       (``tools/tools.mk``).
     - ``make count-cells``
   * - 36
     - A bank write reservation left standing through a core reset held
       the bank's first write one cycle (mutant 96 of r12f survived).
     - minor
     - No design change; the bench checks the latency of such a write.
     - ``test=reservations``
   * - 37
     - A register-file read enable stuck at 1 changes no output (mutant 24
       survives).
     - minor
     - No design change; an assertion bound to every lane checks that a
       macro reads only two cycles after its bank was asked for. Sign-off's
       bench may not reach inside the design, so it runs in ``make sim``
       only.
     - ``tb/valu_lane_reads.sv``
   * - 38
     - One wire fit served both levels, and the lane routes denser: its
       capacitance before extraction was 9 to 28% low, and the clock tree's
       estimates put the dispatch's gated branch 80 ps later than
       extraction did (r13).
     - serious
     - Each level has its own calibration, fitted on its routed database
       (``make fit-rc``).
     - ``make check-rc``, ``make check-margins``, ``doc/correlation.rst``
   * - 39
     - The clock tree stage moved late port registers onto nearby early
       tree nets without a bound, and hung 44 of them on one BUFx12 leaf,
       whose 83 clock pins then saw 61.5 ps of slew at TT against 60 ps
       (r16).
     - minor
     - One tree net takes at most eight moved port registers
       (``settings(cts,port_net_moves)``).
     - sign-off's clocks check of the top
   * - 40
     - The clock tree stage left the scan ports out of its port
       registers, but the constraints time them in functional mode too, so
       sign-off counts the chains' end registers among the port registers.
       Two of them were clocked 68 ps after the mean at SS (r17).
     - serious
     - The scan ports' registers are held to the port bound like the
       others, and the test controls, which the functional mode holds at 0,
       are left out. The registers furthest from the mean are moved first.
     - sign-off's clocks check of the top
   * - 41
     - The tree builder balances a lane's clock pin by the view's clock
       tree paths to its first and last register, not by the registers'
       mean latency, and left the lanes' registers 30 ps after the top's at
       SS (r23). Flat, the port budgets count from the mean over both, and
       ``cmp_thread[0]`` missed hold by 6.1 ps at FF.
     - serious
     - The clock tree stage hangs each lane's clock buffer on the tree net,
       and gives it the size, that brings the lane's registers to the top's
       mean, from the latency that the lane's abstract stage writes.
     - ``make check-flat-timing`` (r26, r28)
   * - 42
     - The ECO stage's SLVT recovery swaps every cell whose paths keep
       30 ps of setup slack. It comes after global route, the last stage
       that the stage margins judge, and took lane paths that global route
       had at 83 ps down to 33 ps, past the placement and clock tree
       margins (r16 to r28).
     - minor
     - A swapped cell has to keep 65 ps (``settings(eco,vt_margin)``), which
       leaves the stages' 1,000 worst endpoints within their margins.
     - ``make check-margins LEVEL=valu_lane`` (r29, r35)
   * - 43
     - The port budgets count from the register that the SDC finds nearest
       the clock's mean as it is read. The global route, detailed route and
       ECO stages read it before their parasitics, and the ECO stage read
       the dispatch inputs 22 ps better than sign-off, which missed setup
       by 9.0 ps (r31).
     - serious
     - Those stages and the stage margin check read the SDC again once
       their wires are loaded (``views_constraints``).
     - sign-off's slack check of the top (r32, r33, r35)
   * - 44
     - The clock tree stage moved single port registers, but not those
       behind a clock gate that came late. The load line gate's registers
       arrived 57.6 ps after the mean at SS (r29), past sign-off's 37 ps.
     - serious
     - A clock gate whose port registers lie over 10 ps from the mean on
       average is hung on the tree net that brings them to it.
     - sign-off's clocks check of the top (r30 to r33, r35)
   * - 45
     - Before the tree the top's port paths are timed from an ideal edge,
       and after it from the mean arrival taken late at the launch and
       early at the capture, so the derates take a tenth of the latency
       (about 40 ps at SS) from every port path that the early stages did
       not see.
     - minor
     - The flow's port delays before the tree carry that share.
     - ``make check-margins LEVEL=valu_top`` (r33, r35)
   * - 46
     - The tree stage balances the lanes' registers against the top's at SS
       only. At FF they came 23.6 ps after the top's mean, and flat, where
       the port budgets count from the mean over both, the top's outputs
       missed hold by 5.1 ps at ``scan_out[0]`` (r35), which the top's own
       sign-off passed.
     - serious
     - The ECO stage repairs hold at the top's outputs with that offset
       added, from the lanes' clock pins and the lane's latency at FF
       (``settings(eco,flat_outputs)``).
     - ``make check-flat-timing`` (r36)
   * - 47
     - The synthesis stage was timed by the layout tool on the synthesized
       netlist without wires. It read the top's dispatch paths up to 104 ps
       better than extraction (r36), where synthesis's own timing of the
       same netlist, with its wires estimated from the area, read none more
       than 6 ps better.
     - minor
     - Synthesis writes the stage's endpoints from its own timing, with the
       constraints' derates (``tools/hooks/synth_endpoints.tcl``).
     - ``make check-margins LEVEL=valu_top`` (r37 to r41)
   * - 48
     - Before the tree only the top's port paths carried the derates' share
       of the tree's latency. Register paths across the spine, whose clocks
       part near the root, lost it after the tree, and r36's floorplan read
       the reduction's register paths up to 88 ps better than extraction.
     - minor
     - The stages before the tree carry the share as setup uncertainty on
       every path of the clock (40 ps on ``core_clk``, 27 ps on
       ``mem_clk``).
     - ``make check-margins LEVEL=valu_top`` (r37, r39)
   * - 49
     - With ideal clocks a clock gate's enable is timed against the
       registers' edge, while after the tree the gate's clock pin comes 55
       to 177 ps ahead of its registers. r36's floorplan read the dispatch's
       output gate enable 95 ps better than extraction.
     - minor
     - The stages before the tree give every gate's clock pin a latency of
       -50 ps, the least lead, which the tree stage takes off again. Left
       on, it hid the gated registers from the tree builder, and they lay
       491 ps apart (r38). The gate with 468 registers still missed the
       floorplan and placement margins, until row 51.
     - ``make check-margins LEVEL=valu_top`` (r39 to r41)
   * - 50
     - The top's global route rebuilt the logic behind two dispatch inputs
       into their input buffers, and the ECO stage then put in new port
       buffers after its last repair, which cost 24 ps of setup (r37).
     - minor
     - Input buffers stay at their pins through every repair of the top
       (``settings(keep_port_buffers)``), and the ECO stage adds none.
     - the top's ECO report (r39)
   * - 51
     - A clock gate's lead after the tree grows with the tree below it: on
       r39's layout the configuration gates of 12 registers led the
       registers' mean by 51 ps, the reduction's output gate of 64 by 81 ps
       and the dispatch's output gate of 468 by 99 ps, against 50 ps on
       every gate before the tree. Placement read the dispatch's output gate
       enable 54.7 ps better than extraction.
     - minor
     - Before the tree each gate leads by 15 ps and 10 ps for each doubling
       of the registers on its output net (``constraints/valu_top.sdc``).
     - ``make check-margins LEVEL=valu_top`` (r43: placement worst 26.3 ps)
   * - 52
     - The data inputs have minimum delays of 0 against the registers' mean
       arrival, and after the tree most of their paths carry a hold buffer
       at the port (r39: 429 of op_data's 444 worst paths, 36 ps on average
       at SS), which no stage before the tree has.
     - minor
     - Before the tree the data inputs carry one hold buffer's delay (35 ps)
       on their maximum delay.
     - ``make check-margins LEVEL=valu_top`` (r43)
   * - 53
     - The floorplan stage timed its endpoints without wires. r43's top
       floorplan read a sequencer path 83 ps better than extraction, where
       synthesis, with wires estimated from the area, read it 30 ps worse.
     - minor
     - The floorplan stage times its endpoints on a trial placement, made
       after its database is written, so the layout does not change.
     - ``make check-margins`` at both levels (r44: top floorplan worst
       31.1 ps, lane 6.1 ps)
   * - 54
     - The ECO stage's clock buffer for slew, put in after global route,
       moved a lockup latch's clock 34 ps earlier, and global route read
       that latch 28 ps better than extraction (r43).
     - minor
     - The global-route stage gives clock pins over 160 ps of slew on its
       routes a clock buffer before its repairs, as the ECO stage does over
       130 ps on extracted wires; the global routes read those pins 23 to
       26% above extraction. At 130 ps it buffered the whole branch and a
       port register ended 45.2 ps from the mean (r44).
     - ``make check-margins LEVEL=valu_top``, sign-off's clocks check
       (r45)
   * - 55
     - A restart accepted before a memory reset ended that reset's abort
       state. Five ``RED`` operations wait with ``red_ready`` low, a restart
       P0, ``LOAD A`` to v8 and ``STORE A`` queue behind them, and a memory
       reset R1 comes 30 to 60 cycles later. Once the results drain, P0
       issues after R1, ``LOAD A`` takes the lines that the L2 sends for the
       ``LOAD B`` behind the next restart and completes with status 0, and
       ``LOAD B`` waits at issue for good.
     - serious
     - A restart answers only the resets asserted before it was taken.
       Dispatch marks a restart that a memory reset came after, and it
       passes issue without ending the abort state.
     - ``test=restart_order``
   * - 56
     - A restart taken at the first ``core_clk`` edge after ``mem_rst_n``
       fell issued before the core domain saw the reset, ended nothing, and
       the ``LOAD`` and ``STORE`` behind it aborted during the reset. The
       abort state then stayed set until a restart that the protocol never
       sends.
     - serious
     - A restart issues from the second edge after it was taken, when every
       memory reset that fell before that edge has reached ``mem_in_reset``.
       A reset that falls close to the edge may count either way, and the
       specification gives that window as a limit on the restart.
     - ``test=restart_edge``, and ``test=restart_late`` for resets that fall
       after the restart
   * - 57
     - A reset's assertion reached the synchronous clears of a line buffer's
       write side on different edges. The load buffer's write pointer could
       clear while its input register still held a line, which the macro
       then wrote into entry 0 under a ``LOAD`` that had booked it, and the
       ``LOAD`` completed with status 0 and the wrong line. A core reset did
       the same to the store buffer, and an older ``STORE``'s line left on
       ``st_*`` replaced by a newer one.
     - serious
     - The macro write enables are held off by the writing domain's reset
       level, so no line is written from the first edge at which the reset
       is asserted. The far side acts on a pointer changed at such an edge
       only after it sees the reset level.
     - the bench's buffer write assertion (``tb/valu_buffer_writes.sv``)
       with ``test=reset_writes``
