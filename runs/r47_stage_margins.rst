r43 to r50: the top's stage margins and the release run r47
===========================================================

After the release run r42 both levels signed off, and the one open item was
the top's stage margin at two stages: the floorplan exceeded the extracted
slack by more than 75 ps at one endpoint (99.9 ps) and placement by more
than 37 ps at two (up to 54.7 ps), all at clock gate enables. The lane was
not changed: its layout in every run below has the DEF checksum of r36's.
r43 to r46 rebuilt the top, each in a working folder of its own, and ran
sign-off's parasitics, electrical, slack and clocks items on each
(``signoff run ... --only``), with the stage margin and wire checks on the
same parasitics.

What the stages before the tree missed (r39)
--------------------------------------------

r42's top has r39's layout. Its gates, read on sign-off's SS parasitics
against the registers' mean arrival (398.4 ps on ``core_clk``):

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - clock pin (ps)
     - lead on the enable's check (ps)
     - before the tree (ps)
   * - ``u_dispatch.g_config[0..3].u_gate``
     - 12
     - 352.7 to 352.8
     - 51
     - 50
   * - ``u_reduce.u_out_gate``
     - 64
     - 320.0
     - 81
     - 50
   * - ``u_dispatch.u_out_gate``
     - 468
     - 282.5
     - 99
     - 50

The lead on the enable's check is the capture clock's lead on the launch,
with the derates' share of the tree (40 ps, carried before the tree as
uncertainty) taken out. The line and buffer gates of 512 registers come 132
to 139 ps ahead of their clock's mean, and their enables have slack to
spare. The gap between the
stages and extraction at the two output gates was the lead that the stages
did not have, and at the reduction's gate also its input's hold buffers.

The data inputs carry hold buffers after the tree on most of their paths:
of the 1,000 worst setup endpoints in each path group on r39's layout, 429
of op_data's 444 paths had a hold buffer (36 ps on average at SS), all 16 of
red_ready's (45 ps) and 442 of ld_data's 512 (64 ps). The stages before the
tree had none, since the tree's skew is what asks for them.

The changes
-----------

- r43: each gate leads by 15 ps and 10 ps for each doubling of the
  registers on its output net (51, 75 and 104 ps for the three gates above),
  and the data inputs carry one hold buffer's delay, 35 ps, on their maximum
  delay, both before the tree only. Placement came within its margin. The
  floorplan then read 11 endpoints up to 83.3 ps better than extraction, at
  a sequencer path (``u_sequencer.cq_count[3]``) that synthesis, with wires
  estimated from the area, read at 37.2 ps and the floorplan, without wires,
  at 150.5 ps (67.2 ps extracted). The tree stage exceeded its margin at one
  endpoint and global route at one: the ECO stage's clock buffer for slew
  took four macro clock buffers off ``clknet_4_3__f_core_clk`` after global
  route, and the lockup latch ``scan_lockup_4_1``, on a branch that stayed
  on the lighter net, got its clock 34 ps earlier.
- r44: the floorplan stage times its endpoints on a trial placement, made
  as the placement stage makes its first one after the stage's database is
  written, so the layout is r43's. The global-route stage gives clock pins
  over the ECO stage's 130 ps on its routes a clock buffer before its
  repairs. Floorplan and global route came within their margins. The global
  routes read that net's pins 23 to 26% above extraction (163.8 to 185.6 ps
  against 132.8 to 146.9 ps), so the stage took all eight pins, the buffer
  delayed the whole branch, and the port register
  ``spine_rd_reg_b[3][4]`` ended 45.2 ps from the mean, over sign-off's
  37.0 ps.
- r45: the global-route stage's bound is 160 ps, which takes the pins that
  extraction finds over 130 ps. It buffered three, the ECO stage none, and
  sign-off's clocks passed. Every stage but the tree came within its margin.
- r46, not taken: the tree stage repaired again on a first global route, so
  that it would see the global-route stage's design repair. The global-route
  stage routed anew and put 804 more buffers on 752 nets, the tree stage then
  exceeded its margin at 13 endpoints (34.9 ps), and a port register ended
  54.0 ps from the mean.

.. list-table::
   :header-rows: 1

   * - top
     - r39
     - r43
     - r44
     - r45
     - r46
   * - synthesis (75 ps)
     - 0 (12.2)
     - 0 (0.3)
     - 0 (7.6)
     - 0 (5.6)
     - 0 (-6.6)
   * - floorplan (75 ps)
     - 1 (99.9)
     - 11 (83.3)
     - 0 (31.1)
     - 0 (29.5)
     - 0 (22.1)
   * - placement (37 ps)
     - 2 (54.7)
     - 0 (26.3)
     - 0 (28.7)
     - 0 (27.1)
     - 0 (26.8)
   * - clock tree (30 ps)
     - 0 (28.4)
     - 1 (45.0)
     - 1 (43.9)
     - 1 (41.8)
     - 13 (34.9)
   * - global route (20 ps)
     - 0 (12.9)
     - 1 (28.2)
     - 0 (12.5)
     - 0 (5.7)
     - 0 (5.9)
   * - R and C, M2 to M7
     - all within
     - all within
     - all within
     - all within
     - all within
   * - setup / hold, sign-off (ps)
     - +32.1 / +5.3
     - +39.1 / +5.2
     - +38.6 / +5.7
     - +42.6 / +4.8
     - +41.0 / +6.5
   * - sign-off's clocks
     - pass
     - pass
     - port register 45.2 ps
     - pass
     - port register 54.0 ps

Each cell gives the endpoints over the margin and the worst excess in ps.
r45 is taken.

What stays open
---------------

The tree stage reads ``u_reduce.half_data[20]`` 41.8 ps better than
extraction (103.3 against 61.5 ps), against its margin of 30 ps. The path
runs through the reduction's select net and a 48 um wire in the spine. On
its routes the global-route stage's design repair finds nets long or over
the lanes that the placement's estimates do not show: in r45 it found
1,083 long wires and 2,685 nets into or over the lanes, and put 3,387
buffers on 2,874 nets and 2,141 new sizes, two of the buffers on this path.
On the placement's estimates these nets meet every limit. Design repair on r45's tree database, on the
placement's estimates, changed nothing, and repairing on a first global
route inside the tree stage (r46) moved the excess to 13 other endpoints.
The item stays in ``signoff/pending``.

Placed timing
-------------

The project's check of placed timing (``scripts/check_flow.py``, run by
``make ci`` and not by ``make signoff``) reads the top's ``4_place.rpt`` of
r43 to r47 at -12.1 ps on ``core_clk`` (21 endpoints, from
``u_reduce.half_data[82]`` to ``u_reduce.entry_data[3][62]``), where r39
placed at +27.3 ps. Placement's setup repair stops at -28.6 ps inside its
rounds, at ``st_valid``. The miss is within the specification's bound for
placed timing (about 5% of the period, 37 ps) and stands in
``signoff/pending``. A probe on r47's placement found that with ideal
clocks the latency set on a gate's clock pin reaches the registers behind
it: before the tree the dispatch's output gate's 468 registers launch and
capture 103.7 ps early. Set to 0 at the gates' outputs, they stay at the
edge, and placement then reads -91.9 ps at that gate's enable, from
registers behind the same gate. No placement has been rebuilt with that
correction.

The release run r47
-------------------

r47 rebuilt both levels from a fresh clone at commit 8670d28, with
``make signoff RUN=r47`` as one command. It took 2,494 s and exited with
status 0. The lane's layout equals r36's and the top's equals r45's (the
same DEF checksums). Both levels ended their whole sign-off runs at the
release bars in ``SIGNOFF PASS``, the top's record check within 2% of
``runs/signoff.csv`` (written by the record run of r45):

.. code-block:: text

   SIGNOFF PASS valu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS valu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS margin valu_top floorplan: worst 29.5 ps over the extracted (76.7 against 47.2) at u_dispatch.g_config[3].value[8]$_SDFF_PP1_/D, mean -86.7, margin 75 ps, 0 of 1000 endpoints outside
   PASS margin valu_top place: worst 27.1 ps over the extracted (80.0 against 52.9) at u_reduce.u_out_gate.u_icg/ENA, mean -56.7, margin 37 ps, 0 of 1000 endpoints outside
   OPEN margin valu_top cts: worst 41.8 ps over the extracted (103.3 against 61.5) at u_reduce.half_data[20]$_DFFE_PP_/D, mean -16.1, margin 30 ps, 1 of 1000 endpoints outside, listed as check_margins_valu_top_cts
   check_margins valu_top: 4 pass, 0 fail, 1 open
   check_rc valu_top: 12 pass, 0 fail, 0 open
   PASS flat func slow core_clk setup: WNS 35.9 ps at u_dispatch.d_overlap[2]$_DFF_P_/D, parasitics of build/signoff
   PASS flat func fast core_clk hold: WNS 4.9 ps at u_lane_1/gen_array[1].u_array.wide3[186]$_DFF_P_/SI, parasitics of build/signoff

.. list-table::
   :header-rows: 1

   * - top
     - r42
     - r47
   * - setup at SS / hold at FF (ps)
     - +32.1 / +5.3
     - +42.6 / +4.8
   * - port registers from the mean, worst corner (ps, limit 37.0)
     - 16.6 (FF)
     - 31.1 (SS, ``spine_rd_reg_b[3][4]``)
   * - clock transition at TT (ps)
     - 32.0
     - 32.6
   * - flat timing, setup at SS / hold at FF (ps)
     - +30.9 / +4.9
     - +35.9 / +4.9
   * - cells after synthesis
     - 27,547
     - 28,094
   * - instances after the ECO stage
     - 44,887
     - 46,558
   * - SLVT share
     - 12.8%
     - 8.6%
   * - power (mW)
     - 822.0
     - 822.3

The lane's figures equal r42's. Every other own check passed on the same
build: the routed gate, scan shift (8 lane and 18 top chains), the
four-state reset, the SLVT share, the summed IR drop (1.90% of VDD and 2.11%
of VSS), equivalence of each level's last netlist with its RTL, the hand-off
manifest, the abstract and the timing model. ``doc/correlation.rst`` is
generated from r47.

The port register ``spine_rd_reg_b[3][4]`` is the top's weak point on the
clock: the tree stage's port register balance left it 47.9 ps from the mean
on its estimates (r43's tree, which r45 shares), sign-off reads it 31.1 ps
from the mean at SS, and in r44 and r46, whose later stages moved the
clock, it ended 45.2 and 54.0 ps from the mean.

After the release run: the global-route stage without design repair (r48 to r50)
--------------------------------------------------------------------------------

On r45's tree database, timed on the global routes, the top's worst setup
slack is +16.6 ps and ``u_reduce.half_data[20]`` has 95.2 ps. The
global-route stage's design repair takes them to -146.1 and 45.2 ps, which
its timing repair brings back only to its 20 ps margin. r48 left the design
repair out at the top (the lane kept it): the ECO stage's design repair on
extracted wires then buffered 8 nets, every stage came within its margin
(the tree stage at 11.8 ps), and sign-off's slack, electrical and clocks
items passed (setup +52.6 ps, hold +5.4 ps), with 41,538 cells at the top
against r45's 44,604. But the top's extracted capacitance left the
calibration: M2 +5.8%, M7 +7.7% and M3 undecided. Fitted again on r48
(r49), every stage stayed within its margin (the tree stage at 26.7 ps), but
M2 read -8.7%; pooled over r48 and r49 (r50), M2 read +8.1% and M3 -5.6%.
Without the design repair the top's extracted M2 capacitance moved by up to
11% from one layout to the next (0.1920 to 0.2140 fF/um over r48 to r50),
against a bound of 5% with twice the fit error, so no calibration held. r47's layout, with the design repair,
stays the release.

.. list-table::
   :header-rows: 1

   * - top
     - r48
     - r49
     - r50
   * - calibration
     - r26 with r25 (as r45)
     - r48
     - r48 with r49
   * - stage margins over
     - none (tree stage 11.8 ps)
     - none (tree stage 26.7 ps)
     - not run
   * - R and C, M2 to M7
     - M2 +5.8%, M7 +7.7%, M3 undecided
     - M2 -8.7%, M3 undecided
     - M2 +8.1%, M3 -5.6%, M7 undecided
   * - setup / hold, sign-off (ps)
     - +52.6 / +5.4
     - +44.6 / +5.4
     - not run
