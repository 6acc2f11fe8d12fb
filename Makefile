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

# Floorplan and scan targets on the placed top
.PHONY: check-floorplan-top
check-floorplan-top: build/mre_top/9_detail_place.odb
	python3 scripts/check_floorplan.py --def build/mre_top/9_detail_place.def --level top --stage placed \
	  --lef build/mre_top/views/mre_slice.lef --lef views/tsensor.lef --settings flow/top/settings.tcl

# Slice feed points where the top's M7 straps cross the slice's M6 pins
.PHONY: slice-feeds
slice-feeds: build/mre_top/final.odb
	python3 scripts/slice_feeds.py --def build/mre_top/final.def --lef build/mre_slice/handoff/mre_slice.lef \
	  --out flow/slice/feeds.toml
