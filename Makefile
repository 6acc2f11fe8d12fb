# Moundbuilder-MRE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all ci test signoff handoff clean

all: place-slice place-top

# Product: the released engine (mre_slice, mre_top) or its column derivative (mre_col_slice, mre_col_top)
PRODUCT ?= engine
ifeq ($(PRODUCT),engine)
SLICE_LEVEL := mre_slice
TOP_LEVEL := mre_top
else ifeq ($(PRODUCT),column)
SLICE_LEVEL := mre_col_slice
TOP_LEVEL := mre_col_top
else
$(error PRODUCT must be engine or column, not $(PRODUCT))
endif

include tools/tools.mk tools/sim.mk tools/checks.mk
include $(sort $(wildcard mk/*.mk))

# Run the checks that every landing must pass
ci:
	bash scripts/ci.sh

# Run the Python reference model tests
test:
	python3 -m pytest -q tests

# Sign off every level from a clean build
signoff:
	bash scripts/signoff.sh

# Build the hand-off views of both levels from their routed databases
handoff: handoff-slice handoff-top

clean:
	rm -rf $(BUILD)/*

# Floorplan and scan targets on the placed top, with the level's pin edges and die area goal
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP)/9_detail_place.odb
	python3 scripts/check_floorplan.py --def $(TOP)/9_detail_place.def --level top --stage placed \
	  --lef $(TOP)/views/mre_slice.lef --lef views/tsensor.lef --settings flow/top/settings.tcl \
	  --settings flow/levels/$(TOP_LEVEL).tcl --limits signoff/$(TOP_LEVEL).limits.toml

# Slice feed points where the top's M7 straps cross the slice's M6 pins
SLICE_FEEDS := $(if $(filter engine,$(PRODUCT)),flow/slice/feeds.toml,flow/levels/$(SLICE_LEVEL).feeds.toml)
.PHONY: slice-feeds
slice-feeds: $(TOP)/final.odb
	python3 scripts/slice_feeds.py --def $(TOP)/final.def --lef $(SLICE)/handoff/mre_slice.lef --out $(SLICE_FEEDS) \
	  --level $(SLICE_LEVEL) --command "make $(if $(filter engine,$(PRODUCT)),,PRODUCT=$(PRODUCT) )slice-feeds"
