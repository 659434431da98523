r15 to r20: input budgets and the top's clock tree
==================================================

These runs take the layout of r14 to whole sign-off runs of both levels.
r15 and r16 settle the lanes' input budgets and the input buffers, r17 to
r20 the top's clock tree. The lane's layout is the same from r16 on (its
DEF and netlist are identical). The release runs that follow r20 are
recorded in ``r28_release.rst``.

r15 and r16: input budgets
--------------------------

r15 built both levels with the lanes' inputs holding from 15 ps after the
clock (r14b). Sign-off's sdc check refused that constraint, because the
lane's locked port limits hold its inputs from 0, so r16 goes back to 0.
To keep the lane's boundary registers from taking hold buffers on every
input again, r16 puts an input buffer on each port of both levels in the
floorplan stage, ahead of every repair, and the lane's ECO stage holds
5 ps of hold margin. A first release attempt on r15 stopped at once with
``SIGNOFF ERROR``, since a release compares its figures with
``runs/signoff.csv`` and r15 had no record.

The lane of r16 ends its whole sign-off run in ``SIGNOFF PASS`` (29 checks,
setup +34.0 ps at SS, hold +4.2 ps at FF). The top passes every check but
clocks:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.0701 ns (at most 0.037035), spine_rd_reg_d[3][1]$_DFF_P_/CLK
   fail slew/func/TT: 0.0615 ns (at most 0.06), 49 pins on clknet_leaf_112_core_clk

r17: a bound on the moved port registers
----------------------------------------

The clock tree stage moves each late port register onto a nearby tree net
that arrives earlier. In r16 it put 44 of them on one BUFx12 leaf, whose 83
clock pins then saw 61.5 ps of slew at TT. r17 lets one tree net take at
most eight moved registers (``settings(cts,port_net_moves)``). The slew
check then passed (worst clock slew 42.5 ps), and setup rose to +24.7 ps,
but port skew still failed at two registers:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.068109 ns (at most 0.037035), spine_st_reg[3][3]$_DFF_P_/CLK at 0.4616, mean 0.3935; 2 of 681 port registers over
   fail port_skew/func/TT/core_clk: 0.048646 ns (at most 0.037035), spine_rd_reg_d[3][1]$_DFF_P_/CLK at 0.339, mean 0.2903
   fail port_skew/func/FF/core_clk: 0.04079 ns (at most 0.037035), spine_rd_reg_d[3][1]$_DFF_P_/CLK at 0.2739, mean 0.2331

Both registers end scan chains and drive ``scan_out`` ports. The clock tree
stage left the scan ports out of its port registers, on the grounds that
shift runs at a tenth of the rate, but the constraints time the scan ports
against the clocks in the functional mode too, so sign-off counts them.
The flow's own extracted timing shows the cause: both hang on leaves
eleven buffers down a branch with a BUFx4 of 103 ps slew, and arrive 484
and 489 ps after the edge, where sign-off puts the mean at 393 ps.

r18 and r19: the scan ports' registers held too
-----------------------------------------------

r18 counted every port in the clock tree stage, the scan ports among them.
That was too broad: ``scan_en`` reaches every scan flop, so the stage
checked 7,105 clock pins in place of 3,478 and moved 803 registers. The
bound of eight moves a net was then used up by registers that sign-off does
not count, and ``spine_rd_reg_d[3][1]`` found no free net nearby and stayed
99.5 ps late on the stage's estimates. r18 was not signed off.

r19 leaves out the inputs that the functional mode holds constant
(``scan_en`` and ``scan_mode``, ``settings(cts,port_held)``) and moves the
registers furthest from the mean first, so that they have the first pick of
the nets nearby. On r18's placed tree, ``spine_rd_reg_d[3][1]`` has the
trunk net of ``clkbuf_7_3_0_core_clk`` 5.7 um away, arriving at 441.8 ps
on the stage's estimates, against 521.8 ps for its own leaf.

Before r19 the top's wire calibration was fitted again on r18
(``make fit-rc``), because on r17 the r14 figures read M3 3.1% above
extraction with a fit error of 1.0%, which leaves the 5% bound undecided.
With the new figures the top placed and built its tree differently: the
tree stage checked 3,503 port clock pins and moved 204, and setup after the
ECO stage rose to +44.9 ps. In sign-off every clock item passed (port skew
24.8 ps on ``core_clk`` and 8.4 ps on ``mem_clk``, clock slew 44.4 ps), and
the five clock rows came out of ``signoff/pending``. One new miss appeared:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst macro_clock_14_buffer/A 0.1667 ns (at most 0.15), macro_clock_12_buffer/A 0.1666 ns (at most 0.15)

The east buffer macros' clock buffers hang on ``clknet_leaf_5_core_clk``,
up to 160 um from its driver (``settings(cts,macro_reach)``). The tree
stage judges slew on estimates, which read 211 ps there and over 150 ps at
thirteen other macro clock buffers that extraction puts under the limit, so
a bound at that stage would have refused good nets too.

r20: a clock wire split in the ECO stage
----------------------------------------

r20 changes only the ECO stage. On the extracted wires, the clock pins of a
net whose slew passes 130 ps (``settings(eco,clock_slew)``, 20 ps inside
the limit) move behind a new BUFx12 placed halfway between the net's driver
and those pins. In r20 that took two buffers:

.. code-block:: text

   eco: clkbuf_eco_121331 takes 7 clock pins of clknet_leaf_5_core_clk at 171.4 209.2
   eco: clkbuf_eco_221332 takes 5 clock pins of clknet_leaf_0_mem_clk at 192.7 219.1
   eco: 2 clock buffers for slew

The worst macro clock buffer then saw 117.9 ps at SS (``macro_clock_31_buffer/A``).
Hold repair on the new wires added 661 buffers, and the top's record run
of r20 passed every check that it ran. DRC was left to the release run,
which rebuilt r20 from a fresh clone at commit 608e7fa and ended both
levels' whole runs in ``SIGNOFF PASS`` (``r28_release.rst``). The top's
worst paths in that run:

.. code-block:: text

   pass setup/func/SS: 0.038746 ns (at least 0), op_data[44] to u_dispatch.d_rest_mask[220]$_DFF_P_/D
   pass hold/func/FF: 0.004542 ns (at least 0), ld_line[194]$_DFF_P_/QN to std_line[251]$_DFF_P_/SI
   pass port_skew/func/SS/core_clk: 0.026502 ns (at most 0.037035), spine_redkind[3][1]$_DFF_P_/CLK at 0.402, mean 0.3755

.. list-table::
   :header-rows: 1

   * - run
     - top setup SS (ps)
     - top hold FF (ps)
     - port skew, core_clk SS (ps)
     - clock slew TT (ps)
     - macro clock buffer slew SS (ps)
   * - r16
     - +8.3
     - +5.2
     - 70.1 (fail)
     - 61.5 (fail)
     - under 150 (passed)
   * - r17
     - +24.7
     - +4.1
     - 68.1 (fail)
     - 42.5
     - not read
   * - r19
     - +36.9
     - +4.6
     - 24.8
     - 44.4
     - 166.7 (fail)
   * - r20
     - +38.7
     - +4.5
     - 26.5
     - 44.4
     - 117.9

The lane's worst paths are those of r16 (setup +34.0 ps at SS from
``gen_array[0].u_array.final_q[6]`` to a register file's ``wdata_in[44]``,
hold +4.2 ps at FF from ``iss_rd_en[5]`` to ``u_issue.rd_en_q1[5]``).

Not closed by these runs: the stage margins at both levels, and the top's
M2 capacitance before extraction, which read 3.1% above extraction with a
fit error of 1.03% and so stayed undecided (``r28_release.rst`` follows it).
