# Tool names and their options, for the Makefile

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 6
SYNTH_RUN = LEVEL=$(LEVEL) BUILD=$(BUILD) TECH=$(TECH) THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH) --version)
# the synthesis stage's worst endpoints, by synthesis's own timing
SYNTH_ENDPOINTS_HOOK := tools/hooks/synth_endpoints.tcl
SYNTH_ENDPOINTS_RUN = LEVEL=$(LEVEL) BUILD=$(BUILD) TECH=$(TECH) THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_ENDPOINTS_HOOK)

# place and route; laypnr takes OpenROAD's command line
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_DEF_HOOK := tools/hooks/write_def.tcl
PNR_SDC_HOOK := tools/hooks/check_sdc.tcl
PNR_VERSION = $(shell $(PNR) -version)
# Hold repair mends only the ends that miss the margin. Without it the
# repair also padded ends that met it: 2,372 buffers for 10 short ends at
# the top's global route (r12f), 1,517 for 71 in the lane's ECO (r14).
PNR_HOLD_OPTIONS := -hold_missed_only
export PNR_HOLD_OPTIONS
# Input buffers stay at their pins through every repair. Without it the
# top's global route rebuilt the logic behind two dispatch inputs into their
# buffers, and the ECO stage's new port buffers then took 24 ps of setup
# after its last repair (r37).
PNR_PORT_BUFFER_OPTIONS := -keep_port_buffers 1
export PNR_PORT_BUFFER_OPTIONS

# simulation
SIM := poppy
SIM_SEED ?= 1
SIM_RUN = $(SIM) sim --threads $(THREADS) --seed $(SIM_SEED)
SIM_NETLIST_FLAGS := -nospecify
SIM_VERSION = $(shell $(SIM) --version)

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
EQUIV_VERSION = $(shell $(EQUIV) --version)

TOOL_VERSIONS = $(SYNTH_VERSION) | $(PNR_VERSION) | $(SIM_VERSION) | $(EQUIV_VERSION)
