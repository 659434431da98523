Release 1.1
===========

Release 1.1 of Grosbeak-VALU is the four-lane SIMD arithmetic unit at
1.35 GHz on ASAP7, built in two levels: the lane partition ``valu_lane``,
placed four times, and the top ``valu_top``. It is the layout of the
release run r55, built from a fresh clone at commit 930d1f6 by one
``make signoff`` (``runs/r55_reset_repair.rst``).

Changes since release 1.0
-------------------------

Release 1.1 repairs three faults at the reset rules, each of which broke the
interface with legal input (*Design review*, rows 55 to 57):

- A restart answers only the resets asserted before it was taken. Before, a
  restart that waited at issue across a later memory reset ended that
  reset's abort state, and a ``LOAD`` behind it could take another
  ``LOAD``'s lines with status 0.
- A restart taken at the first ``core_clk`` edge after ``mem_rst_n`` fell
  now waits for the reset's release. Before, it issued at once and the
  abort state then stayed set.
- No line buffer macro is written while its domain's reset is asserted.
  Before, a reset's assertion could reach the write side's clears on
  different edges and write a stray line into a booked entry.

``mem_rst_n`` is bound to 250 ps on its way to the core domain's in-reset
synchronizer, and the interface gives the window around a fall of
``mem_rst_n`` in which a restart must not be taken. The interface and the
integration notes also state the clocks' behaviour during resets, the store
buffer's capacity, the line ports' bit order, ignored register fields, the
reduction outputs' hold and the transfers that the L2 drops at a restart.
The lane is unchanged, and the top was laid out again from the repaired RTL.

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL of both levels and the register-file model
     - ``rtl/``, ``models/``
   * - benches, with the reference model and the test lists
     - ``tb/``, ``tb/README.rst``
   * - constraints of both levels, functional and shift mode
     - ``constraints/``
   * - the layout flow, its settings by level and the technology set-up
     - ``flow/``, ``scripts/techsetup.tcl``, ``doc/setup.rst``
   * - the project's own checks
     - ``scripts/``, ``doc/checks.rst``
   * - sign-off configurations, the locked limits and the open items
     - ``signoff/``
   * - hand-off views of both levels, with a manifest
     - ``make handoff``, ``doc/handoff.rst``
   * - integration notes
     - ``doc/integration.rst``
   * - set-up and correlation record
     - ``doc/setup.rst``, ``doc/correlation.rst``
   * - run records, pictures and sign-off excerpts
     - ``runs/``

No layout, netlist, SPEF or GDS is committed. ``make signoff`` rebuilds
every view from the committed files, and ``make handoff`` collects them.

Figures of the release run
--------------------------

The release run r55 took 2,436 s on one machine at six threads,
from an empty ``build/`` to the correlation record, and ended with status
0. Both levels ended their whole sign-off runs in ``SIGNOFF PASS``
(``runs/signoff_valu_lane.txt``, ``runs/signoff_valu_top.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``valu_lane``
     - ``valu_top``
   * - setup slack, SS (ps)
     - +52.0
     - +53.1
   * - hold slack, FF (ps)
     - +4.8
     - +4.0
   * - port registers from the mean arrival, worst corner (ps, limit 37.0)
     - 20.9
     - 25.5
   * - power (mW, TT, workload run)
     - 172.3
     - 822.2 with the four lanes
   * - static IR drop, VDD / VSS
     - 0.91% / 0.89%
     - 0.99% / 1.21% with the lanes' power (summed 1.90% / 2.11%)
   * - instances after the ECO stage (``make count-cells``)
     - 78,829
     - 45,984, the four lane instances among them
   * - SLVT share (limit 28%)
     - 24.4%
     - 11.3%
   * - wire R and C before extraction (within 5%)
     - every layer within 2.4%
     - R within 0.1%, C within 2.0% from M2 to M6; M7 C +3.6%, undecided
       against its fit error, open
   * - stage margins
     - every stage within
     - every stage within

The flat timing of the whole unit, with both levels' netlists and
parasitics, passes in both modes at SS and FF (setup +55.1 ps at SS, hold
+4.0 ps at FF).

The project's own checks on the same build: the routed gate, scan shift of
the routed netlists (8 lane and 18 top chains), the four-state reset,
equivalence of the last netlist of each level with its RTL, the SLVT share,
the summed IR drop, the hand-off manifest, the abstract against the lane's
DEF and the timing views against the lane. Every one passed, apart from the
top's M7 capacitance, which is open. The correlation
record is ``doc/correlation.rst``.

Known limitations
-----------------

- ``fakeregfile_64x64`` has a typical timing view only. Its delays are
  derated by 10% each way at every corner, and sign-off marks the paths
  through it as estimates. Its power is the stand-in figure of the plan.
- Power and IR drop rest on activity from a run without cell delays, so
  glitch power is left out.
- One set of extraction rules serves the slow and the fast corner.
- The kit has no LVS deck. Sign-off traces the GDS's metal to the cells'
  pins and takes the register files and the lanes as their LEF pins.
- The kit has no antenna rules, so no antenna check ran.
- Equivalence and the RTL comparison hold the scan enables and the lanes'
  scan inputs at 0, and capture in test mode is not timed.
- The crossings check judges structure only. Gray coding and the stability
  of crossing data rest on the benches.

Open items
----------

The items below stand in ``signoff/pending`` with their figures and the
attempts made.

- The top's M7 capacitance before extraction. The calibration is 3.6% above
  extraction with a fit error of 1.33%, so within 5% only without twice the
  fit error, which the check reports as undecided. The top's upper layers
  move by 4 to 5% between layouts, and both refits tried (r53, r54) opened
  the clock tree stage's margin again. Every other layer of both levels is
  within its bound.

- Placed timing of the top. On the placement's estimates the top misses
  zero by 3.1 ps at two ``op_data`` paths into the dispatch, within the
  specification's bound for placed timing (about 5% of the period, 37 ps)
  but short of the project's own check (``make ci``), which holds placement
  to zero. It came with the gates' leads and the data inputs' hold buffer
  before the tree (r43); r39 placed at +27.3 ps. With ideal clocks a gate's
  latency also reaches the registers behind it, so before the tree the
  dispatch's output gate's registers are timed about 100 ps early. This is
  not yet corrected.

Weaknesses that pass:

- A memory reset that falls from the ``core_clk`` edge that takes a restart
  to 300 ps after it may count for that restart either way. The interface
  forbids a restart there, and the bench checks both sides of the window in
  zero-delay simulation only (on r52 the boundary lay between 102 and
  263 ps after the edge).
- The check that no line buffer macro is written while its domain's reset
  is asserted is an assertion that the bench's file list binds into the
  design. ``make sim-resets`` and ``make ci`` run it, but sign-off's bench
  cannot take it.
- The top's mutant survivor 24 (a register-file read enable stuck at 1)
  survives sign-off's bench, which cannot take the read assertion that
  catches it in the project's own bench runs (``tb/README.rst``).
