r02: placement with setup repair and fitted wire capacitance
============================================================

The technology set-up now takes the capacitance of M2 to M5 from a fit
against extraction of a routed array (the platform's values were 5 to 13%
off), and synthesis prices SLVT cells 10% above LVT. The first clean build on
these settings placed the lane at -68.5 ps, well outside the 37 ps that
placement may miss by:

::

    Startpoint: u_issue.gen_array[0].gen_slot[1].slot_data[122]$_DFF_P_
    Endpoint: gen_array[0].u_array.gen_cell[5].u_cell.pair_sum[10]$_DFF_P_
     391.86 v _110952_/Y (INVx3_ASAP7_75t_SL)
     452.56 v _111109_/Y (AO332x1_ASAP7_75t_L)
     750.32 ^ gen_array[0].u_array.gen_cell[5].u_cell.pair_sum[10]$_DFF_P_/D
     -68.53   slack (VIOLATED)

The path is the array's stage 1: seven gates of operand selection (the
element and sub-word choice for wide multiplies and FP32) in front of the
8 x 8 carry-save tree. Placement ran no timing repair at all, so the gates
were still at their synthesized sizes with estimated wires that are now
longer. r02 adds a setup repair after legalization and a second legalization.
Hold is left to the clock tree stage, where the real clock arrivals are known.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
     - SLVT share after
   * - ``valu_lane``, ``core_clk``
     - -68.5
     - +45.1
     - 0
     - 24.7%
   * - ``valu_top``, ``core_clk``
     - not run
     - +42.2
     - 0
     - 7.7%
   * - ``valu_top``, ``mem_clk``
     - not run
     - +73.6
     - 0
     -

Placed instances: 76,599 in each lane and 43,046 at the top (the four lanes
included), 349,438 for the unit. The lane is 139.968 x 135.000 um and the die
284.256 x 344.520 um, as in r01.

The repair used ``CKINVDCx16`` as a data inverter on two of the lane's scan
chains, and the floorplan check stopped following those chains there. The
check now follows clock inverters too, and all 8 lane chains and 18 top chains
pass it and the scan shift simulation.

The top's early sign-off check could not run, because the lane's typical and
fast timing views are written only from the routed lane. Nothing here was
routed, and hold was not timed.
