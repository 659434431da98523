r13: the lanes' pin band and the top's grid over the lanes
==========================================================

r13 rebuilds the lane and then the top with the changes below, and checks
each with a quick sign-off run (``--only slack,electrical,routing,ir``).
No whole sign-off run was made of r13.

The router violations at the pin edges
--------------------------------------

We read the lane's LEF of r12 and the kit's via and layer rules before
changing anything. A via pad of the top on a lane pin is 0.046 um long on
M4 and 0.024 um wide, and the minimum area rule (0.002 um2) stretches it to
0.083 um. The control pins stood 0.096 um apart, so pads on two neighbours
at the same height left 13 nm where the end-of-line rule asks for 40 nm.
The router could only stagger the pads along the pins' 0.384 um, and most of
that depth was closed: the lane's own router used M2 to M6 up to 45 nm from
the edge (1,916 M3 and 772 M4 segments within 1.2 um of it), and the
abstract, bloated by 10 pitches, put M4 and M6 obstructions within 24 to
96 nm of the edge. The top's pads therefore met either each other or the
obstructions.

The fix has three parts, all in the lane:

- The band of 1.08 um along the pin edge is closed to the lane's own
  wires on M1 to M4 and M6 by routing obstructions, which the abstract
  stage removes again before it writes the LEF. The abstract's obstructions
  on those layers now end at 149.06 um, 1.06 um from the edge.
- The pins reach 1.44 um into the lane, below the band. With pins of
  0.384 um inside the closed band, the lane's router reached them by V5 to
  M6 anyway and left 95 violations against the obstructions.
- Control pins stand every third M5 track (0.144 um), which leaves 61 nm
  between pads at the same height.

.. list-table::
   :header-rows: 1

   * - level
     - router violations after route (r12 / r12f)
     - r13
   * - valu_lane
     - 0
     - 0
   * - valu_top
     - 33
     - 0

With no shorts, the top extracts in the flow again, so its ECO stage now
works on extracted wires. Sign-off's routing check of the top found no rule
violation; only the stale pending rows failed. The close view
``valu_top_pin_edge.png`` shows lane 0's control pins with the top's M4
jogs in the open band.

Two things went wrong in the lane. The lane's fill check found 8 M4
spacings between the last rail's via stacks and the band's obstructions,
which started 0.072 um above that rail (now 0.096 um). And the pins, now
reaching 1.44 um down, cut the M5 straps short: the two rails above the
pins' ends kept 8 and 9 of their 47 strap vias, and sign-off read 7.49% of
VDD dropped in the row between them. r14 takes the rows out down to 0.1 um
below the pins' ends; its grid then has 47 or 48 strap vias on every rail.

The top's grid over the lanes
-----------------------------

Sign-off feeds a lane's 245 mA per rail into the top's grid near the lane's
centre. We tried grids on r13's floorplan with the top's power stage and
an OpenROAD session that reads the grid from DEF, sets sign-off's layer
resistances (0.401 ohm a square on M7 to M9, 8.2 ohm a V6 cut), puts the
lanes' power of r12 on the four lanes alone and feeds VDD and VSS from the
M9 straps, as sign-off does. The first row repeats r12f's sign-off figures
exactly. doc/plan.rst gives the arithmetic.

.. list-table::
   :header-rows: 1

   * - M7 pitch (um)
     - M8 pitch (um)
     - worst VDD drop at a lane
     - worst VSS drop at a lane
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

With M7 and M8 at 5.4 um, sign-off's quick run of the r13 top read 0.82% of
VDD and 0.90% of VSS. That run found no whole run of the lane, so it counted
the lanes' macros and no lane power; the trial above, with the lanes' power,
is the better guide until a whole run.

Stage margins in functional mode
--------------------------------

The stages' endpoint lists and the extracted reference now hold the test
inputs at 0. On r13 against sign-off's SS parasitics:

.. list-table::
   :header-rows: 1

   * - top stage
     - margin (ps)
     - worst excess r12f
     - worst excess r13
     - endpoints over r13
   * - synthesis
     - 75
     - 521.0 (ld_ready)
     - 147.0 (d_vd_hot[17])
     - 465
   * - floorplan
     - 75
     - 490.9 (ld_ready)
     - 116.1
     - 99
   * - placement
     - 37
     - 379.6 (ld_ready)
     - 62.3 (d_vd_hot[14])
     - 52
   * - clock tree
     - 30
     - -14.9
     - 80.7 (g_ram[7] ren_in)
     - 9
   * - global route
     - 20
     - -5.1
     - 17.9
     - 0

The dispatch registers that lead the list sit behind the dispatch's output
clock gate, whose branch arrived 80 ps before the registers' mean once the
clock wires were extracted, but within 20 ps of it on the estimates of the
clock tree stage. The estimates' capacitance was off by -12.7% on M5 and
-9.7% on M7 at the top (check_rc on r13), so r14 calibrates each level's
wire figures on r13 (make fit-rc).

Sign-off's quick runs
---------------------

.. code-block:: text

   valu_lane r13
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[4], scan_out[5]
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.001689 ns (at least 0), core_rst_n to u_issue.rd_en_q1[0]$_SDFF_PP0_/D
   PASS  routing      6 of 6 items passed

   valu_top r13
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.00912 ns (at least 0), st_ready to u_store_buffer.g_ram[7].u_ram.u_macro/ren_in
   FAIL  electrical   13 of 15 items passed (stale pending rows on slew)
   FAIL  routing      6 of 13 items passed (stale pending rows on the shorts)
   FAIL  ir           2 of 4 items passed (stale pending rows on the drop)

Causes, and what r14 changes for them:

- ``scan_out[4]`` and ``[5]`` shared the last flop's output net with the
  lane's logic. Each lane chain now leaves through a buffer of its own.
- The lane's reset path ran through three hold buffers and missed setup by
  1.7 ps, and the top's ``g_ram[7]`` read enable through four (146 ps),
  because that macro's read clock was hung on a late tree net: within the
  80 um reach only late nets stood near the east end of the buffer rows. The
  reach at the top is now 160 um, and the ECO stage mends setup ends short
  of 3 ps on extracted wires by sizing alone.
- The flow's constraints gave ``scan_en`` and ``scan_mode`` their input delay
  from the registers' mean arrival, which the bound from the pin then kept:
  19 ends missed by up to 419 ps after the tree and setup repair put 1,268
  buffers on the shift enable's tree (r12f, found with the instance count by
  class). They now count from the clock's edge.
