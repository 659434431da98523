r01: first synthesis and placement
==================================

The first full-size synthesis and placement of both levels, with scan flops,
clock gates, 5% OCV derates and the clock uncertainty in place.

Synthesis and the array count
-----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - placed instances
   * - ``valu_lane`` (one copy)
     - 61,248
     - 9,003
     - 11,855
     - 75,887
   * - ``valu_top`` (own logic and 16 buffer macros)
     - 27,694
     - 7,105
     - 7,800
     - 45,346
   * - unit (four lanes and the top)
     - 272,686
     -
     -
     - 348,894

With two arrays a lane every level stays far below the 110,000 cells that one
sign-off run can take, and the unit lands near the planned 315,000 instances
once layout adds taps, tie cells and repair buffers. One array a lane would
remove about 18,300 cells from each lane (the array alone synthesized to that
count) and leave the unit near 200,000. ``LANE_ARRAYS`` stays at 2.

Placement
---------

The lane came out at 139.968 x 135.000 um with 65.6% of its free area taken
at the start. The die is 284.256 x 344.520 um, with a 74.52 um spine and a
4.32 um channel between west and east lanes.

The first lane placement missed by 18.6 ps, on an array stage 2 path from the
chain flag through the accumulator add (``cell_chain_q`` to
``gen_cell[8].u_cell.result[9]``), which spent 162 ps in three buffers that
spread the chain flag over the array's cells. Timing-driven placement with the
worst 20% of nets weighted brought the mean of three seeds from about -22 ps
to -8 ps, and the placement of the RTL as committed at the end of this run
gave +13.7 ps.

.. list-table::
   :header-rows: 1

   * - lane placement
     - WNS (ps)
   * - first, default weights
     - -18.6
   * - timing-driven nets 20%, three seeds, mean
     - -8
   * - final RTL of this run
     - +13.7

At the top the worst ``core_clk`` endpoints (-10.2 ps, two of them) start at
the dispatch output register and end in the sequencer. Guiding dispatch and
the sequencer to the spine's west end made them worse (-25 to -45 ps), because
their paths reach the line buffers at the east end, so only completion (west)
and the reduction tree (middle) are guided.

Still open
----------

The flow SDC leaves ``scan_mode`` free, and a path from it through a reset
synchronizer's bypass to ``st_valid`` misses by 155 ps in the flow's
unconstrained path group. Sign-off holds ``scan_mode`` by case analysis in
both modes, so the path does not exist there. Hold was not timed before the
clock trees.
