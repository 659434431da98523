# Grosbeak-VALU build flow

include tools/tools.mk

SHELL := /bin/bash
LEVEL ?= valu_top
LEVELS := valu_lane valu_top
# Results repeat exactly only at one thread count, so it is fixed.
override THREADS := 6
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC ?= /opt/signoff/sdc.tcl

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

TECH := build/tech
BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
export LEVEL BUILD TECH THREADS

# Sources of each level. The top reads the lane as a black box, timed by the
# lane's slow view once the placed lane has one.
RTL_valu_lane = rtl/valu_pkg.sv $(sort $(wildcard rtl/lane/*.sv)) rtl/common/valu_clock_gate.sv
RTL_valu_top = rtl/valu_pkg.sv $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
BLACKBOX_valu_lane =
BLACKBOX_valu_top = valu_lane
BLACKBOX_RTL_valu_lane =
BLACKBOX_RTL_valu_top = rtl/lane/valu_lane.sv
BLACKBOX_LIB_valu_lane =
BLACKBOX_LIB_valu_top = build/valu_lane/valu_lane_slow.lib
RTL := $(RTL_$(LEVEL))
BLACKBOX := $(BLACKBOX_$(LEVEL))
BLACKBOX_RTL := $(BLACKBOX_RTL_$(LEVEL))
BLACKBOX_LIB := $(BLACKBOX_LIB_$(LEVEL))
SDC := constraints/$(LEVEL).sdc

TECH_FILES := $(TECH)/tech.tcl $(TECH)/rc.tcl $(LEVELS:%=$(TECH)/rc_%.tcl)
# A level's stages read the set-up and the level's own wire figures only, so
# a new calibration of one level leaves the other level's stages alone.
LEVEL_TECH_FILES := $(TECH)/tech.tcl $(TECH)/rc_$(LEVEL).tcl
LAYOUT_STAGES := floorplan pdn place cts grt route eco finish abstract
FLOW_COMMON = $(filter-out $(LAYOUT_STAGES:%=flow/%.tcl),$(sort $(wildcard flow/*.tcl))) \
  $(wildcard flow/settings/$(LEVEL).tcl) $(wildcard flow/settings/margins.tcl) scripts/endpoints.tcl
stage_scripts = flow/$(1).tcl $(wildcard flow/$(LEVEL)/$(1).tcl) $(FLOW_COMMON)
LANE_LEF := build/valu_lane/valu_lane.lef

# A stage runs again only when the content of its inputs or settings changes,
# never because of file dates. Its stamp holds the sha256 of both, and
# FORCE=STAGE (tech, synth, floorplan ..) runs that one stage regardless.
# The constraints that synthesis passes on count among the inputs of every
# layout stage.
# $(call staged,LABEL,STAMP,INPUT FILES,SETTINGS,OUTPUT FILES,LOG,COMMAND)
define staged
@mkdir -p $(dir $(2)) $(dir $(6))
@sum=$$( { sha256sum $(3) && echo '$(4)'; } | sha256sum | cut -c1-64 ) || exit 1; \
if [ "$(FORCE)" != "$(firstword $(1))" ] && [ -f $(2) ] && [ "$$(cat $(2))" = "$$sum" ] && ls $(5) >/dev/null 2>&1; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(2) $(5); \
  echo "$(1): running, log $(6)"; \
  ( $(7) ) > $(6) 2>&1 || { tail -n 20 $(6); echo "$(1): failed, see $(6)"; exit 1; }; \
  echo $$sum > $(2); \
fi
endef

.PHONY: all lane top tech synth floorplan pdn place cts grt route finish abstract sim sim-lane versions

all:
	$(MAKE) lane
	$(MAKE) top

lane:
	$(MAKE) abstract LEVEL=valu_lane

top:
	$(MAKE) finish LEVEL=valu_top

# Technology set-up. Each level's wire calibration (flow/settings/rc_LEVEL.tcl,
# written by make fit-rc) is an input, so a new or changed one runs it again.
RC_CALIBRATIONS = $(wildcard $(LEVELS:%=flow/settings/rc_%.tcl))
TECH_INPUTS = scripts/techsetup.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
  $(wildcard $(PLATFORM_DIR)/lef/asap7*.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(RC_CALIBRATIONS)
TECH_SETTINGS = $(PLATFORM_DIR) $(shell ls -l $(PLATFORM_DIR)/lib/NLDM | awk '{print $$5, $$9}')

tech:
	$(call staged,tech,$(TECH)/.tech.sha,$(TECH_INPUTS),$(TECH_SETTINGS),$(TECH_FILES),$(TECH)/techsetup.log,\
	  tclsh scripts/techsetup.tcl $(PLATFORM_DIR) $(TECH))

# synthesis
SYNTH_INPUTS = $(SYNTH_SCRIPT) $(SYNTH_ENDPOINTS_HOOK) tools/tools.mk $(LEVEL_TECH_FILES) $(RTL) $(BLACKBOX_RTL) $(BLACKBOX_LIB) $(SDC) $(SIGNOFF_SDC)
SYNTH_SETTINGS = $(SYNTH_VERSION) $(SYNTH_THREADS) $(BLACKBOX)
SYNTH_OUTPUTS = $(BUILD)/1_synth.v $(BUILD)/1_synth.sdc $(BUILD)/1_synth.rpt $(BUILD)/synth.endpoints

# The top is synthesized against the lane's timing view, so the lane comes first.
SYNTH_NEEDS_valu_lane =
SYNTH_NEEDS_valu_top = abstract-lane

synth: tech $(SYNTH_NEEDS_$(LEVEL))
	$(call staged,synth $(LEVEL),$(BUILD)/.synth.sha,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),$(SYNTH_OUTPUTS),$(LOGS)/synth.log,\
	  RTL="$(RTL)" BLACKBOX="$(BLACKBOX)" BLACKBOX_RTL="$(BLACKBOX_RTL)" BLACKBOX_LIB="$(BLACKBOX_LIB)" SDC=$(SDC) SIGNOFF_SDC=$(SIGNOFF_SDC) $(SYNTH_RUN) && \
	  BLACKBOX_LIB="$(BLACKBOX_LIB)" SDC=$(SDC) SIGNOFF_SDC=$(SIGNOFF_SDC) $(SYNTH_ENDPOINTS_RUN))

# Layout stages: each reads the one before and writes its database and a DEF
# copy. Where a stage script writes no DEF, the hook writes it from the database.
# $(call layout_stage,STAGE,FILE STEM,INPUT FILE,EXTRA INPUTS)
define layout_stage
	$(call staged,$(1) $(LEVEL),$(BUILD)/.$(1).sha,$(call stage_scripts,$(1)) $(LEVEL_TECH_FILES) $(BUILD)/1_synth.sdc $(3) $(4),$(PNR_VERSION) $(THREADS) $(PNR_HOLD_OPTIONS),\
	  $(BUILD)/$(2).odb $(BUILD)/$(2).def,$(LOGS)/$(1).log,\
	  $(PNR_RUN) flow/$(1).tcl && \
	  { [ -f $(BUILD)/$(2).def ] || STAGE_ODB=$(BUILD)/$(2).odb STAGE_DEF=$(BUILD)/$(2).def $(PNR_RUN) $(PNR_DEF_HOOK); })
endef

TOP_FLOORPLAN_INPUTS_valu_lane =
TOP_FLOORPLAN_INPUTS_valu_top = $(LANE_LEF) $(wildcard build/valu_lane/valu_lane_*.lib)
FLOORPLAN_NEEDS_valu_lane =
FLOORPLAN_NEEDS_valu_top = abstract-lane

floorplan: synth $(FLOORPLAN_NEEDS_$(LEVEL))
	$(call layout_stage,floorplan,2_floorplan,$(BUILD)/1_synth.v $(BUILD)/1_synth.sdc,$(TOP_FLOORPLAN_INPUTS_$(LEVEL)))

pdn: floorplan
	$(call layout_stage,pdn,3_pdn,$(BUILD)/2_floorplan.odb)

place: pdn
	$(call layout_stage,place,4_place,$(BUILD)/3_pdn.odb)

# The top's later stages time the lanes by their views too.
LANE_VIEWS_valu_lane =
LANE_VIEWS_valu_top = $(LANE_LEF) $(wildcard build/valu_lane/valu_lane_*.lib build/valu_lane/valu_lane_*.latency)

cts: place
	$(call layout_stage,cts,5_cts,$(BUILD)/4_place.odb,$(LANE_VIEWS_$(LEVEL)))

grt: cts
	$(call layout_stage,grt,6_1_grt,$(BUILD)/5_cts.odb,$(LANE_VIEWS_$(LEVEL)))

route: grt
	$(call layout_stage,route,6_2_route,$(BUILD)/6_1_grt.odb,$(LANE_VIEWS_$(LEVEL)))

# The ECO stage repairs on extracted wires between routing and finish; ECO=0
# leaves it out.
ECO ?= 1
FINISH_FROM := $(if $(filter 1,$(ECO)),8_eco,6_2_route)
FINISH_NEEDS := $(if $(filter 1,$(ECO)),eco,route)

eco: route
	$(call layout_stage,eco,8_eco,$(BUILD)/6_2_route.odb,$(LANE_VIEWS_$(LEVEL)))

# The top's GDS takes in the lane's.
FINISH_INPUTS_valu_lane =
FINISH_INPUTS_valu_top = $(LANE_LEF) build/valu_lane/6_final.gds

finish: $(FINISH_NEEDS)
	$(call staged,finish $(LEVEL),$(BUILD)/.finish.sha,$(call stage_scripts,finish) flow/finish_gds.py $(LEVEL_TECH_FILES) $(BUILD)/1_synth.sdc $(BUILD)/$(FINISH_FROM).odb $(FINISH_INPUTS_$(LEVEL)),$(PNR_VERSION) $(THREADS) $(FINISH_FROM),\
	  $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.v,$(LOGS)/finish.log,\
	  FINISH_FROM=$(FINISH_FROM) $(PNR_RUN) flow/finish.tcl)

# The lane's abstract and timing views, written from the finished lane for
# the top, each corner in a session of its own.
ABSTRACT_CORNERS := slow typical fast

.PHONY: abstract-lane eco
abstract-lane:
	$(MAKE) abstract LEVEL=valu_lane

abstract: finish
	$(call staged,abstract $(LEVEL),$(BUILD)/.abstract.sha,$(call stage_scripts,abstract) $(LEVEL_TECH_FILES) $(BUILD)/1_synth.sdc $(BUILD)/6_final.odb,$(PNR_VERSION) $(THREADS),\
	  $(BUILD)/$(LEVEL).lef $(ABSTRACT_CORNERS:%=$(BUILD)/$(LEVEL)_%.lib) $(ABSTRACT_CORNERS:%=$(BUILD)/$(LEVEL)_%.latency),$(LOGS)/abstract.log,\
	  for corner in $(ABSTRACT_CORNERS); do CORNER=$$corner $(PNR_RUN) flow/abstract.tcl || exit 1; done)

# Each SDC of the level read with its synthesized netlist; logs/check_sdc.MODE.log
.PHONY: check-sdc
check-sdc: synth
	@for mode in flow func shift; do \
	  sdc=constraints/$(LEVEL).$$mode.sdc; \
	  [ $$mode = flow ] && sdc=$(SDC); \
	  CHECK_SDC=$$sdc $(PNR_RUN) $(PNR_SDC_HOOK) > $(LOGS)/check_sdc.$$mode.log 2>&1 || exit 1; \
	  echo "$$mode: $$(sed -n '/^check_setup:/,/^check_setup done/p' $(LOGS)/check_sdc.$$mode.log | grep -c -v '^check_setup') lines from check_setup, log $(LOGS)/check_sdc.$$mode.log"; \
	done

# simulation; BENCH names a file list and its top, SIM_ARGS adds plusargs
BENCH ?= tb/valu_top_tb
SIM_ARGS ?=

sim:
	$(SIM_RUN) -f $(BENCH).f --top $(notdir $(BENCH)) $(SIM_ARGS)

sim-lane:
	$(MAKE) sim BENCH=tb/valu_lane_tb

# The reset runs with the assertions that the file list binds into the design,
# which sign-off's bench leaves out. A run passes only with exit status 0 and
# the bench's pass line.
RESET_TESTS := core_reset mem_reset powerup restart_order restart_edge restart_late reset_writes
RESET_LOGS := build/sim_resets
.PHONY: sim-resets
sim-resets:
	@mkdir -p $(RESET_LOGS); status=0; \
	for test in $(RESET_TESTS); do \
	  if $(MAKE) --no-print-directory sim SIM_ARGS="+test=$$test" > $(RESET_LOGS)/$$test.log 2>&1 \
	     && grep -q '^BENCH PASS' $(RESET_LOGS)/$$test.log; then \
	    echo "sim $$test: pass"; \
	  else \
	    echo "sim $$test: FAIL, see $(RESET_LOGS)/$$test.log"; status=1; \
	  fi; \
	done; \
	exit $$status

versions:
	@echo "$(TOOL_VERSIONS)"

# Checks of the flow's own results. check-flow holds every stage report to
# zero negative slack unless signoff/pending lists the miss.
STAGE ?= place
STAGE_REPORT_place = 4_place.rpt
.PHONY: check-flow check-floorplan
check-flow:
	python3 scripts/check_flow.py $(LEVEL) signoff/pending $(BUILD)/$(STAGE_REPORT_$(STAGE))

check-floorplan:
	LEVEL=$(LEVEL) DESIGN=$(BUILD)/4_place.def TECH=$(TECH) $(PNR_RUN) scripts/check_floorplan.tcl

# Gate on the routed level: the ECO stage's database where it ran, else the
# route stage's. A run that stops before its summary line fails.
ROUTED := $(if $(wildcard $(BUILD)/8_eco.odb),8_eco,6_2_route)
ROUTED_LOG := $(LOGS)/$(if $(wildcard $(BUILD)/8_eco.odb),eco,route).log
ROUTED_CHECK_DIR ?= $(BUILD)/checks
ROUTED_CHECK_LOG = $(ROUTED_CHECK_DIR)/check_routed.log
ROUTED_TIMEOUT ?= 600
.PHONY: check-routed
check-routed:
	@mkdir -p $(ROUTED_CHECK_DIR); \
	LEVEL=$(LEVEL) BUILD=$(BUILD) DESIGN=$(BUILD)/$(ROUTED).odb DRC=$(BUILD)/$(ROUTED)_drc.rpt ROUTE_LOG=$(ROUTED_LOG) \
	  TECH=$(TECH) CHECK_DIR=$(ROUTED_CHECK_DIR) timeout $(ROUTED_TIMEOUT) $(PNR_RUN) scripts/check_routed.tcl > $(ROUTED_CHECK_LOG) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN) routed |^check_routed ' $(ROUTED_CHECK_LOG); \
	if ! grep -q '^check_routed $(LEVEL): ' $(ROUTED_CHECK_LOG); then \
	  echo "FAIL routed $(LEVEL): the check ended with status $$status before its summary (124 is the $(ROUTED_TIMEOUT) s time-out), see $(ROUTED_CHECK_LOG)"; \
	  exit 1; \
	fi; \
	exit $$status

# The project's own checks of a placed or final level (doc/checks.rst)
CHECK_STAGE ?= 4_place
export SIM_RUN PNR_RUN SIM_NETLIST_FLAGS
.PHONY: check-scan check-reset check-slvt
check-scan:
	CHECK_DIR=$(BUILD)/checks scripts/check_scan.sh $(LEVEL)

check-reset:
	CHECK_DIR=$(BUILD)/checks scripts/check_reset_x.sh $(LEVEL)

check-slvt:
	DESIGN=$(BUILD)/$(CHECK_STAGE).odb LEVEL=$(LEVEL) TECH=$(TECH) $(PNR_RUN) scripts/check_slvt.tcl

# Checks that write their whole session to build/LEVEL/checks/LOG.log and
# print its result lines. A session that ends before the script's closing
# line fails, whatever its status.
# $(call logged_check,LOG,SCRIPT,COMMAND)
OWN_CHECK_DIR ?= $(BUILD)/checks
define logged_check
@mkdir -p $(OWN_CHECK_DIR); \
$(3) > $(OWN_CHECK_DIR)/$(1).log 2>&1; status=$$?; \
grep -E '^(PASS|FAIL|OPEN) |^(rc|fit|margin) $(LEVEL)[ :]|^$(2) $(LEVEL): ' $(OWN_CHECK_DIR)/$(1).log; \
if ! grep -q '^$(2) $(LEVEL): ' $(OWN_CHECK_DIR)/$(1).log; then \
  echo "FAIL $(1) $(LEVEL): the session ended with status $$status before its closing line, see $(OWN_CHECK_DIR)/$(1).log"; \
  exit 1; \
fi; \
exit $$status
endef

# The layer figures need routed wires, so these read the final database.
# fit-rc writes the level's calibration from it and runs the set-up again.
RC_STAGE ?= 6_final
RC_CALIBRATION = flow/settings/rc_$(LEVEL).tcl
.PHONY: check-rc fit-rc
check-rc:
	$(call logged_check,check_rc,check_rc,DESIGN=$(BUILD)/$(RC_STAGE).odb LEVEL=$(LEVEL) TECH=$(TECH) $(PNR_RUN) scripts/check_rc.tcl)

fit-rc: tech
	@[ -n "$(RUN)" ] || { echo "fit-rc: RUN must name the run that routed $(BUILD)/$(RC_STAGE).odb"; exit 1; }
	$(call logged_check,fit_rc,check_rc,FIT_OUT=$(RC_CALIBRATION) RUN=$(RUN) FIT_WITH="$(FIT_WITH)" DESIGN=$(BUILD)/$(RC_STAGE).odb LEVEL=$(LEVEL) TECH=$(TECH) $(PNR_RUN) scripts/check_rc.tcl)
	$(MAKE) tech

# The nets of another routed layout (RC_ROWS_DESIGN, of run RUN), which
# fit-rc pools with its own by FIT_WITH="RUN=$(OWN_CHECK_DIR)/rc_rows_RUN.txt".
RC_ROWS_DESIGN ?= $(BUILD)/$(RC_STAGE).odb
.PHONY: rc-rows
rc-rows: tech
	@[ -n "$(RUN)" ] || { echo "rc-rows: RUN must name the run that routed $(RC_ROWS_DESIGN)"; exit 1; }
	$(call logged_check,rc_rows_$(RUN),check_rc,ROWS_OUT=$(OWN_CHECK_DIR)/rc_rows_$(RUN).txt DESIGN=$(RC_ROWS_DESIGN) LEVEL=$(LEVEL) TECH=$(TECH) $(PNR_RUN) scripts/check_rc.tcl)

# Instances of one stage by class (doc/checks.rst); STAGE names the stage's
# file, and 1_synth reads the synthesized netlist.
COUNT_STAGES := 1_synth 4_place 5_cts 6_1_grt 6_2_route 8_eco 6_final
.PHONY: count-cells
count-cells:
	$(if $(filter $(STAGE),$(COUNT_STAGES)),,$(error STAGE must be one of $(COUNT_STAGES)))
	LEVEL=$(LEVEL) DESIGN=$(BUILD)/$(STAGE)$(if $(filter 1_synth,$(STAGE)),.v,.odb) LANE_LEF=$(LANE_LEF) \
	  TECH=$(TECH) $(PNR_RUN) scripts/count_cells.tcl

# Own checks that read sign-off's results of both levels (doc/checks.rst)
.PHONY: check-flat-timing check-margins check-ir-sum
check-flat-timing:
	TECH=$(TECH) $(PNR_RUN) scripts/check_flat_timing.tcl

check-margins:
	$(call logged_check,check_margins,check_margins,LEVEL=$(LEVEL) TECH=$(TECH) $(PNR_RUN) scripts/check_margins.tcl)

check-ir-sum:
	tclsh scripts/check_ir_sum.tcl

# The correlation record of a run, from the logs of check-rc and
# check-margins of both levels
CORRELATION_OUT ?= doc/correlation.rst
.PHONY: correlation
correlation:
	@[ -n "$(RUN)" ] || { echo "correlation: RUN must name the run whose checks are recorded"; exit 1; }
	python3 scripts/correlation.py --run $(RUN) --out $(CORRELATION_OUT) $(foreach level,$(LEVELS),$(level)=build/$(level)/checks)

# The release run: both levels to GDS, a whole sign-off run of each at the
# release bars, lane first, then the project's own checks, the hand-off with
# its checks and the correlation record. Every step runs, and any failure
# fails the target. RUN names the run in the record. The release compares
# its figures with runs/signoff.csv, which a run of its own writes
# (signoff run ... --record) and which is committed first. The top's run
# counts the lane's power and judges the levels from the lane's run, so the
# lane's comes first.
SIGNOFF_OUT := build/signoff
RUN ?= release
LEVEL_CHECKS := check-floorplan check-routed check-slvt check-rc check-scan check-reset check-margins

.PHONY: signoff
signoff:
	$(MAKE) lane
	$(MAKE) top
	status=0; \
	$(SIGNOFF) run signoff/valu_lane.toml --release --out $(SIGNOFF_OUT)/valu_lane || status=1; \
	$(SIGNOFF) run signoff/valu_top.toml --release --out $(SIGNOFF_OUT)/valu_top || status=1; \
	for level in valu_lane valu_top; do \
	  for check in $(LEVEL_CHECKS); do \
	    $(MAKE) $$check LEVEL=$$level CHECK_STAGE=6_final || status=1; \
	  done; \
	  for stage in 1_synth 4_place 5_cts 6_1_grt 8_eco; do \
	    $(MAKE) count-cells LEVEL=$$level STAGE=$$stage || status=1; \
	  done; \
	  $(MAKE) equiv LEVEL=$$level EQUIV_NETLIST=build/$$level/8_eco.v || status=1; \
	done; \
	$(MAKE) check-flat-timing || status=1; \
	$(MAKE) check-ir-sum || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-abstract || status=1; \
	$(MAKE) check-lib-model || status=1; \
	$(MAKE) correlation RUN=$(RUN) || status=1; \
	exit $$status

# Landing check: function at both levels, the flow at full size, the early
# constraint check on each placed level and the floorplan check.
SIGNOFF ?= signoff
CI_OUT := build/ci
CI_FUNCTION ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 4

# The two function runs and the flow share the machine side by side.
.PHONY: ci ci-function ci-function-lane ci-function-top ci-flow
ci:
	$(MAKE) -j 4 --output-sync=target ci-function-lane ci-function-top ci-flow sim-resets

ci-function: ci-function-lane ci-function-top

ci-function-lane:
	$(SIGNOFF) run signoff/valu_lane.toml -j $(CI_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/valu_lane_function

ci-function-top:
	$(SIGNOFF) run signoff/valu_top.toml -j $(CI_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/valu_top_function

ci-flow:
	$(MAKE) finish LEVEL=valu_top
	status=0; \
	for level in valu_lane valu_top; do \
	  for check in check-floorplan check-routed check-slvt check-reset check-scan; do \
	    $(MAKE) $$check LEVEL=$$level CHECK_STAGE=6_final || status=1; \
	  done; \
	  $(MAKE) check-flow LEVEL=$$level STAGE=place || status=1; \
	  $(MAKE) equiv LEVEL=$$level EQUIV_NETLIST=build/$$level/8_eco.v || status=1; \
	  $(SIGNOFF) run signoff/$$level.toml --early build/$$level/4_place.def --out $(CI_OUT)/$${level}_early || status=1; \
	done; \
	exit $$status

# Equivalence of one netlist of the level with its RTL, in build/LEVEL/equiv/STEM.
# Stages that write no Verilog get it from their database first.
EQUIV_NETLIST ?= $(BUILD)/1_synth.v
EQUIV_STEM = $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1200
EQUIV_HOOK := tools/hooks/equiv_check.sh
EQUIV_VERILOG_HOOK := tools/hooks/equiv_netlist.tcl
DATABASE_VERILOG := 4_place 5_cts 6_1_grt 6_2_route 8_eco
EQUIV_CLOCKS_valu_lane = core_clk
EQUIV_CLOCKS_valu_top = core_clk mem_clk

# The scan chains only shift with scan_en high, and scan_out is tied low in the RTL.
EQUIV_HELD := scan_en=0
EQUIV_DROPPED := scan_out
EQUIV_TIED := scan_in

.PHONY: equiv
equiv:
ifneq ($(filter $(EQUIV_STEM),$(DATABASE_VERILOG)),)
	$(call staged,verilog $(LEVEL) $(EQUIV_STEM),$(BUILD)/.$(EQUIV_STEM).v.sha,$(BUILD)/$(EQUIV_STEM).odb $(EQUIV_VERILOG_HOOK),$(PNR_VERSION),\
	  $(EQUIV_NETLIST),$(LOGS)/$(EQUIV_STEM)_verilog.log,\
	  STAGE_ODB=$(BUILD)/$(EQUIV_STEM).odb STAGE_VERILOG=$(EQUIV_NETLIST) $(PNR_RUN) $(EQUIV_VERILOG_HOOK))
endif
	@LEVEL=$(LEVEL) TECH=$(TECH) NETLIST=$(EQUIV_NETLIST) OUT=$(BUILD)/equiv/$(EQUIV_STEM) STAGES=$(BUILD)/stages \
	  RTL="$(RTL)" BLACKBOX="$(BLACKBOX)" BLACKBOX_RTL="$(BLACKBOX_RTL)" CLOCKS="$(EQUIV_CLOCKS_$(LEVEL))" \
	  HELD="$(EQUIV_HELD)" DROPPED="$(EQUIV_DROPPED)" TIED="$(EQUIV_TIED)" \
	  SYNTH="$(SYNTH)" EQUIV_RUN="$(EQUIV_RUN)" THREADS=$(EQUIV_THREADS) BUDGET=$(EQUIV_BUDGET) \
	  bash $(EQUIV_HOOK)
include handoff.mk
