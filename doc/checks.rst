Project checks
==============

Sign-off judges each level on its own. It does not shift the scan chains,
time the lanes inside the top, add the two levels' supply drop, compare a
stage's timing and wire estimates with the routed result or look at the
lane's abstract and timing views, so the project keeps ten checks of its own
for these and for the routed level. Every check
prints one line per item, ``PASS`` or ``FAIL`` with its figure, and exits
non-zero when an item fails. The SLVT, routed-gate, wire R and C and stage
margin checks print ``OPEN`` instead of ``FAIL``, and do not fail, for a
miss whose key ``signoff/pending`` lists (``scripts/pending.tcl``; the
variable ``PENDING`` names another list, and ``PENDING=/dev/null`` lists
nothing). A check that cannot run fails too: a missing file, report or
report section, a line it cannot read, a crash and a time-out all end in
``FAIL``.

.. list-table::
   :header-rows: 1

   * - check
     - script
     - limit
     - input
   * - scan shift
     - ``scripts/check_scan.sh``
     - every chain returns its pattern
     - stitched netlist of a level
   * - reset from X
     - ``scripts/check_reset_x.sh``
     - control outputs known after the release
     - RTL or synthesized netlist
   * - SLVT share
     - ``scripts/check_slvt.tcl``
     - at most 28% of the standard cells
     - placed or final database, or a netlist
   * - routed gate
     - ``scripts/check_routed.tcl``
     - clean constraints, blocks, supplies, routes and router report, no
       negative slack unless pending
     - routed database and its router report
   * - flat timing
     - ``scripts/check_flat_timing.tcl``
     - no negative setup or hold slack, every driver with a load annotated
     - sign-off's netlists and parasitics of both levels
   * - stage margins
     - ``scripts/check_margins.tcl``
     - the margin of each stage
     - stage endpoint files and the routed level
   * - wire R and C
     - ``scripts/check_rc.tcl``
     - every layer's figure within 5% of extraction
     - routed or final database
   * - summed drop
     - ``scripts/check_ir_sum.tcl``
     - 1.0% lane, 2.0% top, 3% in all
     - sign-off reports of both levels
   * - abstract
     - ``scripts/check_abstract.py``
     - LEF equal to the routed lane, pin band open and clear
     - the lane's LEF and final DEF
   * - timing model
     - ``scripts/check_lib_model.tcl``
     - 0.5 ps where the model holds the lane's own figure, 5 ps where it
       interpolates or lumps
     - the lane's hand-off: views, netlist and parasitics

The scripts run from the repository root. They take the commands of the
simulator and of the layout tool from the variables of ``tools/tools.mk``
(``SIM_RUN``, ``SIM_NETLIST_FLAGS`` and ``PNR_RUN``), which must be in the
environment. ``SIM_NETLIST_FLAGS`` holds the options for a netlist run from X
with the kit's cell models and timing checks off. The Tcl scripts run in the
layout tool (``$PNR_RUN script.tcl``) with ``TECH=build/tech``. Work files go
to ``$CHECK_DIR`` (``build/checks`` by default).

Scan shift
----------

The chains are stitched after placement by ``flow/scan_stitch.tcl``, which
lists each chain in ``build/<level>/scan_chains.rpt`` with its length and its
number of inversions. The check simulates the stitched netlist in four states
from X, with ``scan_mode`` and ``scan_en`` at 1, both clock ports pulsed at
100 MHz, the resets high and every other input at 0. All chains shift at once. Each chain gets
a random pattern 256 bits longer than the chain, and the bit that enters
before rising edge t must leave after edge t + n - 1, where n is the length.
It is inverted when the chain's inversion count is odd. Every SDFH flop
inverts, so a lane chain of 1,125 flops has 1,125 inversions. The lockup
latches at the lane crossings add no cycle, because each passes its bit in
the low half of the clock.

A chain passes when every bit that has had time to cross it comes out as
expected and none is X. The pattern changes on one bit in 16 on average. That
still shows a wrong length at every change, and it keeps the netlist far
quieter than white noise would, so the top runs in under two minutes.

The netlist is ``build/<level>/6_final.v``, or else one written from
``4_place.odb``. At the top every ``u_lane_N`` instance runs the lane's own
netlist. The kit's cell models are RVT only, so the check makes renamed LVT
and SLVT copies in its work folder. It also gives each flop and latch output
10 ps there, so that a flop behind more clock buffers than its neighbour
never takes the neighbour's new value on the same edge. The clock gate and
the register file use ``models/``.

::

   scripts/check_scan.sh valu_lane
   scripts/check_scan.sh valu_top

To see it fail, cut the scan input of one flop in a copy of the netlist::

   sed -f tests/cases/check_scan_cut_chain.sed build/checks/scan/valu_lane/netlist.v > build/checks/cut.v
   scripts/check_scan.sh valu_lane build/checks/cut.v

The chain of that flop then returns only X.

Reset from X
------------

The testbench ``tb/checks/reset_x_tb.sv`` starts the level with every
register at X, holds each reset low from time 0 for ten rising edges of its
own clock and releases it on the next falling edge. The inputs stay idle
(valids at 0, ``red_ready`` and ``st_ready`` at 1, test inputs at 0), and the
run ends 60 core cycles after both releases. Each output below is sampled on
every falling edge of its clock after its reset is released, and must be 0
or 1 each time.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - outputs
   * - ``valu_top``
     - ``core_clk``
     - ``op_ready``, ``cmp_valid``, ``cmp_status``, ``cmp_thread``,
       ``cmp_tag``, ``red_valid``, ``red_thread``, ``red_tag``
   * - ``valu_top``
     - ``mem_clk``
     - ``ld_ready``, ``st_valid``
   * - ``valu_lane``
     - ``core_clk``
     - ``std_valid``, ``rdp_valid``, ``wbk_valid``

::

   scripts/check_reset_x.sh valu_top
   scripts/check_reset_x.sh valu_top synth

The second form runs ``1_synth.v`` with the kit's models, and at the top
links the lane's ``1_synth.v``. The bad input is a patch that drops the reset
of the lane's second store line flag, which leaves ``std_valid`` at X for one
cycle::

   scripts/check_reset_x.sh valu_lane --patch tests/cases/check_reset_x_no_store_reset.patch

SLVT share
----------

The check counts the instances of each Vt flavour by the suffix of the cell
name (``_SL``, ``_L`` or ``_R``). Taps, fill and decap (``tech(tap_cell)``
and ``tech(fill_cells)``, the fill and decap in each flavour, because the
finish stage puts SLVT fill beside SLVT cells) and the macros
(``fakeregfile_64x64`` and the lanes at the top) are left out. The level fails when SLVT cells are more than
``tech(slvt_cap)`` of the rest, which the technology set-up gives as 28%.
A database is read in the layout tool, and a netlist is read as text, so
``tclsh`` can run it too::

   DESIGN=build/valu_lane/4_place.odb LEVEL=valu_lane TECH=build/tech $PNR_RUN scripts/check_slvt.tcl
   DESIGN=tests/cases/check_slvt_over_cap.v TECH=build/tech tclsh scripts/check_slvt.tcl

The second line is the bad input, ten cells of which three are SLVT. A share
over the cap prints ``OPEN`` and does not fail while ``signoff/pending``
lists it under ``check_slvt_<level>``.

Routed gate
-----------

Sign-off sees a level only once it is finished, so each level is held to a
quicker gate as soon as it is routed. ``scripts/check_routed.tcl`` reads the
routed database with the slow and fast views that the layout stages read
(``views_read`` in ``flow/views.tcl``, which at the top adds the lane's
``valu_lane_<corner>.lib``). It reads the flow SDC ``build/<level>/1_synth.sdc``
with the trees taken as built (``::clock_tree_built``) and the clocks
propagated, as ``flow/route.tcl`` does. The wires are extracted with the
kit's rules (``tech(rcx_rules)``) and reach the timer through a SPEF file in
``$CHECK_DIR/routed``. The make target takes ``8_eco.odb`` and
``8_eco_drc.rpt`` where the ECO stage has run, and ``6_2_route.odb`` and
``6_2_route_drc.rpt`` otherwise::

   make check-routed LEVEL=valu_lane
   LEVEL=valu_lane DESIGN=build/valu_lane/8_eco.odb DRC=build/valu_lane/8_eco_drc.rpt \
     TECH=build/tech $PNR_RUN scripts/check_routed.tcl

Each line names its item.

.. list-table::
   :header-rows: 1

   * - item
     - fails on
   * - ``sdc``
     - any message of the timer while the SDC is read, such as an object
       that is not found or a command whose list came out empty
   * - ``endpoints``
     - a timing endpoint without a constraint
       (``check_setup -unconstrained_endpoints``)
   * - ``blocks``
     - a register file or lane that is unplaced, outside the core, off the
       manufacturing grid or overlapping another one
   * - ``supply``
     - a power or ground pin of any instance that is not on ``VDD`` or
       ``VSS``, or a supply net without special wiring
   * - ``routes``
     - a signal net of two or more pins without a wire, or any fault that the
       layout tool's own wiring check finds (opens, dead ends), which
       ``tools/hooks/check_wiring.tcl`` runs
   * - ``drc``
     - a violation in the router's report
   * - ``setup <clock>``
     - negative setup slack at the slow corner on extracted wires
   * - ``hold <clock>``
     - negative hold slack at the fast corner on extracted wires

The timer's messages are captured in the session. Just before the SDC is read
the check looks up a port that does not exist, and that warning must show up
in the capture, so a capture that lost messages fails instead of reading as a
clean SDC. A message of any other kind fails the item too, because the check
cannot tell whether it is harmless. The timing graph is built before the SDC
is read, so the timer's notes on the lane views at the top (see
``tools/README.rst``) go to the log and not among the SDC's messages.

The count of unconstrained endpoints is read from the text of ``check_setup``
and must agree with the command's return value. An input port that drives
nothing starts no path and is left out, with its number on the line. At the
top these are the 30 reserved bits ``op_data[29:0]``, which the timer lists
as endpoints. Note that the kit's manufacturing grid (1 nm) is the database
unit of both levels, so every location is on it and that part of ``blocks``
cannot fail on ASAP7.

The router rewrites its report while it runs, and a route that ends clean
leaves an empty file, as a small block routed in the layout tool showed. A
run that stops early can therefore leave the report of an unfinished
iteration (an ECO run of the top that was cut short left 10 violations in
``8_eco_drc.rpt``).
Where the stage's log exists (``logs/eco.log`` or ``logs/route.log``, or the
file in ``ROUTE_LOG``), it must show the route complete with
``[INFO DRT-0198] Complete detail routing.``, and its last
``[INFO DRT-0199] Number of violations`` must agree with the report. Each
violation in the report takes three lines (``violation type:``, ``srcs:`` and
``bbox = ... on Layer``), and a line of any other form fails the item. A
missing report passes only when the log shows a complete route whose last
count is 0.

Extraction must finish without a warning (an open net gives one), and
every driver with a load must have parasitics. Outputs that drive nothing
have no wire and are left out, and the timing lines give their number. On
``build/valu_lane/8_eco.odb`` these were 58 unused full-adder outputs and 8
buffers without an output net. The worst path of each clock's group is then
taken at each corner. A negative slack whose key is the first word of a row
in ``signoff/pending`` (``flow_<level>_routed_setup_<clock>`` or
``flow_<level>_routed_hold_<clock>``) prints ``OPEN`` with its figure and
does not fail the run. Router violations print ``OPEN`` in the same way
under ``flow_<level>_routed_drc``. A short stops the extraction and leaves
the level untimed; the timing lines then print ``OPEN`` only while both
``flow_<level>_routed_extraction`` and ``flow_<level>_routed_drc`` are
listed, and fail otherwise. ``PENDING`` names another list.

The target works in ``build/<level>/checks`` (``ROUTED_CHECK_DIR``) and
writes the whole session to ``check_routed.log`` there. It prints the result
lines and fails when the session ends before its summary line, which covers a
crash and the time-out of 600 s (``ROUTED_TIMEOUT``). At 4 threads the lane
took 15 to 18 s and the top 9 to 11 s on their ``6_2_route.odb``. ``WIRING_HOOK`` names
another wiring check, and ``WIRING_HOOK=none`` leaves it out for a layout
tool that has none, which the ``routes`` line then says.

The bad input ``tests/cases/check_routed_broken.tcl`` writes a copy of the
routed lane with one register file pushed onto its neighbours, the wire of
one net removed and the ground pin of one inverter taken off ``VSS``.
``tests/cases/check_routed_violations.rpt`` is a router report with two
shorts, cut from a check of a small block::

   IN=build/valu_lane/8_eco.odb OUT=build/checks/broken.odb $PNR_RUN tests/cases/check_routed_broken.tcl
   LEVEL=valu_lane DESIGN=build/checks/broken.odb DRC=tests/cases/check_routed_violations.rpt \
     TECH=build/tech $PNR_RUN scripts/check_routed.tcl

Then ``blocks``, ``supply``, ``routes`` and ``drc`` fail, and both timing
items fail on the open net.

Flat timing
-----------

The lane's budgets (60% of the period outside each pin) are only a split of
the work, so the unit is timed flat once both levels are routed. The check
takes the netlists and the parasitics of sign-off's last whole run of each
level (``build/signoff/<level>/layout/final.v`` and
``build/signoff/<level>/parasitics/SS.spef`` and ``FF.spef``), so that each
SPEF file describes exactly the netlist it is read with, even while a level
is being built again. It links ``valu_top`` with its hierarchy kept and reads
the top's SPEF, then the lane's once for each of ``u_lane_0`` to ``u_lane_3``
with ``read_spef -path``. Each mode (``constraints/valu_top.func.sdc`` and
``.shift.sdc``) is timed at the slow and the fast corner, one session each,
with clocks propagated and the port budgets counted from the mean clock
arrival as in sign-off. For every clock the check reports the worst setup and
hold slack, and it fails on a negative one.

The top's functional constraints take setup at the lanes' ``scan_in`` pins
out of the timing, because with ``scan_en`` at 0 no register reads them
(``constraints/valu_top.sdc``). That exception names the lane pins as
endpoints, which they are only while the lanes are timing views. Flat, the
paths run on through the pins to the first flop of each lane chain, so the
check adds the same exception through the pins in the functional mode. Without
it, r16 read -24.2 ps there, at ``u_lane_3/u_issue.load_data[111]``'s scan
input.

A net that reaches a lane pin gets its wire from both files: the top's part
from the top's entry and the lane's part from the entry of the pin's net in
the lane's file. In run r12f, 1,866 of the 1,893 top nets at the lane pins
came out as the sum of the two, to the report's rounding. The other 27 are
each shared by two or more pins of one lane, and came out up to 1.4 fF
(on 25 fF) above the sum, because the reader counts a coupling capacitor
between two of the pins' nets at both ends. The ``parasitics`` line of each
session fails when any of the following holds:

- a driver with at least one load on its flat net has no parasitics, or has
  them only in part,
- the reader gives a message other than the notes on nets that two or more
  pins of one lane share (``tools/hooks/spef_boundary.tcl``, which
  ``FLAT_SPEF_HOOK`` can replace), which is how a netlist of another layout
  shows up,
- the annotation report cannot be read, or it lists a different number of
  drivers than it counts.

A driver without a load has no wire and needs no parasitics. It is left out
and counted on the line by level. In run r12f these were 381 at each mode
and corner: 69 at the top (the reserved inputs ``op_data[29:0]``, which reach
nothing, 18 buffers left without an output net when the scan outputs were
stitched, 7 buffers that the global-route stage's repair put on the lanes'
``wbk_reg[11]`` and ``wbk_cq[3]`` and that drive nothing since that stage,
and 14 unused full-adder outputs) and 78 in each lane (70 unused full-adder
outputs and 8 buffers without an output net). At 4 threads a session took
about 18 s.

::

   TECH=build/tech $PNR_RUN scripts/check_flat_timing.tcl

Before routing the set-up can be tried on other netlists
(``TOP_NETLIST``, ``LANE_NETLIST``), without parasitics
(``FLAT_PARASITICS=none``) or with the results of another folder laid out as
sign-off's (``SIGNOFF_DIR``), and with ideal clocks (``FLAT_CLOCKS=ideal``).
``FLAT_MODE`` and ``FLAT_CORNER`` pick one session.

There are two bad inputs. ``tests/cases/check_flat_timing/`` holds a
functional SDC with ``core_clk`` at 300 ps and is read with
``FLAT_SDC_DIR=tests/cases/check_flat_timing``. The script
``tests/cases/check_flat_timing_drop_net.tcl`` copies sign-off's results
with the first lane net that has a driver and a load taken out of the lane's
SPEF files::

   IN=build/signoff OUT=build/checks/flat_drop_net tclsh tests/cases/check_flat_timing_drop_net.tcl
   SIGNOFF_DIR=build/checks/flat_drop_net TECH=build/tech $PNR_RUN scripts/check_flat_timing.tcl

On r12f the net taken out was the lane's ``_000001_``, and every
``parasitics`` line failed on its driver in the four lane copies
(``u_lane_<n>/u_reduce.rdp_data\[0\]$_DFF_P_/QN``). A lane netlist of
another layout fails too: the lane's ``6_final.v`` of the r13 rebuild, read
with r12's lane SPEF, left 23,412 drivers with a load unannotated and 29,251
in part, and gave 3,007 reader messages.

Stage margins
-------------

Each layout stage judges its results by its own timing, which is more or
less optimistic than the routed result. Every stage from synthesis to global
route therefore carries a margin, and on its 1,000 worst setup endpoints the
stage's slack minus the extracted slack must stay within it. A stage that was
more pessimistic than the routed level always passes.

.. list-table::
   :header-rows: 1

   * - stage
     - file
     - margin (ps)
     - timed with
   * - synthesis
     - ``synth.endpoints``
     - 75
     - synthesis's own timing of its netlist, ideal clocks, wires
       estimated from the area
   * - floorplan
     - ``floorplan.endpoints``
     - 75
     - a trial placement of the floorplan, placement estimate, ideal
       clocks
   * - placement
     - ``place.endpoints``
     - 37
     - placement estimate, ideal clocks
   * - clock tree
     - ``cts.endpoints``
     - 30
     - placement estimate, propagated clocks
   * - global route
     - ``grt.endpoints``
     - 20
     - global route estimate, propagated clocks

The margins are set in ``flow/settings/margins.tcl`` and come from the
period and the plan's budgets. Before placement the longest path lacks its
repairs and the clock its skew, taken as 10% of the core period
(74 ps, rounded to 75). Placed timing must come within 5% of the period
before routing (37 ps on ``core_clk``), which the placed margin holds to.
The clock tree stage still lacks the hold buffers and the routes' detours,
and gets the skew budget of sign-off's clock check (30 ps). Global
route knows the detours, and only coupling and the router's own choices are
left (20 ps).

Before the tree the flow's constraints of the top carry the derates' share
of the tree's latency as setup uncertainty (40 ps on ``core_clk`` and 27 ps
on ``mem_clk``, ``constraints/valu_top.sdc``), so the stages before the tree
see the budgets that the routed top will have, on register paths as on port
paths. They also give every clock gate's clock pin the lead that the tree
will give it, 15 ps and 10 ps for each doubling of the registers on its
output net (51 ps for the configuration gates of 12 registers, 104 ps for
the dispatch's output gate of 468), and the tree stage takes it off before
it builds the tree. The data inputs carry one hold buffer's delay (35 ps) on
their maximum delay, since after the tree most of their paths get one at the
port. With 50 ps on every gate and no hold buffer, r39's floorplan and
placement read the dispatch's output gate enable 99.9 and 54.7 ps better
than extraction (``runs/r47_stage_margins.rst``).

The floorplan stage writes its endpoints after its database, on the wires
of a trial placement made as the placement stage makes its first one; the
stage keeps none of it. Timed without wires, r43's top floorplan read a
sequencer path 83 ps better than extraction.

Each layout stage writes its file with ``write_endpoints`` from
``scripts/endpoints.tcl``, one line per endpoint with the slack in ps, the
capturing clock and the pin. The stage scripts source it and call it as
follows. Before placement ``scan_en`` has no buffer tree and its thousands of
SE pins would fill the list, so the floorplan's call is made with it held at
0 (``set_case_analysis``), as the placement stage does while it places.
Synthesis writes ``synth.endpoints`` in the same form from its own timing of
the written netlist, with the same inputs held and with the constraints'
derates (the synthesis script aims beyond them), in a second step of
``make synth`` (``tools/hooks/synth_endpoints.tcl``). There the clock column
holds ``-`` where the endpoint is no register's data pin. Until r36 the
synthesis stage was timed by the layout tool on the synthesized netlist
without wires. On r36 that read the top's dispatch paths up to 104 ps better
than extraction, where synthesis's own timing of the same netlist read no
endpoint more than 6 ps better.

.. list-table::
   :header-rows: 1

   * - script
     - call
   * - ``flow/floorplan.tcl``
     - at the end, after ``write_db``, a trial ``global_placement`` and
       ``estimate_parasitics -placement``:
       ``write_endpoints $build/floorplan.endpoints``
   * - ``flow/place.tcl``
     - after the last ``estimate_parasitics -placement``:
       ``write_endpoints $build/place.endpoints``
   * - ``flow/cts.tcl``
     - after the last ``estimate_parasitics -placement``:
       ``write_endpoints $build/cts.endpoints``
   * - ``flow/grt.tcl``
     - after the last ``estimate_parasitics -global_routing``:
       ``write_endpoints $build/grt.endpoints``

The check reads the routed database (``6_final.odb``) with sign-off's
slow-corner parasitics and the flow SDC, and looks up the slack of each
listed endpoint. The SDC is read a second time once the parasitics are in,
because it picks the register that the port budgets count from by the
clock arrivals that it sees, as sign-off does on its own wires::

   LEVEL=valu_lane TECH=build/tech $PNR_RUN scripts/check_margins.tcl

``make check-margins`` keeps the session in
``build/<level>/checks/check_margins.log`` and prints the check's own lines,
and a session without the closing line (``check_margins <level>: ...``)
fails. ``MARGIN_STAGES`` limits the stages, ``MARGIN_DIR`` names another
folder of endpoint files, and ``MARGIN_REFERENCE`` with ``MARGIN_PARASITICS=placement``
puts a placed database in place of the routed one. The bad input
``tests/cases/check_margins_optimistic/place.endpoints`` claims 700 ps of
placed slack on three lane outputs::

   PENDING=/dev/null LEVEL=valu_lane TECH=build/tech MARGIN_DIR=tests/cases/check_margins_optimistic \
     MARGIN_STAGES=place MARGIN_REFERENCE=build/valu_lane/4_place.odb \
     MARGIN_PARASITICS=placement $PNR_RUN scripts/check_margins.tcl

The synthesis stage's endpoint step stops with exit status 1 on a report
line that it cannot read or on a report without endpoints. The bad input
``tests/cases/synth_endpoints_untimed.sdc`` times nothing, so synthesis's
report holds only the longest untimed paths, and the step fails with
``line not understood: no path is timed``. It takes the variables that
``make synth`` passes, with ``SDC`` pointing at the bad file and ``BUILD`` at
a scratch folder that holds a copy of ``1_synth.v`` (``SYNTH_ENDPOINTS_RUN``
in ``tools/tools.mk``).

Wire R and C
------------

Until a level is extracted, the layout stages time its wires with the
per-layer figures of ``build/tech/rc_<level>.tcl`` (``set_layer_rc``), which
``scripts/techsetup.tcl`` writes from the kit's figures and the level's
calibration (``doc/setup.rst``). The check holds the resistance and
capacitance per um of every layer from M2 to the top routing layer of the
level (``max_layer`` in ``flow/settings/<level>.tcl``, M6 in the lane and M7
at the top) to within 5% of what extraction gives on the routed level.

The check reads the routed database and extracts it with
``extract_parasitics -ext_model_file`` and ``rcx_patterns.rules`` of the kit,
as the route stage does. For every routed net it adds up the centreline
length on each layer from the wire in the database (``dbWire``) and counts
the vias on each cut layer. From extraction it takes the total resistance of
the net and its wire capacitance, ground and coupling together. Extraction
holds no pin capacitance, so nothing has to be taken out for the pins. A
least-squares fit of the capacitance of all nets to their lengths by layer
then gives the effective figure of each layer in fF/um, and the same fit of
resistance gives one in kohm/um. Every layer that carries wire takes part in
the fit, judged or not.

Vias are handled differently for the two quantities. The resistance fit has
one more unknown per cut layer, so via resistance is fitted on its own and
does not load the layer figures. The fitted via figures are printed for
reading but not judged. The capacitance fit has no via terms, because the
estimate puts no capacitance on vias, and so the small capacitance of the
vias is folded into the layer figures as the estimate needs it. Nets with a
non-default rule (the clock roots) are left out, as their wires are wider or
spaced apart.

A layer is judged only when at least 200 nets carry 1 um or more of wire on
it, and fails as too few nets to judge otherwise. It passes when the
deviation of the rc file from extraction, widened by twice the standard error
of the fitted figure, stays within 5%, so a pass holds at about 95%
confidence. A deviation inside 5% that does not clear the limit by twice the
error is undecided, and fails like a miss. A miss or an undecided layer that
``signoff/pending`` lists (``check_rc_<level>_capacitance`` or
``_resistance``) is reported as open. The error is the sandwich (HC0)
estimate, because the spread of net capacitance grows with length and a few
long nets weigh heavily. Each layer and quantity prints one line with both
figures, the deviation, the fit error and the number of nets::

   LEVEL=valu_lane DESIGN=build/valu_lane/6_final.odb TECH=build/tech $PNR_RUN scripts/check_rc.tcl
   make check-rc LEVEL=valu_top

The make target reads ``6_final.odb`` of the level, and ``RC_STAGE=6_2_route``
makes it read the routed database from before the ECO and finish stages. It
keeps the whole session in ``build/<level>/checks/check_rc.log`` and prints
the check's own lines. The script ends with a closing line
(``check_rc <level>: N pass, N fail, N open``), and a session without it
fails. ``RC`` names another rc file in place of ``build/tech/rc_<level>.tcl``.

The same fit writes a level's calibration. With ``FIT_OUT=<file>`` and
``RUN=<run>`` the script prints the comparison as usual and then writes the
fitted figures of every judged layer that enough nets carry to the file.
``make fit-rc LEVEL=<level> RUN=<run>`` writes
``flow/settings/rc_<level>.tcl`` this way, keeps its session in
``fit_rc.log`` beside the check's and runs the set-up again. In this mode the
comparison only records how far the file in use was off, and the exit status
tells whether the calibration was written. Nothing is written when the
extraction fails, when some nets have no extracted figures, when a fit has
no solution or a figure comes out negative, or when no layer has enough
nets. The file is plain Tcl that the set-up reads in an interpreter of its
own.

.. list-table::
   :header-rows: 1

   * - entry
     - content
   * - ``calibration(level)``, ``calibration(run)``
     - the level and the run whose routed database was fitted
   * - ``calibration(database)``, ``calibration(rules)``
     - that database and the extraction rules
   * - ``calibration(compared_with)``
     - the rc file the comparison was made with
   * - ``calibration(nets)``
     - routed nets in the fit, pooled layouts included
   * - ``calibration(pooled)``
     - each pooled layout as run, database and nets (only with ``FIT_WITH``)
   * - ``calibration(layer,<layer>)``
     - ``resistance`` (kohm/um), ``capacitance`` (fF/um), the fit error of
       each in percent (``resistance_error``, ``capacitance_error``) and the
       ``nets`` that carry 1 um or more of wire on the layer

The set-up stops on a calibration of another level, a layer that is not a
metal, a figure that is missing or not positive, or a file without run,
database or layer.

A fit can pool the nets of several routed layouts. The top's extracted M7
capacitance swung by about 3% from one layout to the next (0.1544 fF/um in
r25, 0.1587 in r26), so a figure fitted on one layout left the next one off
by as much. ``make rc-rows RUN=<run> RC_ROWS_DESIGN=<database>`` extracts
another layout and keeps its nets in ``build/<level>/checks/rc_rows_<run>.txt``
(``ROWS_OUT`` to the script), and
``make fit-rc RUN=<run> FIT_WITH="<run>=<rows file> ..."`` fits on its own
layout's nets and those together. The calibration then lists each pooled
layout as ``calibration(pooled)`` (run, database and nets), and the set-up
names them in the header of the level's rc file. A rows file whose first line
does not name the same extraction rules, a line that is not one net, or a
file without nets stops the fit before anything is written::

   FIT_OUT=build/checks/rc_bad.tcl RUN=bad FIT_WITH="bad=tests/cases/rc_rows_foreign.txt" \
     LEVEL=valu_top DESIGN=build/valu_top/6_final.odb TECH=build/tech $PNR_RUN scripts/check_rc.tcl

It fails with ``FAIL fit valu_top: tests/cases/rc_rows_foreign.txt was not
written by ROWS_OUT with rcx_patterns.rules`` and exit status 1.

There are two bad inputs. ``tests/cases/check_rc_m3_resistance.tcl`` is the
lane's rc file with the calibration of run r13 and the M3 resistance 20%
high. A resistance is changed because the resistance figures agree with
extraction within 0.1%, so the M3 resistance line fails whatever the
capacitance figures do::

   PENDING=/dev/null LEVEL=valu_lane DESIGN=build/valu_lane/6_final.odb TECH=build/tech \
     RC=tests/cases/check_rc_m3_resistance.tcl $PNR_RUN scripts/check_rc.tcl

``tests/cases/check_rc_calibration_m5.tcl`` writes the lane's calibration
with the M5 capacitance 10% low into a folder of its own. The set-up takes
it from there into a separate tech folder, and the check then fails on the
lane's M5 capacitance::

   OUT=build/checks/calibration_bad tclsh tests/cases/check_rc_calibration_m5.tcl
   tclsh scripts/techsetup.tcl $FLOW_HOME/platforms/asap7 build/checks/tech_bad build/checks/calibration_bad
   PENDING=/dev/null LEVEL=valu_lane DESIGN=build/valu_lane/6_final.odb TECH=build/checks/tech_bad \
     $PNR_RUN scripts/check_rc.tcl

A calibration that names another level stops the set-up itself::

   sed 's/(level) valu_lane/(level) valu_top/' flow/settings/rc_valu_lane.tcl \
     > build/checks/calibration_bad/rc_valu_lane.tcl
   tclsh scripts/techsetup.tcl $FLOW_HOME/platforms/asap7 build/checks/tech_bad build/checks/calibration_bad

Correlation record
------------------

``scripts/correlation.py`` writes ``doc/correlation.rst``, the record of how
well a run's estimates before extraction agreed with extraction. It reads
the logs of ``make check-rc`` and ``make check-margins`` of both levels
(``build/<level>/checks/check_rc.log`` and ``check_margins.log``). For each
level it gives the R and C per um of every layer from M2 to the level's top
routing layer, before extraction and from it, with the difference, and for
each stage from synthesis to global route its margin, the worst excess of its
slack over the extracted slack and the number of endpoints over the margin::

   make check-rc check-margins LEVEL=valu_lane
   make check-rc check-margins LEVEL=valu_top
   make correlation RUN=r14

The record names the run and the commit (the checkout's, marked when it has
uncommitted changes, or the one that ``--commit`` gives). The layout tool's
own messages in the logs are skipped, but every line of the checks must be
understood. A margin must be taken against extraction and must equal the one
in ``flow/settings/margins.tcl``. A missing or unfinished log, a line that
is not understood, or a layer or stage without a figure makes the script
exit 1 and write nothing. The record is made by the release run, from that
run's own logs.

The bad input is a lane log whose M5 capacitance line is given in the wrong
unit::

   mkdir -p build/checks/correlation_bad
   sed -f tests/cases/correlation_wrong_unit.sed build/valu_lane/checks/check_rc.log \
     > build/checks/correlation_bad/check_rc.log
   cp build/valu_lane/checks/check_margins.log build/checks/correlation_bad/
   python3 scripts/correlation.py --run trial --out build/checks/correlation.rst \
     valu_lane=build/checks/correlation_bad

Summed drop
-----------

The static drop of 3% per rail is split between the lane (1.0%) and the top
(2.0%), and sign-off judges each level against its own share in
``signoff/<level>.limits.toml``. The lane's drop adds to the top's at every
lane, so the check reads the drop of each supply net from both levels'
``build/signoff/<level>/report.json`` (items ``drop/<net>`` of the check
``ir``), and checks each level against its share and the sum against 3%.
A net found in only one report fails.

::

   tclsh scripts/check_ir_sum.tcl
   tclsh scripts/check_ir_sum.tcl tests/cases/check_ir_sum/valu_lane.report.json tests/cases/check_ir_sum/valu_top.report.json

The second line is the bad input, with 2.4% on the top's ``VDD``.

Abstract
--------

The top routes to the lane through its abstract, ``valu_lane.lef``, which the
abstract stage writes from the finished lane. The check reads that LEF and the
lane's routed DEF (``build/valu_lane/6_final.def``) and compares them shape by
shape. Both come from one database, so the comparison is exact to the
database unit. Shapes are compared as merged regions, so a shape cut in two
still matches.

The lane keeps a band along its pin edge (north) clear of its own wires on
every layer but the pins' M5, so that the top's router has the band's M4 and
M6 tracks for its via pads on the pins. The floorplan closes the band with
routing obstructions, and the abstract stage removes them before it writes the
LEF. The band is ``pin_band`` (1.08 um) rounded up to whole rows, less
``pin_band_rail_gap`` (0.072 um) at its bottom for the last rail's via stack,
on the layers of ``pin_band_layers`` (``flow/settings/valu_lane.tcl``). On the
lane that is 149.112 to 150.120 um on M1, M2, M3, M4 and M6. A shape enters
the band when it overlaps it, and one that only touches its bottom edge does
not.

.. list-table::
   :header-rows: 1

   * - item
     - fails on
   * - ``outline``
     - a LEF size other than the DEF's die, or a die not at the origin
   * - ``pins``
     - a signal pin in only one of the files, or one whose direction,
       layers or shapes differ; and no pin compared
   * - ``supply VDD``, ``supply VSS``
     - a supply pin whose shapes differ from the net's special wiring on M6
       (``supply_pin_layer``), or that has shapes on another layer
   * - ``band obstructions``
     - an obstruction of the LEF on a band layer that enters the band
   * - ``band wires``
     - a wire or via of the DEF, regular or special, on a band layer that
       enters the band; and no wire read
   * - ``band blockages``
     - a band layer without a DEF blockage equal to the band, which shows
       that the floorplan's band and the check's disagree
   * - ``cover <layer>``
     - a wire of the DEF on the layer that lies outside the LEF's
       obstructions and pins, where the top's router could short to it

The DEF's wires are taken as the router wrote them: a regular wire reaches
half its width past each end unless the DEF gives an extension, a special
wire ends flush, and vias come from the DEF's ``VIAS`` section and the
technology LEF. A statement of the DEF or LEF that the check does not know
fails the run. The check runs in Python with KLayout's module for the region
arithmetic, and reads the settings through ``tclsh`` (``--settings`` names
another file). It took 65 s on the lane.

::

   make check-abstract
   python3 scripts/check_abstract.py --lef build/valu_lane/valu_lane.lef --def build/valu_lane/6_final.def

On the lane of run r13, the first with the band, all 13 items passed. The bad
input was the abstract of run r12, which was written before the band existed.
Against r12's own DEF (sign-off's copy of ``6_final.def``) it failed on
``band obstructions`` (559 obstructions, on all five layers), ``band wires``
(10,906 shapes of 995 nets) and ``band blockages`` (none), and passed the
rest. Against the r13 DEF it also failed ``pins`` (all 517 pins moved) and
``cover`` on M2 to M6. ``tests/cases/check_abstract_band_obstruction.sed``
adds one M4 obstruction in the band to any abstract of the lane, and only
``band obstructions`` fails on it::

   sed -f tests/cases/check_abstract_band_obstruction.sed build/valu_lane/valu_lane.lef > build/checks/band.lef
   python3 scripts/check_abstract.py --lef build/checks/band.lef

Timing model
------------

The top is built and timed against the lane's Liberty views
(``valu_lane_slow.lib``, ``_typical.lib`` and ``_fast.lib``), which the
abstract stage writes from the finished lane. The check times the lane itself
and its model in the same surroundings at each corner and compares them port
by port. It reads what integration receives in ``build/handoff/valu_lane``:
the views, the netlist without supply pins and the SPEF of the corner, so
``make handoff`` comes first.

Each corner is timed at two operating points, in one session per point and
side (the lane's netlist with its parasitics, or the model in a wrapper with
the lane's ports). Both sides read the lane's own SDC, which gives the clock,
the derates and 3 fF on every output, and then every port delay is set to 0
on the clock edge and the uncertainty to 0. At the view point the SDC is read
with ``valu_views`` set, without drivers, which is the state the views are
written in. At the driven point the SDC's drivers are in (BUFx8 on the clock,
BUFx4 on the other inputs), as the top and sign-off see them.

.. list-table::
   :header-rows: 1

   * - class
     - figure of each side
   * - setup
     - the period less the worst setup slack from each input, rising and
       falling
   * - hold
     - the worst hold slack from each input, negated
   * - clock to output, late and early
     - the latest and earliest arrival at each output, rising and falling
   * - clock latency, early and late
     - the earliest and latest clock arrival at the lane's registers and
       macros, against the model's clock tree arcs, with derates off
   * - pin capacitance
     - the capacitance of each port's net, wire and pins, at the view point

The views carry the lane's derates in their setup and hold checks, but not in
their clock to output and clock tree arcs. Both sides therefore read the
derates, which the model's delay arcs then take as they do at the top, and
the latency is compared with the derates off, since the model's clock tree
arcs hold the nominal tree delay that the top's tree is balanced to. A port
or arc found on one side only fails its class, and so does a class with
nothing to compare. The two unread bits ``iss_redkind[2]`` and ``[3]`` have
no path on either side and no arc.

At the view point the model's checks, clock tree arcs and pin loads at the
first index of its tables are the lane's own figures, printed to 0.01 ps and
0.0001 fF, so a difference over 0.5 ps or 0.05 fF is a fault of the model.
Clock to output is interpolated in load even there, because each port's own
wire adds to the 3 fF and the model's load index steps from 2.88 to 23.04 fF.
With drivers, the top's buffer sees the model's pin as one lumped
capacitance, while in the lane the wire's resistance shields part of it and
delays the edge to the first gate (in r13 the clock's input wire alone took
9.1 ps at SS from the pin to the root buffer behind the BUFx8). The model cannot carry either effect,
so clock to output and every class at the driven point are allowed 5 ps. An
error under that still leaves 3 ps of the 8 ps hold uncertainty that the top
keeps at each lane pin.

.. list-table::
   :header-rows: 1

   * - class
     - tolerance, view / driven
     - worst at SS, view
     - worst at SS, driven
   * - setup
     - 0.5 / 5 ps
     - +0.03 ps
     - +4.01 ps (``scan_in[2]``)
   * - hold
     - 0.5 / 5 ps
     - -0.01 ps
     - +3.05 ps (``ldw_valid``)
   * - clock to output, late
     - 5 / 5 ps
     - +275.93 ps (``wbk_reg[19]``), else -0.97 ps
     - +278.83 ps (``wbk_reg[19]``), else +3.47 ps
   * - clock to output, early
     - 5 / 5 ps
     - +11.61 ps (``wbk_reg[19]``), else -3.38 ps
     - +14.28 ps (``wbk_reg[19]``), else +2.70 ps
   * - clock latency, early and late
     - 0.5 / 5 ps
     - 0.00 ps
     - +3.33 ps
   * - pin capacitance
     - 0.05 fF
     - 0.00 fF
     -

The figures are those of run r13, whose views fail the check at every corner
on one output. The model puts the late clock to output of ``wbk_reg[19]``
276 ps above the lane's at SS (and 11.6 ps above on the early side). Its
tables for that pin do not rise with the load, as r12's did, and in r13 the
pin is driven by an INVx1. The other 486 output arcs are within 3.5 ps, and
every other class passes at all three corners. The miss lies in the r13
views and is open.

::

   make check-lib-model
   TECH=build/tech $PNR_RUN scripts/check_lib_model.tcl

``HANDOFF_DIR`` names another hand-off folder, and ``MODEL_DIR``,
``LANE_NETLIST``, ``SPEF_DIR`` and ``LANE_SDC`` replace one input each. The
sessions run at 4 threads and took 22 s in all. Each writes its table and log
to ``$CHECK_DIR/lib_model``. The bad input is a copy of the views in which
the hold table of ``iss_st_valid`` (rising) at SS is 10% longer::

   tclsh tests/cases/check_lib_model_scaled.tcl build/handoff/valu_lane build/checks/bad_model
   MODEL_DIR=build/checks/bad_model TECH=build/tech $PNR_RUN scripts/check_lib_model.tcl

Both hold lines at SS then fail on ``iss_st_valid`` rising, by +15.25 ps at
the view point and +18.53 ps at the driven point, and hold passes at the
other corners.

Instance classes
----------------

The size target counts placed instances, and layout adds many to what
synthesis gives. ``scripts/count_cells.tcl`` breaks the instances of one
level at one stage down by class, so that the growth from stage to stage can
be traced to the step that made it. It reads the stage's database, or the
synthesized netlist for ``1_synth``::

   make count-cells LEVEL=valu_top STAGE=8_eco
   LEVEL=valu_lane DESIGN=build/valu_lane/6_final.odb TECH=build/tech $PNR_RUN scripts/count_cells.tcl

Each instance is classed by its master and, for buffers, inverters and
logic, by its name. Synthesis names its cells ``_<n>_``, and each repair and
flow step puts a prefix of its own on the cells it adds.

.. list-table::
   :header-rows: 1

   * - class
     - master
     - name
   * - logic from synthesis
     - logic, buffer or inverter
     - ``_<n>_``
   * - logic rebuilt by repair
     - logic, buffer or inverter
     - ``remap<n>``
   * - scan flops
     - SDF flops
     - any
   * - other registers (every flop before the scan swap, then the reset
       synchronizers' flops, and the lockup latches)
     - other flops and latches
     - any
   * - clock gates
     - ICG
     - any
   * - clock tree buffers
     - buffer or inverter
     - ``clkbuf_``, ``clkinv_``, ``macro_clock_<n>_buffer``, ``port_skew``
   * - hold buffers
     - buffer or inverter
     - ``hold<n>``
   * - timing buffers (timed global placement and setup repair)
     - buffer or inverter
     - ``rebuffer<n>``
   * - design repair buffers (slew, load and wire length)
     - buffer or inverter
     - ``load_slew<n>``, ``max_length<n>``, ``wire<n>``
   * - port buffers
     - buffer or inverter
     - ``input_buffer_<n>``, ``port_buffer_<n>``
   * - scan enable tree
     - buffer or inverter
     - ``scan_enable_``
   * - taps and end caps
     - the tap cell
     - any
   * - tie cells
     - TIEHI, TIELO
     - any
   * - fillers and decaps
     - the fill cells
     - any
   * - register files
     - the register-file macro
     - any
   * - lanes
     - any other block
     - any

An instance that no class takes, or that two classes take, fails the run,
which prints the first five. The classes always add up to the total, which
the run prints with and without the fillers. The top's synthesized netlist
is read with the lane's LEF (``LANE_LEF``, by default
``build/valu_lane/valu_lane.lef``). The bad input
``tests/cases/count_cells_stray_name.sed`` renames one cell of a
synthesized netlist to a name that no class takes::

   sed -f tests/cases/count_cells_stray_name.sed build/valu_lane/1_synth.v > build/checks/stray_1_synth.v
   LEVEL=valu_lane DESIGN=build/checks/stray_1_synth.v TECH=build/tech $PNR_RUN scripts/count_cells.tcl

It ends in ``FAIL cells valu_lane: 1 of 61761 instances in no class:
stray_cell (INVx1_ASAP7_75t_L)``. On r12's lane and r12f's top every
instance of every stage from synthesis to ``6_final`` fell in exactly one
class.
