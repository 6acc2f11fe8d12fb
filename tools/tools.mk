# Tools and their command lines

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, OpenROAD's commands
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -n 1)
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# Pictures and other open tools
OPENROAD := openroad

# Equivalence checks
include tools/equiv.mk

# Look for every tool that the flow and the checks call
.PHONY: tools-check
tools-check:
	@for command in $(SYNTH) $(PNR) poppy eqcheck; do \
	  if command -v $$command > /dev/null; then echo "found $$command: $$($$command --version 2>&1 | head -n 1)"; \
	  else echo "missing $$command"; exit 1; fi; \
	done
