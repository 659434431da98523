Release 1.0
===========

Release 1.0 of Grosbeak-VALU is the four-lane SIMD arithmetic unit at
1.35 GHz on ASAP7, built in two levels: the lane partition ``valu_lane``,
placed four times, and the top ``valu_top``. It is the layout of the
release run r36, built from a fresh clone at commit 76fafcc by one
``make signoff`` (``runs/r36_margins.rst``).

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

The release run r36 took 2,617 s on one machine at six threads,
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
     - +42.4
   * - hold slack, FF (ps)
     - +4.8
     - +5.1
   * - port registers from the mean arrival, SS (ps, limit 37.0)
     - 20.9
     - 35.7
   * - power (mW, TT, workload run)
     - 172.3
     - 822.1 with the four lanes
   * - static IR drop, VDD / VSS
     - 0.91% / 0.89%
     - 0.99% / 1.21% with the lanes' power (summed 1.90% / 2.11%)
   * - instances after the ECO stage (``make count-cells``)
     - 78,829
     - 45,079, the four lane instances among them
   * - SLVT share (limit 28%)
     - 24.4%
     - 13.2%
   * - wire R and C before extraction (within 5%)
     - every layer within 2.4%
     - M2 to M6 within 2.6%, M7 undecided
   * - stage margins
     - every stage within
     - clock tree and global route within; synthesis, floorplan and
       placement open

The flat timing of the whole unit, with both levels' netlists and
parasitics, passes in both modes at SS and FF (setup +21.1 ps at SS, hold
+1.3 ps at FF).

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

- Stage margins at the top. Synthesis, the floorplan and placement exceed
  their margins at 95, 13 and 4 of the 1,000 worst endpoints, by up to
  28.6, 19.8 and 2.6 ps, on the ``op_data`` paths into the dispatch
  registers, which gain a port buffer, hold buffers, the scan flops' setup
  and their wires after synthesis. The top's clock tree and global route,
  and every stage of the lane, are within their margins.
- The top's M7 capacitance before extraction reads 2.2% above extraction
  with a fit error of 1.57%, so the 5% bound is undecided. Its extracted
  figure moves by up to 5% from one layout of the top to the next.
- The top's port registers lie up to 35.7 ps from the mean clock arrival at
  SS, against 37.0 ps. It passes, but with less room than in r28 (32.4 ps).
- The flat timing of the unit passes hold at FF by 1.3 ps, at
  ``cmp_status[0]``, after the ECO stage held the top's outputs for the
  lanes' registers, which arrive 23.6 ps after the top's mean at FF.
- The top's mutant survivor 24 (a register-file read enable stuck at 1)
  survives sign-off's bench, which cannot take the read assertion that
  catches it in the project's own bench runs (``tb/README.rst``).
