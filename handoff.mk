# Hand-off to integration (doc/handoff.rst). The Makefile includes this file.

HANDOFF := build/handoff
HANDOFF_LEVELS ?= $(LEVELS)

# Every level in build/handoff/LEVEL from its finished build, and the
# manifest. Run it once both levels are finished (make all).
.PHONY: handoff
handoff:
	PNR_RUN="$(PNR_RUN)" TECH=$(TECH) HANDOFF=$(HANDOFF) scripts/handoff.sh $(HANDOFF_LEVELS)
