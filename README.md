# Grosbeak-VALU

Grosbeak-VALU is the media DSP's four-lane SIMD arithmetic unit on ASAP7. It
takes decoded vector operations on a 64-bit stream and runs integer adds of 8
to 64 bits, multiplies of 8 to 32 bits, int8 multiply-accumulates, FP32 adds
and multiplies, reductions, loads and stores on 256 vector registers of 1024
bits (four threads of 64). Each of the four lanes holds two arithmetic arrays
of sixteen 8-bit additive-multiply cells and a 256-bit slice of every register
in sixteen `fakeregfile_64x64` macros. The top holds the dispatch stage, the
sequencer with its scoreboard, the reduction tree and 512-bit load and store
buffers on the memory clock. The block is built in two levels: the lane
partition `valu_lane`, hardened once and placed four times, and the top
`valu_top`.

![valu_top after routing](runs/valu_top_final.png)

**Status: release 1.1** (`doc/release.rst`). In the release run r55,
built from a fresh clone at commit 930d1f6 by one `make signoff`, both
levels end their whole sign-off runs, in both modes and at the release bars,
in `SIGNOFF PASS`. The flat timing of the whole unit passes in both modes at
the slow and fast corners, and every stage of both levels meets its margin.
One target of the specification stays open at the top, and `make signoff`
reports it as open: the top's M7 wire capacitance before extraction is 3.6%
above extraction with a fit error of 1.33%, so it lies within 5% only
without twice the fit error (see Open items). The top's placed timing misses
the project's own zero bound by 3.1 ps, within the specification's 5% of the
period (open in `make ci`).

Release 1.1 repairs three faults at the reset rules (`doc/design_review.rst`,
rows 55 to 57). A restart packet now answers only the resets asserted before
it was taken, and no line buffer macro is written while its domain's reset
is asserted. The rules as they now stand are in `doc/interface.rst`,
"Resets", with the window around a fall of `mem_rst_n` in which a restart
must not be taken. No ECO or metal-only patch was needed: the top was laid
out again from the repaired RTL, and the lane is unchanged.

The RTL is frozen as of commit 3180ec2 (`doc/plan.rst`, "RTL freeze"). From
there an RTL change needs a reason from a report, a review finding or a
failing test. The changes since, in the lane's assertions and the reset
repair of commit 3c8c43f, are listed there with their reasons.

The hand-off views of both levels are written by `make handoff`
(`doc/handoff.rst`), the notes for the team that instances the unit are in
`doc/integration.rst`, the technology set-up and each level's wire figures
in `doc/setup.rst`, and the correlation record of the release run in
`doc/correlation.rst`. `doc/release.rst` holds the release notes.

## Targets

Figures come from the release run r55 (`runs/r55_reset_repair.rst`): the
whole sign-off run of each level and the project's own checks on that build,
from a fresh clone at commit 930d1f6. The lane has the layout of r33 and the
top that of r52; their record runs wrote `runs/signoff.csv`.

| target | specification | measured (r55) |
|---|---|---|
| core clock | 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C | lane: setup +52.0 ps (SS), hold +4.8 ps (FF); top: setup +53.1 ps (SS), hold +4.0 ps (FF) |
| memory clock | 1.0 GHz | top: in the slack above, no miss |
| port registers | within 5% of the period (37 ps) of the mean clock arrival | lane 20.9 ps; top 25.5 ps (worst corner) |
| int8 MACs per array and cycle | at least 16 | 16 (128 a cycle on 8 arrays over a steady window), bench `test=workload` in sign-off |
| int8 multiply, issue to write-back | at most 8 cycles | 7 (at most 13 from acceptance to completion, asserted), bench `test=latency` |
| FP32, issue to write-back | at most 12 cycles | 11 (at most 20 from acceptance to completion, asserted), bench `test=latency` |
| size | about 315,000 instances, 80 macros | 341,031 placed, 361,296 after the ECO stage (taps in, fill out): 78,829 in each lane and 45,984 at the top (the 4 lanes among them); 80 register files (`make count-cells`) |
| cells per level | under about 110,000 | synthesis: lane 59,894, top 28,096 (`LANE_ARRAYS` = 2) |
| partition utilization at start | 66% | 65.8% (`check-floorplan`) |
| lane and die outline | at most 19,200 and 103,100 um2 | lane 127.872 x 150.120 um (19,196 um2), die 260.064 x 396.360 um (103,079 um2) |
| channel between lanes | at most 8 um | 4.32 um (`check-floorplan`) |
| SLVT share per level | at most 28% | lane 24.4%, top 11.3% (`check-slvt`) |
| static IR drop | 1.0% lane, 2.0% top, 3% in all | lane 0.91% of VDD and 0.89% of VSS; top 0.99% of VDD and 1.21% of VSS with the lanes' power; summed 1.90% and 2.11% (`check-ir-sum`) |
| coverage | 90% of lines and branches | lane 98.2% and 97.3%, top 98.9% and 98.2% (r12, r12f); sign-off's coverage check passes in r55 |
| pre-extraction R and C | within 5% of extraction, M2 to each level's top layer | lane within 2.4% on every layer; top R within 0.1% on every layer, C within 2.0% from M2 to M6, open: M7 C +3.6% with a fit error of 1.33%, undecided (`check-rc`, open) |
| stage margins | each stage within its margin on the 1,000 worst setup endpoints | lane and top: every stage within its margin; top synthesis 11.4 ps under extraction, floorplan 7.9 ps over (margins 75), placement 1.5 under (37), clock tree 25.5 over (30), global route 7.9 over (20) (`check-margins`) |
| routing | no router violation | 0 at both levels |
| equivalence | last netlist equal to the RTL | both levels (own check and sign-off's `equiv`) |
| scan | chains stitched, shift simulation of the routed netlist | 8 lane and 18 top chains shift (`check-scan`) |
| flat timing | the unit timed flat with both levels' parasitics | both modes pass at SS and FF: setup +55.1 ps (SS), hold +4.0 ps (FF) (`check-flat-timing`) |
| power | (no limit) | lane 172.3 mW; top 822.2 mW with its four lanes |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, and beside them builds both
levels at full size to GDS. On each routed level it then runs the routed gate
(`scripts/check_routed.tcl`), the floorplan and scan check, the SLVT share,
the four-state reset check, the scan shift simulation of the routed netlist,
the placed-timing check, the equivalence check of the last netlist against
the RTL and the sign-off command's early check on the placed DEF. Beside
them `make sim-resets` runs the reset benches with the assertions that the
file list binds into the design. A miss that
`signoff/pending` lists is reported as open, not failed.

| command | what it does |
|---|---|
| `make tech` | technology set-up from the installed kit into `build/tech` (`doc/setup.rst`) |
| `make fit-rc LEVEL=... RUN=...` | a level's wire calibration from its routed database, into `flow/settings/rc_LEVEL.tcl`; `FIT_WITH` pools the nets of other layouts that `make rc-rows` kept |
| `make synth LEVEL=valu_lane` | synthesis of one level |
| `make finish LEVEL=valu_top` | a level to GDS through floorplan, power grid, placement, clock tree, global and detailed route, ECO and finish (the top builds the lane and its views first) |
| `make abstract LEVEL=valu_lane` | the lane to GDS, with its LEF and its slow, typical and fast timing views |
| `make sim` / `make sim-lane` | the top or lane bench in the simulator |
| `make sim-resets` | the top bench's reset runs with the bound assertions, as `make ci` runs them |
| `make equiv LEVEL=... EQUIV_NETLIST=...` | equivalence of a netlist with the level's RTL |
| `make check-routed`, `check-rc`, `check-slvt`, `check-scan`, `check-reset`, `check-floorplan`, `check-margins` | the project's own checks of one level (`doc/checks.rst`) |
| `make check-flat-timing`, `make check-ir-sum` | own checks across both levels, on sign-off's results |
| `make correlation RUN=...` | `doc/correlation.rst` from the logs of `check-rc` and `check-margins` of both levels |
| `make handoff` | each finished level's files for integration in `build/handoff`, with a manifest (`doc/handoff.rst`) |
| `make check-abstract`, `make check-lib-model` | the lane's abstract against its routed DEF and pin band, and its timing views against the handed-off lane |
| `make count-cells LEVEL=... STAGE=8_eco` | instances of one stage by class (`doc/checks.rst`) |
| `make signoff RUN=...` | the release run: both levels from scratch to GDS, a whole sign-off run of each at the release bars, every own check, the hand-off views and `doc/correlation.rst` |
| `make ci` | the landing check |

A stage runs again only when the content of its inputs changes, and the flow
runs at six threads, the one count at which its results repeat exactly.
`build/` may be a link to a folder outside the checkout.

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD and KLayout for pictures and the GDS
merge, Verilator, and the machine's `signoff` command, which is the
project's sign-off: only `SIGNOFF PASS` is signed off. The team's synthesis,
layout, simulation and equivalence tools, their versions and which step each
runs are listed in `tools/README.rst`.

## Open items

Every miss of sign-off and of the project's own checks stands in
`signoff/pending` with its figure, cause and the attempts made:

- **The top's M7 capacitance before extraction**
  (`check_rc_valu_top_capacitance`). The calibration's M7 capacitance is
  3.6% above the top's extraction (0.15649 against 0.15104 fF/um on 1,823
  nets, fit error 1.33%), so within 5% only without twice the fit error,
  which the check calls undecided. The top's upper-layer capacitance moves by
  4 to 5% from one layout to the next, and M7 carries few nets. A
  calibration fitted on r52 (r53) and one pooled over r52 and r53 (r54) each
  opened the clock tree stage's margin again, at 18 and 4 endpoints, and r54
  left M6 and M7 undecided. The release keeps the calibration of r25 and
  r26 and r52's layout, on which every stage margin is within.

- **Placed timing of the top** (`flow_valu_top_place_setup_core_clk`).
  On the placement's estimates the top misses zero by 3.1 ps at two
  `op_data` paths into `u_dispatch.d_overlap`, within the requirements'
  bound for placed timing (about 5% of the period, 37 ps) but short of the
  project's own check, which holds placement to zero. Since the constraints
  before the tree carry the gates' leads and the data inputs' hold buffer
  (r43 on), placement's repair stops short; r39 placed at +27.3 ps. The tree
  stage and sign-off meet setup. Also found: with ideal clocks a gate's
  latency reaches the registers behind it, so before the tree the
  dispatch's output gate's registers are timed about 100 ps early; this is
  not yet corrected.

Weaknesses that pass: a memory reset that falls from the edge that takes a
restart to 300 ps after it may count for that restart either way, so the
interface forbids a restart there; the bench checks both sides of that
window only in zero-delay simulation. The check that no line buffer macro is
written in reset is a bound assertion, which runs in `make sim-resets` and
`make ci` but not in sign-off's bench. The top's mutant survivor 24 (a
register-file read enable stuck at 1) is a known weakness of sign-off's
bench, which cannot take the read assertion that catches it in the project's
own bench runs (`tb/README.rst`). The known limitations of the release are
in `doc/release.rst`.

## Documents

| file | contents |
|---|---|
| `doc/plan.rst` | the plan: micro-architecture, floorplan, clocking, budgets, RTL freeze |
| `doc/interface.rst` | ports, operation encodings, visible behaviour, lane interface |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/setup.rst` | the technology set-up: what is taken from the kit, cell lists, layers and the wire figures of each level |
| `doc/checks.rst` | the project's own checks and their bad inputs |
| `doc/integration.rst` | notes for instancing the unit: port budgets and clock latency, clocks, resets and restart, scan chains, supplies, lane placement, open items |
| `doc/handoff.rst` | the files handed to integration and how they are made |
| `doc/correlation.rst` | the release run's per-layer R and C and stage margins (generated) |
| `doc/release.rst` | release notes for 1.0 |
| `tb/README.rst` | the benches and their runs |
| `runs/` | the table of runs, a record of each run that decided something, the layout pictures and sign-off excerpts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
