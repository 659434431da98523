r29 to r36: stage margins, port budgets and the top's wire calibration
=====================================================================

After r28 both levels signed off, and the open items were the stage
margins of both levels and the top's M7 capacitance. This record covers the
runs that went after them, r29 to r34, and the release runs r35 and r36.
r29 to r34
rebuilt the levels in the working folder and ran sign-off's parasitics,
slack and clocks items on each top (``signoff run ... --only``), with the
stage margin and wire checks on the same parasitics.

The lane: the ECO stage's Vt recovery (r29)
-------------------------------------------

The lane's margin misses of r16 to r28 sat at one array cell's result
registers. Their path from ``cell_sat_floor_q`` read 105.0 ps of slack at
the clock tree stage, 83.3 ps at global route and 32.7 ps extracted. Its
cells were SLVT up to global route and LVT in the final netlist: the ECO
stage's SLVT recovery had swapped them, since it swaps every cell whose
paths keep 30 ps. That recovery comes after global route, the last stage
that the margins judge, so any path with more than about 60 ps at an
earlier stage could end 30 ps from the edge.

A swapped cell now has to keep 65 ps (``settings(eco,vt_margin)``). The
stages' 1,000 worst endpoints end near 80 ps (r16: placement 77 ps, clock
tree 82 ps, global route 63 ps), so the recovery leaves them within their
margins. The lane's routed layout is unchanged; the ECO stage swaps 7,476
cells in place of 8,917 and the SLVT share ends at 24.6% (22.7% before).

.. list-table::
   :header-rows: 1

   * - lane stage
     - margin (ps)
     - r28
     - r29
   * - placement
     - 37
     - 39.8 at 4 endpoints
     - 21.3, none outside
   * - clock tree
     - 30
     - 43.8 at 12
     - 26.1, none
   * - global route
     - 20
     - 21.4 at 1
     - 1.5, none
   * - setup at SS (sign-off)
     -
     - +34.0
     - +52.8

From r32 on, the lane's global route, detailed route and ECO stages read
the SDC again on their wires (see below), which changes its layout. That
lane (setup +52.0 ps, hold +4.8 ps, SLVT 24.4%) passes every stage margin
too: placement 16.7 ps, clock tree 24.5 ps and global route -3.2 ps at
worst.

The top: r29 to r31
-------------------

The lane's new views and the wire calibration pooled over r25 and r26 (see
below) rebuild the top, and its clock tree came out differently each time.

- r29 read M7 within 0.2%, but sign-off's port skew failed: the load line
  registers behind ``u_ld_line_gate`` arrived 57.6 ps after the mean at SS
  (limit 37.0). The tree stage moves single late registers only on plain
  branches, and leaves those behind a gate. Its clock tree and global
  route margins failed too (57.8 and 31.1 ps).
- r30 added the move of whole clock gates (commit 51ca9a8). Port skew
  passed, and hold missed by 0.06 ps at FF.
- r31 added port delays before the tree that carry the derates' share of
  the latency (commit fe82ba3). The gate moves worked (dispatch gate
  -19.2 ps to -3.1 ps, load line gate +25.6 ps to +7.9 ps), and placement's
  margin passed, but sign-off found setup -9.0 ps at
  ``u_dispatch.d_rest_mask[250]``, where the ECO stage had read +13.1 ps.

The 22 ps between the ECO stage and sign-off came from the port budgets'
reference. ``at_mean_arrival`` picks the register nearest the clock's mean
as the SDC is read, and the global route, detailed route and ECO stages
read the SDC before their parasitics were loaded. On r31 the ECO stage
counted the dispatch inputs from ``u_reduce.half_data[104]`` (364.5 ps late
arrival at SS), and sign-off from a register at 390.9 ps. The stages now
read the SDC again once their wires are in place, and so does the stage
margin check (commit c9fabb0).

The top: r32 and r33
--------------------

r32 is the top with the reference read again, without the port delays of
r31; r33 has both. Each ran sign-off's parasitics, slack and clocks items.

.. list-table::
   :header-rows: 1

   * - top
     - r26 (release r28)
     - r32
     - r33
   * - setup at SS (ps)
     - +38.9
     - +31.2
     - +42.4
   * - hold at FF (ps)
     - +4.9
     - +4.7
     - +5.1
   * - clocks (port skew)
     - pass
     - pass
     - pass
   * - synthesis margin, endpoints outside
     - 185 (123.4 ps)
     - 70 (111.2 ps)
     - 95 (103.6 ps)
   * - floorplan margin
     - 15 (97.5 ps)
     - 2 (81.0 ps)
     - 13 (94.8 ps)
   * - placement margin
     - 24 (58.9 ps)
     - 12 (78.2 ps)
     - 4 (39.6 ps)
   * - clock tree margin
     - pass (25.3 ps)
     - pass (24.2 ps)
     - pass (19.6 ps)
   * - global route margin
     - pass (4.9 ps)
     - 4 (26.5 ps)
     - pass (18.1 ps)
   * - M7 capacitance
     - -2.7%, undecided
     - +1.5%, pass
     - +2.2%, undecided

r33 is taken. The remaining margin misses of the top lie on the op_data
paths into the dispatch registers. From synthesis to the routed top such a
path gains a port buffer, a hold buffer on a pin that it shares with short
paths (27 to 59 ps at SS), the scan flop's longer setup and its wires, none
of which synthesis sees. Below is the extracted path of r31, with the two
hold buffers:

.. code-block:: text

   17.21  713.98 ^ input_buffer_540540/Y (BUFx6f_ASAP7_75t_SL)
   27.62  741.60 ^ hold20086/Y (HB1xp67_ASAP7_75t_L)
   ...
   50.09  959.35 v _49437_/Y (AO332x1_ASAP7_75t_L)
   59.41 1018.76 v hold20071/Y (HB3xp67_ASAP7_75t_L)
    0.04 1018.81 v u_dispatch.d_rest_mask[250]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)

The top's M7 capacitance (r29 and r34)
--------------------------------------

The top's extracted M7 capacitance moves from layout to layout: 0.1544
fF/um in r25 and 0.1587 in r26. The r25 layout was rebuilt in a clone at
commit ca545df, and read every layer within 0.0% of the r25 calibration,
so it is r25's. ``make rc-rows`` kept its nets, and ``make fit-rc RUN=r26
FIT_WITH=r25=...`` fitted the two together (M7 0.1565 fF/um, fit error
1.03%). r29 then read M7 +0.2%, and r33 +2.2% with a fit error of 1.57%,
undecided. A fit pooled over r25, r26 and r33 (0.1553) gave r34, whose M7
read -3.3% and M2 +4.7%, so it was not taken. The item stays in
``signoff/pending``.

The release run r35
-------------------

r35 rebuilt both levels from a fresh clone at commit cf381b2 in one
``make signoff``. Both layouts came out equal to r33's (the same DEF
checksums), and both levels ended their whole sign-off runs in
``SIGNOFF PASS`` (lane 29 checks, top 30). Every own check passed but the
flat timing, which missed hold at FF in both modes:

.. code-block:: text

   FAIL flat func fast core_clk hold: WNS -5.1 ps at scan_out[0], parasitics of build/signoff
   FAIL flat shift fast core_clk hold: WNS -5.1 ps at scan_out[0], parasitics of build/signoff

Flat, the port budgets count from the mean over all registers, and most of
them are in the lanes. The tree stage balances the lanes' registers against
the top's at SS; at FF they came 23.6 ps after the top's mean, so the top's
outputs had that much less hold flat than in the top's own sign-off. The
ECO stage now repairs hold at the outputs of a clock that reaches the lanes
with that offset added (``settings(eco,flat_outputs)``), from the lanes'
clock pins and the lane's latency at FF. In the top of r33 that took two
hold buffers, and the rest of the layout is unchanged up to detailed route.

The release run r36
-------------------

r36 repeated the release run from a fresh clone at commit 76fafcc, with
``make signoff RUN=r36`` as one command. It took 2,617 s and exited with
status 0. The lane's layout equals r33's and the top's equals the record
run's of 76fafcc (the same DEF checksums). Both levels ended their whole
sign-off runs in ``SIGNOFF PASS``, the top's record check within 2% of
``runs/signoff.csv`` (19 of 19 items):

.. code-block:: text

   SIGNOFF PASS valu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS valu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat func fast core_clk hold: WNS 1.3 ps at cmp_status[0], parasitics of build/signoff
   PASS flat func slow core_clk setup: WNS 21.1 ps at u_dispatch.d_overlap[3]$_DFF_P_/D, parasitics of build/signoff
   PASS margin valu_lane cts: worst 24.5 ps over the extracted (79.8 against 55.4) at gen_array[0].u_array.gen_cell[2].u_cell.pair_sum[5]$_DFF_P_/D, mean -8.7, margin 30 ps, 0 of 1000 endpoints outside
   OPEN margin valu_top synth: worst 103.6 ps over the extracted (175.3 against 71.7) at u_dispatch.d_vd_hot[20]$_DFF_P_/D, mean 48.4, margin 75 ps, 95 of 1000 endpoints outside, listed as check_margins_valu_top_synth
   OPEN rc valu_top M7 C: undecided, within the limit only without twice the fit error, rc_valu_top.tcl 0.15649, extraction 0.15316 fF/um, +2.2%, fit error 1.57%, 2384 nets (limit 5% with twice the fit error), listed as check_rc_valu_top_capacitance

Every own check ran on the same build: the routed gate, scan of 8 lane and
18 top chains, the four-state reset, equivalence of both levels' last
netlists (EQUIVALENT), the SLVT share, the wire and margin checks, flat
timing (20 of 20 items), the summed IR drop (1.90% of VDD and 2.11% of
VSS), the hand-off (22 files, 0 faults), the abstract (13 items) and the
timing views (39 items). ``doc/correlation.rst`` is this run's record. The
items that stay open are those of ``signoff/pending``: the top's synthesis,
floorplan and placement margins and its M7 capacitance. Two figures pass
with little room: the top's port registers reach 35.7 ps of the 37.0 ps
bound, and the flat hold slack is 1.3 ps.

Not run here
------------

r29 to r34 ran only sign-off's parasitics, slack and clocks items, not the
whole run, and no flat timing. r33 had whole record runs of both levels,
and r35 and r36 are whole release runs.
