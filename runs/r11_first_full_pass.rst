r11: first full pass of both levels to GDS and sign-off
=======================================================

r11 is a clean build of both levels from synthesis to GDS at six threads,
with a whole sign-off run of each level in both modes (``func`` and
``shift``). The lane was built first, its LEF and its slow, typical and fast
timing views were written from the finished lane, one corner a session, and
the top was synthesized and laid out against them.

Changes since r10
-----------------

- Extraction reaches the timer only through a SPEF file. The route and ECO
  stages and the lane's views now read the extracted SPEF, so the lane's views
  carry its wires, and the top's clock tree is balanced to a lane clock-pin
  latency of about 300 ps at the slow corner (180 ps without wires).
- The ECO stage repairs slew on extracted wires and hold only where
  extraction finds it short, and it repairs no setup, which on global-route
  estimates lost 25 ps at the top. It puts a buffer at every input port that
  still drives logic (3 in the lane, 20 at the top), as the electrical
  sign-off asks.
- The lane's pins reach 0.384 um into the lane, which took the top's router
  violations from 52 to 19. The two rows under the pins are taken out: their
  rails met no strap via beside the pins, and in the first r11 lane a buffer
  there dropped 7.6% of VDD in sign-off's ``ir`` check.
- The top's constraints drop the setup check into the lanes' scan inputs
  outside shift mode (the reason stands above the exception), and the top's
  sign-off set-up lists its crossings and allows the lockup latches, two
  constant status bits and the reserved operation bits, each with a reason.

Flow figures
------------

Slow corner, 5% OCV, uncertainty in. Placement and the clock tree use
placement estimates, global route its own routes, and detailed route and ECO
extraction at the lane. The top's detailed route left shorts, which stop the
extraction, so its figures after routing are on global-route estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - lane setup WNS (ps)
     - lane hold WNS, slow / fast (ps)
     - top setup WNS, core / mem (ps)
     - top hold WNS, fast core / mem (ps)
   * - placement
     - +38.0
     - not timed
     - +18.5 / +178.1
     - not timed
   * - clock tree
     - not kept
     - not kept
     - not kept
     - not kept
   * - global route
     - +32.0
     - +15.3 / +8.0
     - +0.1 / +53.6
     - +8.4 / see report
   * - detailed route
     - +35.0
     - +16.2 / +6.2
     - +0.2 / +53.1
     - +8.4 / +7.2
   * - ECO
     - +5.2
     - +16.2 / +6.2
     - not kept
     - not kept

The lane's ECO lost 30 ps of setup to the buffer on ``core_rst_n``, whose
net drives the lane's whole reset tree.

Global route left 336 tracks of overflow in the lane and 18 at the top. The
lane routed with no violations. The top's route left 25 and its ECO 19
(6 M4 and 4 M6 shorts, 9 spacings), all at the lanes' control pins on their
spine edges, listed in ``signoff/pending``.

Clock latency at the slow corner: lane flops 230 to 263 ps (mean 249), the
register files' clock pins 159 to 174 ps, 81 ps ahead of the flops for their
hold. Top core flops 384 to 450 ps (mean 398), balanced to the lanes' own
latency, and memory flops 295 to 313 ps.

Size: the lane has 61,761 cells after synthesis, 74,968 instances placed and
80,466 after the ECO stage (taps in, fill out); the top 27,673 cells, 40,827
instances placed and 48,588 after the ECO stage, its 16 buffer macros and 4
lanes included. The unit holds 340,695 placed instances and 370,448 after
the ECO stage, 80 register files among them. The die is 260.064 x 396.360 um (103,078 um2).

Sign-off
--------

The lane's whole run (``signoff run signoff/valu_lane.toml``) ended in
``SIGNOFF PASS`` with 27 checks passed: setup slack +9.7 ps at SS, hold
+6.4 ps at FF, static IR drop 0.91%, 98.2% of lines and 97.3% of branches
covered, every mutant and 90% of the control mutants killed, and 172 mW.

The top's whole run was cut short by the end of the session that ran it,
after these checks had reported: lock, placement, size, structure, design,
grid, crossings, macros, parasitics, electrical, corners, power, exceptions
and constrained passed. Slack failed on the reset-to-handshake outputs
(``core_rst_n`` to ``red_valid`` and ``cmp_valid``, -166 ps at SS and -24 ps
at TT) and on seven dispatch inputs (``op_data[43]`` to
``u_dispatch.d_overlap[1]``, -14 ps); clocks failed on the port registers'
skew (57 ps at SS and 38.5 ps at TT from the mean, against 37 ps); sdc
failed on the scan ports, which had no budget in functional mode; gatesim
failed every run at time 0 on lane assertions; equiv failed on the lanes'
scan inputs; lvs failed on the router's shorts. drc, ir, mutants, routing
and record had not reported. Run r12 takes up each of these.

Own checks
----------

- Floorplan and scan targets (``check-floorplan``), four-state reset
  (``check-reset``), scan shift of the routed netlist (``check-scan``: 8
  lane chains, 18 top chains) and equivalence of the ECO netlist with the RTL
  (``make equiv``) passed at both levels.
- SLVT share: lane 28.3% (19.0% placed, 25.8% after the clock tree), over
  the 28% cap and listed; top 15.9%.
- Routed gate (``check-routed``): the lane passed; the top passed 5 items and
  left 5 open, those listed for its router violations.
- Layer R and C (``check-rc``): lane resistance within 0.1% on M2 to M6,
  capacitance -8.8%, -10.4%, -9.3%, -27.7% and -11.2% on M2 to M6, listed;
  the top's final database did not extract, because of the shorts.

Flat timing, the summed IR drop and the stage margins need the top's whole
sign-off run, which did not finish; run r12 takes them up.
