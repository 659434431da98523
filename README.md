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

**Status: not signed off.** The lane `valu_lane` is signed off: its whole
sign-off run ends in `SIGNOFF PASS` (run r12, `runs/signoff_valu_lane.txt`).
The top `valu_top` is not: its last whole sign-off run ends in
`SIGNOFF FAIL` on ir and drc, with routing, lvs, slack and electrical open
(run r12f, `runs/signoff_valu_top.txt`). The ir and drc misses were added to
`signoff/pending` after that run had begun, so every miss is now listed, but
no whole run has been made with the list as it stands. The open items are listed below and in
`signoff/pending`.

The RTL is frozen as of commit 3180ec2 (`doc/plan.rst`, "RTL freeze"). From
there an RTL change needs a reason from a report, a review finding or a
failing test; the one change since, in the lane's assertions, is listed
there with its reason.

## Targets

Figures come from the run named beside them (`runs/README.rst`); the
sign-off figures are those of the whole runs of r12 (lane) and r12f (top).
The layout, constraints and flow are those of commit c0bc81d; later commits change only documents, the pending list and the own checks' reporting.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C | lane: setup slack +9.2 ps (SS), hold +6.4 ps (FF); top: setup misses by 2.2 ps at SS on 2 of 16,533 endpoints (open), hold +7.7 ps (FF) | r12 and r12f sign-off |
| memory clock | 1.0 GHz | top: in the setup and hold slack above, no miss | r12f sign-off |
| port registers | within 5% of the period (37 ps) of the mean clock arrival | lane 13.7 ps; top 18.3 ps | r12 and r12f sign-off |
| int8 MACs per array and cycle | at least 16 | 16 (128 a cycle on 8 arrays over a steady window) | bench `test=workload`, r12f sign-off |
| int8 multiply, issue to write-back | at most 8 cycles | 7 (at most 13 from acceptance to completion, asserted) | bench `test=latency` |
| FP32, issue to write-back | at most 12 cycles | 11 (at most 20 from acceptance to completion, asserted) | bench `test=latency` |
| size | about 315,000 instances, 80 macros | 370,807 instances after the ECO stage (taps in, fill out): 80,466 in each lane (76,994 standard cells) and 48,947 at the top (46,993 standard cells, the 4 lanes among them); 80 register files | r12, r12f |
| cells per level | under about 110,000 | synthesis: lane 61,745, top 27,704 (`LANE_ARRAYS` = 2) | r12 and r12f sign-off |
| partition utilization at start | 66% | 65.7% | r12 `check-floorplan` |
| lane and die outline | derived in `doc/plan.rst` | lane 127.872 x 150.120 um, die 260.064 x 396.360 um (103,078 um2) | r12 |
| channel between lanes | at most 8 um | 4.32 um | r12f `check-floorplan` |
| SLVT share per level | at most 28% | lane 25.5%, top 17.3% | r12 and r12f `check-slvt` |
| static IR drop | 1.0% lane, 2.0% top, 3% in all | lane 0.91%; top 2.35% of VDD and 2.11% of VSS with the lanes' power counted in (open); summed 3.25% of VDD and 3.00% of VSS (open) | r12, r12f sign-off; `check-ir-sum` |
| coverage | 90% of lines and branches | lane 98.2% and 97.3%, top 98.9% and 98.2% | r12 and r12f sign-off |
| pre-extraction R and C | within 5% of extraction, M2 to each level's top layer | lane R within 0.1%, C 9 to 28% low (open); the top does not extract in the flow (open) | r12 `check-rc` |
| routing | no router violation | lane 0; top 33 at the lanes' pin edges (open) | r12, r12f |
| equivalence | last netlist equal to the RTL | both levels EQUIVALENT (ECO netlists, own check and sign-off's `equiv`) | r12, r12f |
| scan | chains stitched, shift simulation of the routed netlist | 8 lane and 18 top chains shift | r12f `check-scan` |
| power | (no limit) | lane 171.8 mW; top 820.2 mW with its four lanes (sign-off's power check and workload) | r12 and r12f sign-off |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, and beside them builds both
levels at full size to GDS. On each routed level it then runs the routed gate
(`scripts/check_routed.tcl`), the floorplan and scan check, the SLVT share,
the four-state reset check, the scan shift simulation of the routed netlist,
the placed-timing check, the equivalence check of the last netlist against
the RTL and the sign-off command's early check on the placed DEF. A miss that
`signoff/pending` lists is reported as open, not failed.

| command | what it does |
|---|---|
| `make tech` | technology set-up from the installed kit into `build/tech` (`doc/setup.rst`) |
| `make fit-rc LEVEL=... RUN=...` | a level's wire calibration from its routed database, into `flow/settings/rc_LEVEL.tcl` |
| `make synth LEVEL=valu_lane` | synthesis of one level |
| `make finish LEVEL=valu_top` | a level to GDS through floorplan, power grid, placement, clock tree, global and detailed route, ECO and finish (the top builds the lane and its views first) |
| `make abstract LEVEL=valu_lane` | the lane to GDS, with its LEF and its slow, typical and fast timing views |
| `make sim` / `make sim-lane` | the top or lane bench in the simulator |
| `make equiv LEVEL=... EQUIV_NETLIST=...` | equivalence of a netlist with the level's RTL |
| `make check-routed`, `check-rc`, `check-slvt`, `check-scan`, `check-reset`, `check-floorplan`, `check-margins` | the project's own checks of one level (`doc/checks.rst`) |
| `make check-flat-timing`, `make check-ir-sum` | own checks across both levels, on sign-off's results |
| `make correlation RUN=...` | `doc/correlation.rst` from the logs of `check-rc` and `check-margins` of both levels |
| `make handoff` | each finished level's files for integration in `build/handoff`, with a manifest (`doc/handoff.rst`) |
| `make check-abstract`, `make check-lib-model` | the lane's abstract against its routed DEF and pin band, and its timing views against the handed-off lane |
| `make count-cells LEVEL=... STAGE=8_eco` | instances of one stage by class (`doc/checks.rst`) |
| `make signoff` | both levels from scratch to GDS, a whole sign-off run of each, and every own check |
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
`signoff/pending` with its figure. In short:

- Top routing: the router leaves 33 violations (run r12f), all where the
  top's wires meet the lanes' pins on their spine edges: shorts between the
  pads of pins 0.096 um apart, and pads over the lanes' abstract
  obstructions. They fail sign-off's routing, lvs (shorts) and drc (an M6
  bend) checks, and they stop the flow's own extraction of the top, so the
  flow times the top's routed database on global-route estimates and its
  layer R and C check cannot run there. The count moves from run to run
  (14 to 33) with the same causes; five layout changes did not remove them
  (runs r09 to r12).
- Top timing: setup misses by 2.2 ps at SS on two dispatch inputs into
  `u_dispatch.d_illegal`, and a hold buffer drives two pins with 183 ps of
  slew against 150 ps (r12f). Both came from layout that the flow could not
  judge on extracted wires.
- Top supply: with the lanes' power counted in, the top's static drop is
  2.35% of VDD and 2.11% of VSS at the lanes, against its 2.0% share
  (r12f). Denser straps over the buffer macros and a narrower grid halo
  there took the drop at the buffers from 3.7% to under 2%.
- Estimates: wire capacitance before extraction is 9 to 28% below the lane's
  extraction (limit 5%, run r12), so the lane's placement, clock-tree and
  global-route stages overstate slack beyond their margins; the top's stages
  before the clock tree do too, mostly on port paths. Each level now has
  wire figures of its own, fitted to its routed database of run r13, which
  still have to pass on a layout routed with them (`doc/setup.rst`).
- Flat timing of the whole unit repeats the setup miss of the top, by 3.1 ps.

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
| `tb/README.rst` | the benches and their runs |
| `runs/` | the table of runs, a record of each run that decided something, the layout pictures and sign-off excerpts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
