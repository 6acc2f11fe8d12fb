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
