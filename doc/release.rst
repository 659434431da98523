Release 1.0
===========

Release 1.0 of Grosbeak-VALU is the four-lane SIMD arithmetic unit at
1.35 GHz on ASAP7, built in two levels: the lane partition ``valu_lane``,
placed four times, and the top ``valu_top``. It is the layout of the
release run r47, built from a fresh clone at commit 8670d28 by one
``make signoff`` (``runs/r47_stage_margins.rst``).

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

The release run r47 took 2,494 s on one machine at six threads,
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
     - +42.6
   * - hold slack, FF (ps)
     - +4.8
     - +4.8
   * - port registers from the mean arrival, worst corner (ps, limit 37.0)
     - 20.9
     - 31.1
   * - power (mW, TT, workload run)
     - 172.3
     - 822.3 with the four lanes
   * - static IR drop, VDD / VSS
     - 0.91% / 0.89%
     - 0.99% / 1.21% with the lanes' power (summed 1.90% / 2.11%)
   * - instances after the ECO stage (``make count-cells``)
     - 78,829
     - 46,558, the four lane instances among them
   * - SLVT share (limit 28%)
     - 24.4%
     - 8.6%
   * - wire R and C before extraction (within 5%)
     - every layer within 2.4%
     - every layer within 2.2%
   * - stage margins
     - every stage within
     - synthesis, floorplan, placement and global route within; the clock
       tree stage open

The flat timing of the whole unit, with both levels' netlists and
parasitics, passes in both modes at SS and FF (setup +35.9 ps at SS, hold
+4.9 ps at FF).

The project's own checks on the same build: the routed gate, scan shift of
the routed netlists (8 lane and 18 top chains), the four-state reset,
equivalence of the last netlist of each level with its RTL, the SLVT share,
the summed IR drop, the hand-off manifest, the abstract against the lane's
DEF and the timing views against the lane. Every one passed. The correlation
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

- Stage margin of the top's clock tree stage. The tree stage exceeds its
  margin at one of the 1,000 worst endpoints, ``u_reduce.half_data[20]``
  (41.8 ps against 30). The global-route stage's design repair buffers nets
  that its routes find long or into or over the lanes, which the tree
  stage's placement estimates do not show, and two such buffers cost this
  path 42 ps after the tree stage. Without that repair every stage was
  within its margin, but the top's M2 capacitance moved by up to 11%
  between layouts and no wire calibration held (r48 to r50). Every other
  stage of the top, and every stage of the lane, is within its margin.

- Placed timing of the top. On the placement's estimates the top misses
  zero by 12.1 ps at 21 endpoints of the reduction, within the
  specification's bound for placed timing (about 5% of the period, 37 ps)
  but short of the project's own check (``make ci``), which holds placement
  to zero. It came with the gates' leads and the data inputs' hold buffer
  before the tree (r43); r39 placed at +27.3 ps. With ideal clocks a gate's
  latency also reaches the registers behind it, so before the tree the
  dispatch's output gate's 468 registers are timed 103.7 ps early. This is
  not yet corrected.

Weaknesses that pass:

- The top's port register ``spine_rd_reg_b[3][4]`` is 31.1 ps from the
  mean clock arrival at SS, against the limit of 37.0 ps. The tree stage
  left it 47.9 ps from the mean on its estimates, and in r44 and r46, whose
  later stages moved the clock, it ended over the limit.
- The top's extracted wire capacitance moves from one layout to the next,
  and the calibration read M2 between -3.1% and +3.9% of extraction over
  r36 to r41. A change of the top can therefore leave a layer undecided
  against the fit error, as in r40 and r41; the layout of r47 has every
  layer within its bound.
- The top's mutant survivor 24 (a register-file read enable stuck at 1)
  survives sign-off's bench, which cannot take the read assertion that
  catches it in the project's own bench runs (``tb/README.rst``).
