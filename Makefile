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

include tools/tools.mk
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

clean:
	rm -rf $(BUILD)/*
