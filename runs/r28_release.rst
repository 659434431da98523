r21 to r28: the release runs
============================

The release run builds both levels from a fresh clone with an empty
``build/``, in one ``make signoff``, and ends with a whole sign-off run of
each level at the release bars (``--release``), every own check, the
hand-off views and ``doc/correlation.rst``. Four were made, on r20, r21,
r23 and r28, and r28 is the release. Between them r22 to r27 rebuilt the
top alone, for its wire calibration and the balance of its clock tree
against the lanes'.

The first attempt, on r20
-------------------------

The first release run rebuilt r20 at commit 608e7fa. Both levels ended in
``SIGNOFF PASS`` (lane 29 checks, top 30, the record check 19 of 19 within
2%), and every own check ran, but the command exited with status 2 after
5,721 s: the correlation script could not read the wire check's new
``undecided`` line, which the top's M2 capacitance gave. Commit 1af493b
taught the script that line.

r21: r20 again, at 1af493b
--------------------------

r21 repeated the release run at commit 1af493b on a new machine, in
2,606 s, with status 0. Its lane DEF is r16's (sha256 ``b1d4b545...``), and
every figure of both levels equals r20's. The open items were the stage
margins of both levels and the top's M2 capacitance:

.. code-block:: text

   OPEN rc valu_top M2 C: undecided, within the limit only without twice the fit error, rc_valu_top.tcl 0.20931, extraction 0.20302 fF/um, +3.1%, fit error 1.03%, 13685 nets (limit 5% with twice the fit error), listed as check_rc_valu_top_capacitance

r22: the top's calibration fitted on its own layout
---------------------------------------------------

The top's wire figures had been fitted on r18, whose clock tree moved 803
port registers, while r19 and later move about 200. The top was fitted
again on r21's routed database (``make fit-rc LEVEL=valu_top RUN=r21``),
which lowers M2's capacitance by 3.0% and raises M3's by 1.5% and M7's by
2.7%. The top was then rebuilt from synthesis with the new figures (r22),
the lane being r21's. In the flow r22 looks much like r20: setup after the
ECO stage is +37.9 ps, the tree moved 93 port registers in place of 204,
and no clock wire needed the ECO stage's split. Hold repair needed fewer
buffers, and the top has 988 fewer cells (43,583). The top's record run of
r22 (``--record``) ended in ``SIGNOFF PASS``, and the wire check passes on
every layer:

.. code-block:: text

   PASS rc valu_top M2 C: rc_valu_top.tcl 0.20302, extraction 0.20897 fF/um, -2.8%, fit error 0.92%, 13445 nets (limit 5% with twice the fit error)
   PASS rc valu_top M7 C: rc_valu_top.tcl 0.15898, extraction 0.15861 fF/um, +0.2%, fit error 1.05%, 2487 nets (limit 5% with twice the fit error)
   check_rc valu_top: 12 pass, 0 fail, 0 open

Note that M2 moved from 3.1% above extraction to 2.8% below it. The
extracted capacitance of M2 changes with the layout by about that much, so
the layer is still the one closest to its bound.

The stage margins of the top came out worse than in r20. The stages'
own slack at the dispatch registers is much the same, while extraction
finds less there (43.2 ps at ``u_dispatch.d_rest_mask[67]``, against 70.9
ps at r20's worst endpoint), since repair stops once the estimates meet
their targets.

.. list-table::
   :header-rows: 1

   * - figure
     - r20 and r21
     - r22
   * - top setup SS / hold FF (ps)
     - +38.7 / +4.5
     - +43.6 / +4.6
   * - port skew, core_clk and mem_clk at SS (ps)
     - 26.5 / 9.0
     - 17.0 / 8.4
   * - clock slew at TT (ps)
     - 44.4
     - 36.3
   * - top cells after the ECO stage / cell area (um2)
     - 44,571 / 6,087.3
     - 43,583 / 6,009.4
   * - power with the lanes (mW)
     - 821.7
     - 821.7
   * - M2 capacitance against extraction
     - +3.1%, undecided
     - -2.8%, pass
   * - synthesis margin (75 ps): worst, endpoints over
     - 111.1, 218
     - 136.4, 274
   * - floorplan margin (75 ps)
     - 95.9, 3
     - 114.4, 77
   * - placement margin (37 ps)
     - 51.2, 8
     - 69.9, 58
   * - clock tree margin (30 ps)
     - 36.9, 2
     - 48.6, 12
   * - global route margin (20 ps)
     - within
     - 12.6, within

r23: r22 from a fresh clone, and a flat hold miss
-------------------------------------------------

r23 was the release run of commit 8cd380a, in 2,173 s. Its layout is r22's
(the top's DEF is the same, sha256 ``cd95b504...``), both levels ended in
``SIGNOFF PASS``, and the wire check passed on every layer of both levels.
The flat timing of the unit failed at the fast corner, in both modes:

.. code-block:: text

   FAIL flat func fast core_clk hold: WNS -6.1 ps at cmp_thread[0], parasitics of build/signoff
   PASS flat func slow core_clk setup: WNS 16.0 ps at u_reduce.red_thread[0]$_SDFFE_PP0P_/D, parasitics of build/signoff

The top's own run put the same output's hold at 35.2 ps or more. Flat, the
port budgets count from the register nearest the mean arrival over all
registers, and most of them are inside the lanes (36,164 of the 41,678
``core_clk`` clock pins that we counted). The lane view gives the tree
builder only the clock tree paths to the lane's first register (152 ps
behind the pin at SS) and to its last (261 ps), while the registers' mean
lies 246 ps behind it. The tree builder left the lanes' registers after
the top's, and the flat reference moved with them. Late arrivals in the
flat session, in ps:

.. list-table::
   :header-rows: 1

   * - run
     - top registers SS / FF
     - lane registers SS / FF
     - lanes after the top SS / FF
   * - r21
     - 400.9 / 236.9
     - 409.1 / 247.6
     - 8.2 / 10.7
   * - r23
     - 386.1 / 226.3
     - 416.5 / 252.4
     - 30.4 / 26.1
   * - r24
     - 391.9 / 231.6
     - 404.2 / 248.0
     - 12.3 / 16.4

In r21 the lanes happened to come 8 ps after the top's registers, and flat
hold passed. The reference at FF in r23 was a lane register
(``u_lane_1/gen_array[0].u_array.gen_cell[8].u_cell.addend_q[10]``) at
249.4 ps, 37 ps after the top's mean.

r24 to r27: the lanes' clock pins balanced to the top's mean
-----------------------------------------------------------

The clock tree stage now hangs the buffer that drives each lane's clock pin
on the tree net nearby, and sizes it, so that the pin arrives at the top's
mean less the lane's mean register latency. The lane's abstract stage
writes that latency at each corner (``valu_lane_<corner>.latency``).

- r24 took the latency without the lane's clock driver (233.8 ps at SS),
  13 ps under the latency in place, and left the lanes 12 ps after the
  top. Its first build also moved the register-file macros' clock buffers,
  which are blocks too, and was rebuilt with the lanes alone.
- r25 takes the latency with the clock driven as the lane's constraints
  drive it (245.9 ps), tries four buffer sizes, and refuses a net that moves
  the top's mean by more than 5 ps: one lane on the root net had moved it
  by 29 ps. Flat timing passed in both modes (hold 2.6 ps at FF), but the
  lanes' long clock wires changed the top's M7, whose capacitance read 3.0%
  above extraction with a fit error of 1.6%, undecided.
- r26 is r25 with the top's calibration fitted on r25. Flat timing passes
  in both modes at both corners, setup after the ECO stage is +44.5 ps,
  and M7 reads 2.7% under extraction with a fit error of 1.26%, undecided
  by 0.2%.
- r27 was fitted on r26 and read every layer within 2.5%, but its tree
  came out 40 ps longer (mean arrival 402.1 ps at SS, against 361.9 ps in
  r23), and it missed hold by
  0.4 ps at FF in sign-off (``op_data[56]`` to
  ``u_dispatch.skid_data[56]``) and by 1.6 ps flat. It was not taken.

M7 carries about 2,500 nets at the top, and its extracted capacitance
alternates between 0.1544 and 0.1587 fF/um from one layout to the next
(r21 to r27). A fit on one run thus leaves the next up to 3% off, against a
bound that the fit error narrows to about 2.5%. The release takes r26 and
lists M7 as open.

r28: the release
----------------

r28 is the release run of commit 063c483, in 2,250 s, with status 0. Its
top is r26's (the DEF is the same, sha256 ``9713d374...``), and its lane
r16's. Both levels ended their whole sign-off runs in ``SIGNOFF PASS``
(lane 29 checks, top 30, the record check within 2% of r26's figures), and
every own check passed or was open as listed:

.. code-block:: text

   SIGNOFF PASS valu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS valu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat func fast core_clk hold: WNS 4.9 ps at u_dispatch.g_config[1].value[8]$_SDFF_PP1_/SI, parasitics of build/signoff
   PASS flat func slow core_clk setup: WNS 32.7 ps at u_lane_1/gen_array[1].u_array.gen_cell[3].u_cell.result[3]$_DFF_P_/D, parasitics of build/signoff
   OPEN rc valu_top M7 C: undecided, within the limit only without twice the fit error, rc_valu_top.tcl 0.1544, extraction 0.15874 fF/um, -2.7%, fit error 1.26%, 2512 nets (limit 5% with twice the fit error), listed as check_rc_valu_top_capacitance
   PASS margin valu_top cts: worst 25.3 ps over the extracted (100.8 against 75.5) at u_dispatch.d_vb_next[3]$_DFF_P_/D, mean -16.5, margin 30 ps, 0 of 1000 endpoints outside

The top's worst paths in sign-off:

.. code-block:: text

   pass setup/func/SS: 0.038897 ns (at least 0), op_data[42] to u_dispatch.d_overlap[1]$_DFF_P_/D
   pass hold/func/FF: 0.004916 ns (at least 0), u_sequencer.iss_high$_DFF_P_/QN to u_dispatch.g_config[1].value[8]$_SDFF_PP1_/SI
   pass port_skew/func/SS/core_clk: 0.032417 ns (at most 0.037035), ld_line[324]$_DFF_P_/CLK at 0.4155, mean 0.3831

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r28
   * - top setup SS / hold FF (ps)
     - +43.6 / +4.6
     - +38.9 / +4.9
   * - port skew, core_clk at SS (ps, limit 37.0)
     - 17.0
     - 32.4
   * - flat setup SS / hold FF (ps)
     - +16.0 / -6.1
     - +32.7 / +4.9
   * - top cells after the ECO stage
     - 43,583
     - 42,781
   * - power with the lanes (mW)
     - 821.7
     - 821.5
   * - top wire capacitance, worst layer
     - M2 -2.8%, pass
     - M7 -2.7%, undecided
   * - top stage margins over (synthesis, floorplan, placement, clock tree)
     - 274, 77, 58, 12
     - 185, 15, 24, 0

Still open after r28: the stage margins of the lane's placement, clock tree
and global route and of the top's synthesis, floorplan and placement, and
the top's M7 capacitance. The lane's port skew (22.4 ps) and the top's
(32.4 ps) are within the 37 ps bound, but the top's is closer to it than in
r23. Not run on r28: the coverage of ``+test=reservations`` alone, as in
earlier runs (``tb/README.rst``).
