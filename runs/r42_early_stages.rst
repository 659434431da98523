r37 to r42: the early stages' view of the top's clock tree
===========================================================

After r36 both levels signed off, and the open items were three of the
top's stage margins (synthesis 95 endpoints over, floorplan 13, placement 4)
and its M7 capacitance (undecided). The lane was not changed: its layout in
every run below has the DEF checksum of r36's. r37 to r41 rebuilt the top
in the working folder and ran sign-off's parasitics, slack and clocks items
on each (``signoff run ... --only``), with the stage margin and wire checks
on the same parasitics.

What the early stages missed (r36)
----------------------------------

The 95 synthesis endpoints over the margin in r36 were read one by one on
the extracted top. Three causes made up the gap, in about equal numbers of
endpoints:

- Dispatch paths from ``op_data``. Timed by the layout tool on the
  synthesized netlist, they had no wires. ``op_data[42]`` to
  ``d_rest_mask[101]`` took 165.6 ps of logic at synthesis and 246.2 ps
  extracted (a 40 ps buffer on the long input wire, repair buffers on a net
  of fan-out 26), which left 93 ps of the 103 ps gap. Some carried a hold
  buffer at the input as well (44 to 68 ps).
- Register paths in the reduction unit. ``half_data`` launched at 377 ps
  and ``entry_data`` captured at 326 ps at SS. Of the 51 ps, the derates
  take about 28 ps after the common tree's credit, and the rest is skew.
  Before the tree only port paths carried the derates' share.
- Clock gate enables. The dispatch's output gate had its clock 145 ps
  before the register that drives its enable, where the ideal clock gives
  both the same edge.

.. code-block:: text

   GAP  103.6 synth 175.3 ext  71.7 HB 68.1 launch 381.9 capture 336.4 from op_data[53] to u_dispatch.d_vd_hot[20]
   GAP  102.0 synth 149.4 ext  47.4 HB  0.0 launch 377.3 capture 326.2 from u_reduce.half_data[64] to u_reduce.entry_data[0][15]
   GAP   95.2 synth 153.4 ext  58.1 HB  0.0 launch 391.5 capture 246.2 from u_dispatch.d_multi to u_dispatch.u_out_gate.u_icg/ENA

Synthesis itself did not read these paths so well. Its own timing of the
same netlist, with ideal clocks and its wires estimated from the area, put
every one of the 1,000 worst endpoints within 6 ps of extraction or below
it. The stage margin had been taken on a timing that no stage of the flow
uses.

The changes (r37 to r39)
------------------------

- Synthesis writes ``synth.endpoints`` from its own timing, with the
  constraints' derates (r37).
- Before the tree the top's constraints carry the derates' share of the
  tree's latency as setup uncertainty on every path, 40 ps on ``core_clk``
  and 27 ps on ``mem_clk``, in place of the port delays alone (r37).
- Every clock gate's clock pin gets -50 ps of latency before the tree, the
  least that any gate leads its registers by after the tree (55 ps for the
  configuration gates of 12 registers, up to 177 ps for a line gate of 512
  in r37). In r38 the latency stayed on through the tree stage and hid the
  gated registers from the tree builder (3,140 clock pins timed as ideal,
  registers 491 ps apart, setup -241 ps after the ECO stage). The tree
  stage now takes it off before it builds the tree (r39).
- In r37 global route rebuilt the logic behind ``op_data[38]`` and
  ``op_data[59]`` into their input buffers. The ECO stage then gave both
  inputs new buffers after its last repair, which cost 24 ps, and sign-off
  read +14.5 ps. The top now keeps its input buffers at their pins through
  every repair, and the ECO stage adds none (r39).

The per-gate lead was tried twice more. r40 gave each gate 15 ps and 10 ps
for each doubling of its registers: the dispatch's output gate passed, but
the configuration gates' enables then missed placement by 53 ps behind 84 ps
of hold buffers on the reset input's path. r41 gave every gate 80 ps, and
synthesis and placement rebuilt the top so that the reduction's register
paths missed the floorplan at 60 endpoints and the clock tree margin at 45.
r39 is taken.

.. list-table::
   :header-rows: 1

   * - top
     - r36
     - r37
     - r39
     - r40
     - r41
   * - synthesis (75 ps)
     - 95 (103.6)
     - 0 (45.6)
     - 0 (12.2)
     - 0 (11.1)
     - 0 (24.8)
   * - floorplan (75 ps)
     - 13 (94.8)
     - 3 (85.0)
     - 1 (99.9)
     - 1 (78.7)
     - 60 (90.7)
   * - placement (37 ps)
     - 4 (39.6)
     - 1 (38.3)
     - 2 (54.7)
     - 4 (53.3)
     - 5 (42.8)
   * - clock tree (30 ps)
     - 0 (19.6)
     - 0 (28.9)
     - 0 (28.4)
     - 0 (15.6)
     - 45 (56.3)
   * - global route (20 ps)
     - 0 (18.1)
     - 9 (28.3)
     - 0 (12.9)
     - 0 (3.7)
     - 0 (8.6)
   * - R and C, M2 to M7
     - M7 +2.2%, undecided
     - all within
     - all within
     - M3 +3.4%, undecided
     - M2 +3.9%, undecided
   * - setup / hold, sign-off (ps)
     - +42.4 / +5.1
     - +14.5 / +4.8
     - +32.1 / +5.3
     - +36.3 / +4.2
     - +30.9 / +4.7

Each cell gives the endpoints over the margin and the worst excess in ps.
r38 is left out, as its tree was broken.

What stays open
---------------

In r39 the floorplan misses at one endpoint and placement at two, all at
clock gate enables:

.. code-block:: text

   OPEN margin valu_top floorplan: worst 99.9 ps over the extracted (144.0 against 44.1) at u_dispatch.u_out_gate.u_icg/ENA, 1 of 1000 endpoints outside
   OPEN margin valu_top place: worst 54.7 ps over the extracted (98.9 against 44.1) at u_dispatch.u_out_gate.u_icg/ENA, 2 of 1000 endpoints outside

The dispatch's output gate leads its 468 registers by about 110 ps after
the tree and gets 50 ps before it. A larger lead for the large gates moved
the misses elsewhere (r40, r41). The extracted capacitance of the top's
layers also moves from layout to layout, and the calibration read M2
between -3.1% and +3.9% of extraction over r36 to r41, so that any change
of the top can leave one layer undecided. r39's layout has every layer
within its bound.

The release run r42
-------------------

r42 rebuilt both levels from a fresh clone at commit d33474c, with
``make signoff RUN=r42`` as one command. It took 2,290 s and exited with
status 0. The lane's layout equals r36's and the top's equals r39's (the
same DEF checksums). Both levels ended their whole sign-off runs in
``SIGNOFF PASS``, the top's record check within 2% of ``runs/signoff.csv``
(19 of 19 items):

.. code-block:: text

   SIGNOFF PASS valu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS valu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat func slow core_clk setup: WNS 30.9 ps at u_dispatch.d_vd_hot[52]$_DFF_P_/D, parasitics of build/signoff
   PASS flat func fast core_clk hold: WNS 4.9 ps at u_lane_2/gen_array[1].u_array.wide3[186]$_DFF_P_/SI, parasitics of build/signoff
   check_rc valu_top: 12 pass, 0 fail, 0 open
   check_margins valu_top: 3 pass, 0 fail, 2 open

.. list-table::
   :header-rows: 1

   * - top
     - r36
     - r42
   * - setup at SS / hold at FF (ps)
     - +42.4 / +5.1
     - +32.1 / +5.3
   * - port registers from the mean, worst corner (ps, limit 37.0)
     - 35.7
     - 16.6
   * - clock transition at TT (ps)
     - 49.7
     - 32.0
   * - flat timing, setup at SS / hold at FF (ps)
     - +21.1 / +1.3
     - +30.9 / +4.9
   * - instances after the ECO stage
     - 45,079
     - 44,887
   * - SLVT share
     - 13.2%
     - 12.8%
   * - power (mW)
     - 822.1
     - 822.0

Every other own check passed on the same build: the routed gate, scan shift
(8 lane and 18 top chains), the four-state reset, the SLVT share, the summed
IR drop (1.90% of VDD and 2.11% of VSS), equivalence of each level's last
netlist with its RTL (EQUIVALENT), the hand-off manifest (22 files), the
abstract (13 items) and the timing model (39 items).
``doc/correlation.rst`` is generated from r42.
