Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and the clock
uncertainty in place, from the flow's own reports unless a record says
otherwise. Before routing, parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS core / mem (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - valu_lane
     - placement
     - +13.7
     - 0
     - not timed
     - not routed
     - not routed
     - 13,545
   * - r01
     - valu_top
     - placement
     - -10.2 / +48.9
     - -11.5
     - not timed
     - not routed
     - not routed
     - 85,281 (lanes included)
   * - r02
     - valu_lane
     - placement
     - +45.1
     - 0
     - not timed
     - not routed
     - not routed
     - 13,651
   * - r02
     - valu_top
     - placement
     - +42.2 / +73.6
     - 0
     - not timed
     - not routed
     - not routed
     - 85,246 (lanes included)
