Technology set-up
=================

Both levels of Grosbeak-VALU are built on the ASAP7 platform of the
installed OpenROAD flow scripts. ``make tech`` runs
``scripts/techsetup.tcl``, which reads the platform, narrows it to the
cells, layers and wire figures that the flow may use, and writes them to
``build/tech``. Every script of the flow sources ``build/tech/tech.tcl`` and
the wire figures of its own level, and no script names a file of the kit
directly. The set-up runs again whenever one of its inputs changes, and a
level's calibration of the wire figures counts among them.

What is read from the kit
-------------------------

.. list-table::
   :header-rows: 1

   * - kit file
     - what the set-up takes
   * - the standard cells' Liberty (NLDM)
     - the LVT and SLVT views of the AO, INVBUF, OA, SIMPLE and SEQ groups
       at the slow (SS), typical (TT) and fast (FF) corners, unpacked into
       ``build/tech/lib``. The RVT and SRAM flavours are not read.
   * - the register file's Liberty
     - ``fakeregfile_64x64``, which has a typical view only. Every corner
       reads it, and the constraints derate its cells by 10% each way.
   * - the technology LEF
     - the layers and their routing directions
   * - the cell LEFs
     - the LVT and SLVT cells and the register file
   * - the platform's RC script
     - via resistance, and the base capacitance of M2 to M7
   * - the extraction rules
     - the base resistance of every layer, and the base capacitance of M1,
       M8 and M9. The layout stages and the project's checks also extract
       routed levels with these rules.

The finish stage takes the cells' layouts from the platform's GDS of the two
flavours, which ``flow/settings/<level>.tcl`` names.

A changed kit must not change the cell lists without notice. So every
pattern of the synthesis exclusions must bar at least one cell of the slow
Liberty, and every cell that ``tech.tcl`` names must be in it, or the set-up
stops.

Cells
-----

LVT is the main flavour and SLVT is taken where timing needs it.
Synthesis reads both at the slow corner, with the exclusions below
(``tech(dont_use)``).

.. list-table::
   :header-rows: 1

   * - barred cells
     - reason
   * - ``*x1p*`` and ``*xp*``
     - barred as the platform's own flow does
   * - ``DFFHQx4``, ``DFFLQx4``, ``DFFLQNx*``
     - the layout swaps every flop for its scan twin, and these have none or
       clock on the falling edge
   * - ``DHLx*``, ``DLLx*``
     - latches. The layout places the lockup latches of the scan chains
       itself.
   * - every clock gate but ``ICGx1_ASAP7_75t_L``
     - the RTL instantiates each gate
   * - ``SDFHx*``, ``SDFLx*``
     - the layout swaps the scan flops in after the floorplan

``DFFASRHQNx1`` stays, because the two flops of each reset synchronizer need
an asynchronous clear. They are left off the scan chains. The layout keeps
the same exclusions except the rising-edge scan flops
(``tech(dont_use,layout)``), which it swaps in for ``DFFHQNx1`` to ``x3`` of
either flavour.

The layout stages take the following cells by name. All are LVT.

.. list-table::
   :header-rows: 1

   * - use
     - cells
   * - clock tree
     - ``BUFx4``, ``BUFx8`` and ``BUFx12``, with ``BUFx16f`` at the root
   * - clock gate
     - ``ICGx1``
   * - hold repair
     - ``BUFx2``, ``HB1xp67``, ``HB2xp67`` and ``HB3xp67``
   * - scan
     - ``SDFHx1`` (and the swaps above), ``DLLx1`` as lockup latch
   * - taps and end caps
     - ``TAPCELL``
   * - filler and decap
     - ``FILLERxp5``, ``FILLER`` and ``DECAPx1``, ``x2``, ``x4``, ``x6`` and
       ``x10``. The finish stage puts their SLVT twins beside SLVT cells.
   * - ties
     - ``TIEHIx1`` and ``TIELOx1``

The delay cells of hold repair fall under the ``*xp*`` exclusion, so the
clock tree, global route and ECO stages lift the bar on them only while they
repair hold.

SLVT may make up at most 28% of the standard cells of each level, taps,
fill, decap and macros left out (``tech(slvt_cap)``). Synthesis fails above
the cap, the ECO stage swaps SLVT cells with setup to spare back to their
LVT twins down to 26.5%, and ``scripts/check_slvt.tcl`` holds the finished
level to the cap. A cell is swapped only where its paths keep 65 ps of setup
slack (``settings(eco,vt_margin)``). The swap comes after global route, the
last stage that the stage margins judge, and with 30 ps it took lane paths
that global route had at 83 ps down to 33 ps, past the clock tree and
placement margins (r16). With 65 ps the lane's SLVT share ends at 24.4% (r55).

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - clock trees
     - pins
     - power only
   * - ``valu_lane``
     - M2 to M6
     - M4 to M6
     - signals on M5, supplies on M6
     -
   * - ``valu_top``
     - M2 to M7
     - M4 to M7
     - M4 and M6
     - M8 and M9

``tech.tcl`` gives the top layer of each level (``tech(max_layer,<level>)``),
and the stages take their layers from ``flow/settings/<level>.tcl``, where
``min_layer`` and ``max_layer`` must agree with it.

Wire R and C before extraction
------------------------------

Until a level is routed and extracted, the stages time its wires with
per-layer figures (``set_layer_rc``). The requirements hold these to within
5% of extraction on every layer from M2 to the level's top routing layer.
The two levels route at different densities, so they cannot share one set
of figures. On run r13 the lane's M3 to M5 carried 16 to 25% more
capacitance per um than the top's.

The set-up therefore writes a base and one file per level. The base
(``build/tech/rc.tcl``) holds the kit's own figures.

.. list-table::
   :header-rows: 1

   * - layer
     - R (kohm/um)
     - C (fF/um)
     - source of C
   * - M1
     - 0.031287
     - 0.193423
     - rules, scaled as M2
   * - M2
     - 0.0297125
     - 0.184542
     - RC script
   * - M3
     - 0.031287
     - 0.153955
     - RC script
   * - M4
     - 0.0180365
     - 0.189434
     - RC script
   * - M5
     - 0.0189934
     - 0.171593
     - RC script
   * - M6
     - 0.0118795
     - 0.176146
     - RC script
   * - M7
     - 0.0125095
     - 0.147030
     - RC script
   * - M8
     - 0.00844656
     - 0.116263
     - rules, scaled as M7
   * - M9
     - 0.00889465
     - 0.116946
     - rules, scaled as M7

Resistance is the extraction rules' figure for a minimum-width wire, which is
what extraction applies per um. The RC script's M1 capacitance is a
placeholder and it has none for M8 and M9. Those layers take the rules'
figure for a minimum-width wire between two neighbours at minimum spacing,
scaled by the ratio of the RC script to the rules on M2 (for M1) or M7 (for
M8 and M9). Via resistance is the RC script's (0.0172 kohm per cut on V1 to
V3, 0.0118 on V4 and V5, 0.0082 on V6 and V7, 0.0063 on V8).

Each level's file (``build/tech/rc_valu_lane.tcl`` and ``rc_valu_top.tcl``,
``tech(rc,<level>)``) takes the level's calibration where it has a figure
for a layer, and the base for every other layer and the vias. Its header
names the calibration and the run it came from, or says that the level has
none. The stages and the checks that time a level read only that level's
file. The default wire of the estimates (``set_wire_rc``) is the mean of M2
to M5 by routing direction for signals, and of M4 and M5 for clocks, taken
from the level's own figures.

A calibration is ``flow/settings/rc_<level>.tcl``. It is written by
``make fit-rc LEVEL=<level> RUN=<run>``, which fits the figures of every
layer from M2 to the level's top layer to extraction of the level's routed
database (``scripts/check_rc.tcl``, ``doc/checks.rst``), and runs the set-up
again. A layer that fewer than 200 nets carry keeps its base figure, and a
level without a calibration takes the base throughout. The file is
committed and is never edited by hand.

The lane's calibration comes from run r13, in which the top extracts in the
flow again now that its router shorts are gone (record
``runs/r13_pin_band_and_grid.rst``). The top's was fitted again on run r14,
whose top is sparser than r13's (``runs/r14_calibration_hold_and_size.rst``),
again on run r18, since on r17 the r14 figures read M3 3.1% high with a fit
error of 1.0%, too close to the 5% bound to pass (``runs/r20_release.rst``),
then on r21, then on r25, whose balanced lane clocks changed the top's
M7 (``runs/r28_release.rst``), and last on r26 pooled with r25
(``make fit-rc RUN=r26 FIT_WITH=...``), since the top's extracted M7
capacitance moved between 0.1544 and 0.1587 fF/um from one layout to the
next (``runs/r36_margins.rst``). The release run routes the top with the
pooled figures. Fits on r48 and on r48 pooled with r49, layouts of the top
without the global-route stage's design repair, were not kept: there the
top's extracted M2 capacitance moved by up to 11% from one layout to the
next, and neither fit held the next layout within 5%
(``runs/r47_stage_margins.rst``).
Resistance agrees with the base within 0.1% on every layer. The lane's
capacitance is 15 to 28% above the base on every layer, and the top's, on
its sparser wiring, is below the lane's on every layer.

.. list-table::
   :header-rows: 1

   * - layer
     - lane R (kohm/um)
     - lane C (fF/um)
     - top R (kohm/um)
     - top C (fF/um)
   * - M2
     - 0.0297076
     - 0.228863
     - 0.0297147
     - 0.206617
   * - M3
     - 0.031286
     - 0.197513
     - 0.0312816
     - 0.142031
   * - M4
     - 0.018036
     - 0.219635
     - 0.0180349
     - 0.178012
   * - M5
     - 0.0189929
     - 0.215167
     - 0.018991
     - 0.160401
   * - M6
     - 0.0118795
     - 0.201927
     - 0.0118818
     - 0.178559
   * - M7
     - (base)
     - (base)
     - 0.0125106
     - 0.156487

The lane's figures were fitted on 81,465 routed nets and the top's on
47,156. The fit error of each capacitance is between 0.4% and 1.6%, the
largest on the top's M7, which only 2,420 nets carry. M7's extracted
capacitance also moves by about 3% from one layout of the top to the next,
so the top's M7 is undecided on the release run (2.7% under extraction,
with a fit error of 1.26%).

A calibration passes on the database it was fitted on by construction, so
that pass proves little. The real test is ``make check-rc`` on the next run
of the level, routed with the new figures, because its stages buffer and
route to them and so change the wiring that extraction sees. The release
run records that result in ``doc/correlation.rst``. When a level's figures
drift out of 5%, ``make fit-rc`` on that run's routed database replaces
them.
