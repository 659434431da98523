r12: closing the first pass
===========================

r12 rebuilds both levels from a clean checkout at six threads, with the
changes below, and runs a whole sign-off of each level in both modes. The
lane was rebuilt first; its LEF and timing views, one corner a session, come
from the finished lane. Runs r12a to r12f are the top's layouts on the way;
r12d and r12f had whole sign-off runs, and r12f is the one this record
hands over.

Changes since r11
-----------------

- Lane RTL, simulation only: the lane's five assertions judge a cycle only
  once the module's reset has acted. In the top's gate-level runs the lane's
  reset comes from a register that starts at any value, and every run had
  stopped at time 0 (doc/plan.rst, "RTL freeze"). The netlists are unchanged.
- ECO stage: SLVT cells whose setup slack on the extracted wires stays at or
  above 30 ps take their LVT twins, which have the same outline and pins,
  until the share is under 26.5%. In the lane 2,156 cells changed, one
  round, three taken back: 28.3% to 25.5%. The top stays at its share.
- Top clock tree: the registers on port paths that the tree leaves more than
  20 ps from the clock's mean arrival are moved, an early one behind a delay
  buffer of its own, a late one onto a nearby tree net that arrives earlier.
  The tree left 85 such registers in r12b and 17 in r12d (mostly store
  buffer pointers on ``mem_clk``, 58 to 64 ps late, and spine registers of
  lane 3).
- Top input buffers: every input port but the clocks and the shift enable
  gets its buffer in the floorplan, so that every repair times it. The ECO
  stage had put them in after the repairs, which cost the dispatch inputs
  37 ps of setup in r12a.
- Reset constraints: ``core_rst_n`` and ``mem_rst_n`` take their input delay
  from the clock edge and not from the registers' mean arrival, so that
  their bounds run from the pin. From the mean arrival, about 400 ps at SS,
  the handshake outputs that fall with the reset had nothing left of their
  370 ps output budget, whatever the path.
- Every layout stage counts the constraints from synthesis among its inputs;
  before, a change of the SDC alone rebuilt no layout stage.
- ECO stage: slew is repaired only on extracted wires. On the global routes
  again (the top, whose route leaves violations) it added slew buffers on
  the dispatch inputs that cost 30 ps (r12c).

The top runs
------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router violations after route / ECO
     - setup WNS after ECO, core / mem (ps, flow)
   * - r12a
     - M4 and M6 closed in a 0.6 um strip along each lane's pin edge
     - 187 / 191
     - -36.9 / +39.8 (global-route estimates)
   * - r12b
     - strip removed; input buffers in the floorplan; port registers moved
     - 26 / 18
     - -6.1 / +43.3
   * - r12c
     - reset input delay from the clock edge, every stage rebuilt
     - 16 / 16
     - -14.9 / +17.5
   * - r12d
     - no slew repair in the ECO stage without extraction
     - 14 / 14
     - +11.3 / +41.9
   * - r12e
     - the core grid's halo about the buffer macros 1 um, inside the rows'
       2 um keep-out
     - 24 / 16
     - +3.1 / +51.9
   * - r12f
     - M5 straps over the buffer macros at 1.35 um in place of 2.7 um
     - 29 / 33
     - +1.1 / +59.6

A strip closed only to M4, 0.384 um deep, tried beside r12c on a copy of the
build, left 33 violations after routing and 37 after the ECO stage, 15 of
them M6 shorts: the strips take away the router's ways into the pins rather
than the shorts. An ECO stage that closed M4 and M6 only over each left
violation at a pin edge (0.2 um either side, across the 0.384 um pin band)
while routing its nets again, tried on a copy of r12d's routed top, left 25
violations against r12d's 14, and was dropped.

The quick sign-off run of r12b (``--only slack,clocks``) passed clocks (port
skew within 37 ps) and failed slack only on paths from ``core_rst_n``:
the handshake outputs at -173 ps and the load buffer's synchronous clears at
-40 ps (31 endpoints), both against the mean-arrival delay of the reset
input that r12c replaced.

r12d's whole sign-off run passed slack (setup +34.8 ps at SS, hold +7.4 ps
at FF), clocks (port registers within 21.6 ps of the mean), equiv with the
lanes' scan inputs held, and gatesim with the lane's assertions qualified,
and failed ir: 2.5% of VDD and 3.7% of VSS against 2%, at cells in the
first row beside each buffer macro row. The core grid gave way to the macros
over the rows' whole 2 um keep-out, so its M5 straps stopped short of the
first rail of one supply beside each buffer row, and those rails had no via
for 90 um. With a 1 um halo (r12e) the straps reach them, and the drop fell
to 2.33% and 2.37%, now at the buffer macros themselves, 12 to 16 mV against
2 to 4 mV for the cells beside them; their M5 straps at twice the density
(r12f) took the drop at the buffers under 2%: 1.80% in a run that counted
no lane power. Counted in, the lanes bring it to 2.35% (below). The router
violations at the lanes' pin edges vary from run to run (14, 16, 33) with
the same causes.

Sign-off
--------

The lane's whole run (r12, repeated after the GDS lost its time stamps,
with the same figures) ends in ``SIGNOFF PASS``, 27 checks: setup +9.2 ps
at SS, hold +6.4 ps at FF, port registers within 13.7 ps of the mean, IR
0.91%, 98.2% of lines and 97.3% of branches, every mutant and 90% of the
control mutants killed, 171.8 mW (``signoff_valu_lane.txt``).

The top of r12f had two whole runs. The first passed 23 checks, among them
clocks (port registers within 18.3 ps), equiv,
gatesim (22 of 22), crossings, coverage (98.9% of lines, 98.2% of branches),
mutants (96.7%, control 95%), power (132.9 mW) and ir (1.80%). It failed:

- slack: setup -2.2 ps at SS on 2 of 16,533 endpoints (``op_data[56]`` to
  ``u_dispatch.d_illegal``); hold +7.7 ps at FF.
- electrical: 183 ps of slew on two pins behind hold buffer ``hold22498``.
- routing, lvs and drc: the shorts and pads at the lanes' pin edges.
- levels: the lane's repeated run was under way when the top's run began,
  so it found no lane run that had judged the lane's GDS.

The second run, begun once the lane's run had passed and with the pending
list updated, found the lanes' power through their own run and failed ir at
2.35% of VDD and 2.11% of VSS, at the lanes. It passed levels, and ended in
``SIGNOFF FAIL`` on ir and on drc (two M6 spacings of 32 nm beside the M6
pads), whose rows went into the pending list after it had begun; routing,
lvs, slack and electrical were open (``signoff_valu_top.txt``). With the
lanes' power the top's power check reads 820.2 mW.

Every miss stands in ``signoff/pending`` with its figure.

Own checks
----------

On the final databases (``make check-* LEVEL=... CHECK_STAGE=6_final``,
``make equiv``, ``make check-flat-timing``, ``make check-ir-sum``):

- floorplan and scan targets, four-state reset, scan shift of the routed
  netlist (8 lane and 18 top chains) and equivalence of each level's ECO
  netlist with the RTL: pass at both levels.
- SLVT share: lane 25.5%, top 17.3% (cap 28%).
- routed gate: the lane passes; the top passes its constraint, block, supply
  and route items and leaves open its 33 router violations and, since they
  stop extraction, its extracted timing.
- layer R and C: lane resistance within 0.1%, capacitance 9 to 28% low
  (open); the top does not extract in the flow (fails, listed).
- stage margins: lane synthesis and floorplan within their margins,
  placement (64.9 ps over, 26 endpoints), clock tree (53.1 ps, 62) and
  global route (39.5 ps, 66) open; top clock tree and global route within
  their margins, synthesis, floorplan and placement open (the port budgets
  count from the clock's edge before the tree, and a test-mode reset path
  to ``ld_ready``).
- flat timing, both modes, slow and fast corners: hold passes everywhere;
  setup misses by 3.1 ps at ``u_dispatch.d_illegal`` in functional mode at
  the slow corner; 381 drivers have no parasitics (open).
- summed IR drop, from the second run: VDD 3.25% (lane 0.905%, top 2.347%)
  and VSS 3.00% (0.893% and 2.111%) against 3.0%, open.
