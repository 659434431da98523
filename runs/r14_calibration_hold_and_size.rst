r14: wire calibration, hold repair and the unit's size
======================================================

r14 rebuilds the lane and the top with each level's own wire figures and
the fixes that r13's quick sign-off runs called for. The lane was built
three times on the way (r14a to r14c, below); r14c and the top built on its
views are the layouts of this record. Quick sign-off runs
(``--only slack,electrical,routing,ir,clocks`` and ``lvs`` at the top)
judged them, and the flat timing check read their sign-off parasitics.

Changes since r13
-----------------

- Each level estimates wires with its own per-layer figures, fitted by
  ``make fit-rc`` on r13's routed databases (``doc/setup.rst``).
- The lane's rows are cleared to 0.1 um below the pins' ends, so the M5
  straps reach every remaining rail (r13 dropped 7.49% of VDD there).
- Each lane scan chain leaves through a buffer of its own.
- The top's macro clock buffers may reach 160 um for an early tree net.
- The top's ``scan_en`` and ``scan_mode`` count their flow input delay from
  the clock's edge.
- The ECO stage sizes setup ends that are short of 3 ps on extracted wires.
- The lane's inputs hold from 15 ps after the clock (r14b), and hold repair
  mends only the ends that miss the margin, with 8 ps in the lane's ECO
  stage (r14c).

.. list-table::
   :header-rows: 1

   * - lane run
     - change
     - standard cells after ECO
     - setup / hold FF after ECO (ps, flow)
   * - r14a
     - calibration, rows, scan-out buffers, ECO sizing, reset hold from 15 ps
     - 75,420
     - +17.4 / +6.0
   * - r14b
     - every input holds from 15 ps
     - 76,832
     - +2.3 / +5.1
   * - r14c
     - hold repair mends only missed ends, ECO hold margin 8 ps
     - 74,769
     - +19.7 / +7.2

r14b's ECO stage found 71 ends short of hold at FF, the worst a lane
output, and inserted 1,517 hold buffers, which cost 29 ps of setup on the reset
inputs. The layout tool's hold repair pads every end that lies near the
margin unless told otherwise; in r12f the top's global route had put 2,372
buffers in for 10 short ends. Its option for mending only the missed ends
now stands in ``tools/tools.mk``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12 / r12f
     - r14
   * - lane standard cells after ECO
     - 76,994
     - 74,769
   * - top standard cells after ECO
     - 46,993
     - 43,774
   * - lane setup / hold FF (flow, extracted)
     - +9.2 / +6.4 (sign-off)
     - +19.7 / +7.2
   * - top setup core / mem (flow, extracted)
     - -2.2 (sign-off)
     - +39.2 / +76.1
   * - top hold FF core / mem (flow)
     - +7.7 (sign-off)
     - +5.7 / +6.1
   * - lane IR drop VDD / VSS (sign-off)
     - 0.91% / 0.89%
     - 0.91% / 0.89%
   * - top IR drop VDD / VSS (sign-off)
     - 2.35% / 2.11% (lanes' power counted)
     - 0.82% / 0.90% (lanes' power not counted)
   * - flat setup / hold, SS and FF
     - -3.1 / +5.4
     - +24.9 / +5.6

.. code-block:: text

   valu_lane r14 (quick run)
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed

   valu_top r14 (quick run; each FAIL line is a stale pending row only)
   FAIL  electrical   13 of 15 items passed
   FAIL  slack        42 of 43 items passed
   FAIL  lvs          7 of 8 items passed
   FAIL  routing      6 of 13 items passed
   FAIL  ir           2 of 4 items passed

Wire figures
------------

``make check-rc`` on r14's final databases, estimates against extraction:

.. list-table::
   :header-rows: 1

   * - layer
     - lane C (r13 fit)
     - top C (r13 fit)
   * - M2
     - +0.2%
     - +6.8%
   * - M3
     - +2.9%
     - +12.6%
   * - M4
     - +2.5%
     - +5.0%
   * - M5
     - +0.9%
     - +7.4%
   * - M6
     - -0.6%
     - +6.2%
   * - M7
     - (not routed)
     - +3.9%

The lane held within 2.9% on a layout routed with its own r13 figures.
The top did not: r14's top is sparser than r13's (43,774 standard cells
against 47,522, with fewer hold and shift-enable buffers), so it was
refitted on r14. The top routed with that fit (r15's layout) holds within
2.3% on every layer. Resistance agrees within 0.1% at both levels
throughout.

Stage margins
-------------

Against sign-off's SS parasitics of r14:

.. list-table::
   :header-rows: 1

   * - stage
     - lane worst excess (endpoints over)
     - top worst excess (endpoints over)
   * - synthesis (75 ps)
     - -407.3 (0)
     - 139.8 (203)
   * - floorplan (75 ps)
     - -409.0 (0)
     - 109.8 (12)
   * - placement (37 ps)
     - 46.9 (3)
     - 55.0 (1)
   * - clock tree (30 ps)
     - 49.9 (22)
     - 21.3 (0)
   * - global route (20 ps)
     - 23.5 (2)
     - 7.5 (0)

The ends over their margins are synchronous-reset loads, clocked after the
tree up to 36 ps before the registers' mean arrival from which the reset
input's budget counts, and at the top the clock gates' enables, whose
clock pins are ideal before the tree and about 100 ps early after it. These
stay open in ``signoff/pending``.

Size by class
-------------

``make count-cells`` on the layouts of r15, which repeat r14's lane:

.. list-table::
   :header-rows: 1

   * - class
     - lane, synthesis
     - lane, after ECO
     - top, synthesis
     - top, after ECO
   * - logic from synthesis and its rebuilds
     - 50,852
     - 49,769
     - 20,679
     - 20,827
   * - registers (scan flops after the floorplan)
     - 9,003
     - 9,003
     - 7,105
     - 7,137
   * - clock gates and clock tree buffers
     - 38
     - 512
     - 11
     - 546
   * - hold buffers
     - 0
     - 3,076
     - 0
     - 1,602
   * - timing buffers
     - 0
     - 11,639
     - 0
     - 8,177
   * - slew and wire-length buffers
     - 0
     - 135
     - 0
     - 3,014
   * - port buffers and the shift enable's tree
     - 0
     - 634
     - 0
     - 953
   * - taps, end caps and tie cells
     - 1
     - 3,439
     - 2
     - 2,982
   * - register files and lanes
     - 16
     - 16
     - 20
     - 20
   * - total
     - 59,910
     - 78,223
     - 27,817
     - 45,258

The unit has 335,132 instances placed (r12: 340,695) and 358,146 after the
ECO stage (r12: 370,807), counting each lane four times and the top's own
cells once. Timing buffers are the largest added class at both levels
(11,022 in the lane at placement). They come from the timed placement's
repair, which meets 740.7 ps on the arrays' wide adder trees; a placement
trial on r13's floorplan that kept fewer of them (38,503 instead of 40,428
top cells) moved most into the later repairs. The top's design repair at
global route added 2,649 slew and wire-length buffers; which nets they serve
was not looked into. The plan's
315,000 counted no timing repair, and ``doc/plan.rst`` now gives the
measured count.
