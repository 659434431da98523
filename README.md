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

![valu_top after placement](runs/valu_top_place.png)

**Status: not signed off.** Both levels are placed at full size. Clock trees,
routing, GDS and the sign-off runs are the next work; every open item is
listed in `signoff/pending`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.35 GHz (740 ps) at SS, 0.63 V, 100 C | placed WNS lane +13.7 ps, top -10.2 ps | r01 |
| memory clock | 1.0 GHz | placed WNS top +48.9 ps | r01 |
| int8 MACs per cycle | 16 per array, 128 at two arrays a lane | 128.00 over a 400-cycle window | bench `test=workload` |
| int8 multiply latency, issue to write-back | at most 8 cycles | 7 (12 from acceptance to completion) | bench `test=latency` |
| FP32 latency, issue to write-back | at most 12 cycles | 11 | bench `test=latency` |
| size | about 315,000 instances, 80 macros | 348,894 placed instances, 80 macros | r01 |
| cells per level | under about 110,000 | lane 61,761, top 27,636 | r01 |
| partition utilization at start | 66% | 65.6% | r01 |
| channel between lanes | at most 8 um | 4.32 um | r01 |
| SLVT share per level | at most 28% | lane 17.6%, top 3.4% (synthesis) | r01 |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | not measured by sign-off yet | |
| pre-extraction R and C | within 5% of extraction, M2 to top layer | not measured yet | |
| stage margins | each stage's slack minus extracted slack inside its margin | not measured yet | |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks at both levels, builds both levels at full size through
placement, holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`) and each stage's timing to zero negative slack
or a listed miss (`scripts/check_flow.py`), and runs the sign-off command's
early constraint check on each placed level.

| command | what it does |
|---|---|
| `make tech` | technology set-up from the installed kit into `build/tech` |
| `make synth LEVEL=valu_lane` | synthesis of one level |
| `make place LEVEL=valu_top` | a level through floorplan, power grid, scan and placement (the top builds the lane first) |
| `make sim` / `make sim-lane` | the top or lane bench in the simulator |
| `make ci` | the landing check |

A stage runs again only when the content of its inputs changes. `build/` may
be a link to a folder outside the checkout.

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD and KLayout for pictures, Verilator,
and the machine's `signoff` command, which is the project's sign-off: only
`SIGNOFF PASS` is signed off. The team's synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## Documents

| file | contents |
|---|---|
| `doc/plan.rst` | the plan: micro-architecture, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, operation encodings, visible behaviour, lane interface |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `tb/README.rst` | the benches and their runs |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/` | sign-off configurations, locked limits and the pending list |
