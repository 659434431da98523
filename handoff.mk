# Hand-off to integration (doc/handoff.rst), and the checks of the lane's
# abstract and timing views (doc/checks.rst). The Makefile includes this file.

HANDOFF := build/handoff
HANDOFF_LEVELS ?= $(LEVELS)

# Every level in build/handoff/LEVEL from its finished build, and the
# manifest. Run it once both levels are finished (make all).
.PHONY: handoff
handoff:
	PNR_RUN="$(PNR_RUN)" TECH=$(TECH) HANDOFF=$(HANDOFF) scripts/handoff.sh $(HANDOFF_LEVELS)

# The lane's LEF against its routed DEF and the pin band
ABSTRACT_LEF ?= build/valu_lane/valu_lane.lef
ABSTRACT_DEF ?= build/valu_lane/6_final.def
.PHONY: check-abstract
check-abstract:
	python3 scripts/check_abstract.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) --tech $(TECH)

# The lane's timing views against its handed-off netlist and parasitics
.PHONY: check-lib-model
check-lib-model:
	TECH=$(TECH) HANDOFF_DIR=$(HANDOFF)/valu_lane $(PNR_RUN) scripts/check_lib_model.tcl
