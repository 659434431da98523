r03 to r07: lane routing and the macro columns
==============================================

The first global route of the lane (r03) stopped with congestion. The
router's own summary named the cause:

::

    [WARNING GRT-1285] 4951 nets must cross the edge of the area from
    (70.1, 0.0) to (105.5, 135.0) um, but at these settings the router counts
    3744 tracks across it, so the route can't finish. Macros there:
    u_regfile.gen_bank\[0\].gen_slice\[2\].u_ram.u_macro, ...

The register files block M1 to M4, so a column of them inside the lane
leaves only M6 to the horizontal wires that cross it. The placed lane has
about 2,400 nets across each inner column, because slice logic is not as
local as the plan assumed: a slice's read data often serves cells that the
placer puts in the next slice. With every column on its slice's west side,
three columns stand inside the lane.

Two changes were tried at global route, each from the floorplan on, all at
six threads: the columns of the east slices moved to their east edge
(unmirrored, pins facing west), which leaves two inner columns and a free
middle, and a channel between the banks of each column.

.. list-table::
   :header-rows: 1

   * - run
     - east columns
     - bank channel
     - lane (um)
     - overflow after repair (tracks)
     - setup WNS before repair (ps)
   * - r03
     - west side
     - none
     - 139.968 x 135.000
     - route stopped
     - not reached
   * - r04
     - east side
     - 2.88 um
     - 139.968 x 136.620
     - 5,969
     - -138.1
   * - r05
     - west side
     - 8 um
     - 133.056 x 150.120
     - 11,683
     - -92.6
   * - r06
     - east side
     - 8 um
     - 133.056 x 150.120
     - 366
     - -20.8

The overflow of r06 was in small spots in the logic, none at a column. Two
more trials from r06, a placement density of 0.66 and channels of 10 um,
were stopped before their repair, with 295 and 474 tracks of overflow in the
router's last pass against 309 for r06, so they gained nothing.

r04 to r06 counted the channel rows as keep-out, which left the lane at
62.1% utilization by the floorplan check. The floorplan now counts only the
halos, and r07 is r06 at 66%: the lane is 127.872 x 150.120 um, 4% more area
than the plan's 140 x 135 um, which had no channels.

r07 reached GDS in 7.5 minutes with no router violations:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ps)
     - hold WNS, slow / fast (ps)
     - overflow or violations
   * - placement
     - +32.4
     - not timed
     - not routed
   * - clock tree
     - +15.6
     - +14.2 / +8.0
     - not routed
   * - global route
     - +23.8
     - +20.2 / +8.3
     - 240 tracks
   * - detailed route
     - +69.0
     - -23.4 / -21.0
     - 0 violations
   * - ECO
     - +30.5
     - +19.4 / +5.6
     - 0 violations

The ECO stage repaired the hold misses that the detailed route left and gave
setup slack back for area. Figures are the flow's own, from extraction with
the kit's rules after detailed routing.
