r51 to r55: the reset repair and the release run r55
====================================================

Three faults at the reset rules broke the interface with legal input (design
review rows 55 to 57). A restart that waited at issue across a later memory
reset ended that reset's abort state, so a ``LOAD`` behind it took the next
restart's lines with status 0. A restart taken at the first ``core_clk`` edge
after ``mem_rst_n`` fell issued before the core domain saw the reset, and the
abort state then stayed set. And a reset's assertion reached the synchronous
clears of a line buffer's write side on different edges, so the macro could
write a stray line into an entry that a ``LOAD`` had booked, or a newer store
line over an older one still waiting for ``st_*``.

The repair (commit 3c8c43f) keeps, in dispatch, the age in edges of the words
in its two registers and marks a restart when ``mem_in_reset`` rises once it
is two edges old. Only a reset that fell after the edge that took the word
can do that. A marked restart passes issue without effect, and an unmarked
one issues from one edge old on. The load buffer's macro writes are gated by
the memory reset level and the store buffer's by the core reset level. The
lane was not changed, and its layout is the one of r36 in every run below.

The bench gained four runs, each seen to fail on the RTL before the repair
except the last, which tests the other side of the rule:

.. list-table::
   :header-rows: 1

   * - run
     - RTL before the repair
     - repaired RTL
   * - ``test=restart_order``
     - 22 errors, ``LOAD A`` status 0 where 1 is due, ``LOAD B`` stuck
     - pass
   * - ``test=restart_edge``
     - 12 errors, ``LOAD`` and ``STORE`` status 1 during the reset
     - pass
   * - ``test=reset_writes`` with the bound buffer write assertion
     - 32 assertion failures (every macro of both buffers)
     - pass
   * - ``test=restart_late``
     - pass
     - pass

The window of a restart
-----------------------

Whether a memory reset came before a restart is decided at
``u_mem_in_reset_sync``. The reset reached its first stage through the
reset synchronizer's bypass logic, and on r51 took 204.7 ps at SS within a
bound of one memory period. r52 bounds that path to 250 ps. Read on r52's
routed database with the flow's extraction, with the flop's setup and hold
times (28.8 and -10.1 ps at SS, 13.5 and -5.0 ps at FF):

.. list-table::
   :header-rows: 1

   * - corner
     - reset path, fall (ps)
     - clock at the synchronizer (ps)
     - counts up to (ps after the edge)
     - never from (ps after the edge)
   * - SS
     - 118.9 to 151.4
     - 343.0 to 392.2
     - 163
     - 263
   * - FF
     - 67.7 to 86.2
     - 202.1 to 230.2
     - 102
     - 158

The interface therefore states that a memory reset counts for a restart when
it falls no later than the edge that takes the restart, and never when it
falls more than 300 ps after.

The layouts
-----------

Each run rebuilt the top from synthesis in a working folder of its own and
ran sign-off's parasitics, electrical, slack and clocks items on it, with
the stage margin and wire checks on the same parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off setup / hold (ps)
     - worst stage margin
     - wires
   * - r51
     - repaired RTL
     - +32.6 / +5.4
     - not read
     - not read
   * - r52
     - the 250 ps bound on the reset's path, split crossing entries
     - +53.1 / +4.0
     - all within, tree stage 25.5 of 30 ps
     - M7 C +3.6%, fit error 1.33%, undecided
   * - r53
     - calibration fitted on r52
     - +37.6 / +6.2
     - tree stage 42.4 ps at 18 endpoints, placement 36.0 of 37 ps
     - all within, M7 C -2.1%
   * - r54
     - calibration pooled over r52 and r53
     - slack passed
     - tree stage 32.4 ps at 4 endpoints
     - M6 C +4.6% and M7 C -4.5%, undecided

r52's margins close the tree stage's open item of r47, whose cause was the
global-route stage's design repair. With the calibration of r25 and r26 its
M7 capacitance reads 3.6% high, within 5% only without twice the fit error.
Both refits moved the upper layers by 4 to 5% in the next layout and opened
the tree stage's margin again, as r48 to r50 did for M2. The release keeps
r52's layout and the old calibration, and signoff/pending lists M7.

Placement on the estimates reads -3.1 ps at two ``op_data`` paths into
``u_dispatch.d_overlap`` (r47: -12.1 ps), which stays in signoff/pending.

Release run r55
---------------

The release run r55 took a fresh clone at commit 930d1f6 with an empty
``build/`` through one ``make signoff RUN=r55``, in 2,436 s with exit status
0. The lane's layout is r36's and the top's r52's. Both levels end their
whole sign-off runs in ``SIGNOFF PASS`` (``runs/signoff_valu_lane.txt``,
``runs/signoff_valu_top.txt``), and the top's record check holds against the
record run of r52.

.. list-table::
   :header-rows: 1

   * - figure
     - r47
     - r55
   * - top setup at SS / hold at FF (ps)
     - +42.6 / +4.8
     - +53.1 / +4.0
   * - top port registers from the mean, worst corner (ps, limit 37.0)
     - 31.1
     - 25.5
   * - top power with the lanes (mW)
     - 822.3
     - 822.2
   * - top instances after the ECO stage
     - 46,558
     - 45,984
   * - top SLVT share
     - 8.6%
     - 11.3%
   * - flat timing, setup at SS / hold at FF (ps)
     - +35.9 / +4.9
     - +55.1 / +4.0
   * - top stage margins, worst (ps)
     - tree stage 41.8 of 30, open
     - every stage within, tree stage 25.5 of 30
   * - top wire C before extraction
     - every layer within 2.2%
     - M2 to M6 within 2.0%, M7 +3.6% undecided, open

The project's own checks on the same build passed, with the one open item
of M7's capacitance: the routed gate, scan shift of the routed netlists (8
lane and 18 top chains), the four-state reset, equivalence of both levels'
last netlists with their RTL, the SLVT share, the summed IR drop (1.90% of
VDD and 2.11% of VSS), the hand-off manifest, the abstract and the timing
views. The lane's figures are those of r47. ``doc/correlation.rst`` is
generated from r55.

Sign-off's coverage and mutant checks ran with the new bench runs and
passed. The top's one survivor is still mutant 24, the register-file read
enable that only the project's own bench assertion sees (``tb/README.rst``).
