# Slice synthesis and layout, for the level that the product names

SLICE_LEVEL ?= mre_slice
SLICE := build/$(SLICE_LEVEL)
SLICE_STAMPS := $(SLICE)/stamps
SLICE_LOGS := $(SLICE)/logs
SLICE_RTL := rtl/mre_pkg.sv rtl/slice/mre_slice_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
             $(filter-out rtl/slice/mre_slice_pkg.sv,$(sort $(wildcard rtl/slice/*.sv)))
SLICE_SDC := constraints/mre_slice.func.sdc constraints/mre_slice.shift.sdc
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_SETTINGS := flow/slice/settings.tcl flow/levels/$(SLICE_LEVEL).tcl tools/hooks/slice_settings.tcl mk/slice.mk tools/tools.mk

.PHONY: slice slice-synth slice-floorplan slice-global slice-place slice-abstract slice-check slice-picture slice-clean FORCE
.PHONY: synth-slice floorplan-slice place-slice-global place-slice check-floorplan-slice
.PHONY: cts-slice route-slice gds-slice handoff-slice

slice place-slice slice-place: $(SLICE)/7_detail_place.odb
slice-synth synth-slice: $(SLICE)/synth.v
slice-floorplan floorplan-slice: $(SLICE)/4_scan_swap.odb
slice-global place-slice-global: $(SLICE)/global_place.def
cts-slice: $(SLICE)/8_cts.odb
route-slice: $(SLICE)/final.odb
gds-slice: $(SLICE)/final.gds
handoff-slice: $(addprefix $(SLICE)/handoff/,mre_slice.lef mre_slice_slow.lib mre_slice_typical.lib mre_slice_fast.lib \
  mre_slice.v mre_slice.gds mre_slice.func.sdc mre_slice.shift.sdc mre_slice_slow.spef mre_slice_typical.spef mre_slice_fast.spef)
slice-abstract: $(SLICE)/abstract/mre_slice.lef $(SLICE)/abstract/mre_slice_slow.lib $(SLICE)/abstract/mre_slice_typical.lib $(SLICE)/abstract/mre_slice_fast.lib

# Inputs of each stage, by content
SLICE_INPUTS_synth := $(SLICE_RTL) constraints/mre_slice.func.sdc $(SYNTH_SCRIPT) tools/tools.mk
SLICE_INPUTS_floorplan := $(SLICE)/synth.v flow/slice/floorplan.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
SLICE_INPUTS_pdn := $(SLICE)/2_floorplan.odb flow/slice/pdn.tcl $(SLICE_SETTINGS)
SLICE_INPUTS_scan_swap := $(SLICE)/3_pdn.odb flow/slice/scan_swap.tcl flow/scan_swap.tcl $(SLICE_RTL) $(SLICE_SETTINGS)
SLICE_INPUTS_global_place := $(SLICE)/4_scan_swap.odb flow/slice/global_place.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
SLICE_INPUTS_scan_stitch := $(SLICE)/5_global_place.odb flow/slice/scan_stitch.tcl flow/scan_stitch.tcl $(SLICE_SETTINGS)
SLICE_INPUTS_detail_place := $(SLICE)/6_scan_stitch.odb flow/slice/detail_place.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
SLICE_INPUTS_cts := $(SLICE)/7_detail_place.odb flow/slice/cts.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
SLICE_INPUTS_global_route := $(SLICE)/8_cts.odb flow/slice/global_route.tcl flow/spare_cells.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
SLICE_INPUTS_detail_route := $(SLICE)/9_global_route.odb flow/slice/detail_route.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
SLICE_INPUTS_eco := $(SLICE)/10_detail_route.odb flow/slice/eco.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
SLICE_INPUTS_recover := $(SLICE)/11_eco.odb flow/slice/recover.tcl flow/vt_recovery.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
SLICE_INPUTS_finish := $(SLICE)/12_recover.odb flow/slice/finish.tcl flow/spare_check.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
SLICE_INPUTS_gds := $(SLICE)/final.def flow/slice/gds.py
SLICE_INPUTS_handoff := $(SLICE)/final.odb scripts/slice_abstract.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
SLICE_INPUTS_abstract := $(SLICE)/7_detail_place.odb scripts/slice_abstract.tcl $(SLICE_SDC) $(SLICE_SETTINGS)

# A stamp changes only when the checksum of its stage's inputs and tools changes, whatever their dates
.SECONDEXPANSION:
$(SLICE_STAMPS)/%.sum: $$(SLICE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_VERSION) $(PNR_VERSION)"; sha256sum $(SLICE_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "slice: inputs of $* changed"; fi

# Synthesis at the slow corner
$(SLICE)/synth.v: $(SLICE_STAMPS)/synth.sum
	@mkdir -p $(SLICE_LOGS)
	SYNTH_TOP=mre_slice SYNTH_OUT=$(SLICE) SYNTH_SDC=constraints/mre_slice.func.sdc \
	  SYNTH_FILES="$(SLICE_RTL)" THREADS=$(THREADS) $(SYNTH_RUN) > $(SLICE_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(SLICE_LOGS)/1_synth.log; exit 1; }
	@tail -n 4 $(SLICE_LOGS)/1_synth.log

# Layout stages, each from the database of the one before
define slice_stage
$(SLICE)/$(1)_$(2).odb: $(SLICE_STAMPS)/$(2).sum
	@mkdir -p $(SLICE_LOGS)
	LEVEL=$(SLICE_LEVEL) BUILD_DIR=$(SLICE) $(PNR_RUN) flow/slice/$(2).tcl > $(SLICE_LOGS)/$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(SLICE_LOGS)/$(1)_$(2).log; exit 1; }
	@grep -E '^(floorplan|pdn|scan swap|global place|scan stitch|detail place|cts|global route|detail route|eco|recover|finish):' $(SLICE_LOGS)/$(1)_$(2).log | tail -n 16 || true
endef
$(eval $(call slice_stage,2,floorplan))
$(eval $(call slice_stage,3,pdn))
$(eval $(call slice_stage,4,scan_swap))
$(eval $(call slice_stage,5,global_place))
$(eval $(call slice_stage,6,scan_stitch))
$(eval $(call slice_stage,7,detail_place))
$(eval $(call slice_stage,8,cts))
$(eval $(call slice_stage,9,global_route))
$(eval $(call slice_stage,10,detail_route))
$(eval $(call slice_stage,11,eco))
$(eval $(call slice_stage,12,recover))
$(eval $(call slice_stage,13,finish))

# Final files named by the sign-off configuration
$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v: $(SLICE)/13_finish.odb
	@test -f $@

# GDS with the kit's cells as instances, merged by KLayout
$(SLICE)/final.gds: $(SLICE_STAMPS)/gds.sum
	BUILD_DIR=$(SLICE) $(KLAYOUT_PYTHON) flow/slice/gds.py > $(SLICE_LOGS)/13_gds.log 2>&1 || { tail -n 30 $(SLICE_LOGS)/13_gds.log; exit 1; }
	@tail -n 1 $(SLICE_LOGS)/13_gds.log

# Views of the routed slice for the top, one session a corner
$(SLICE)/handoff/mre_slice_%.lib $(SLICE)/handoff/mre_slice_%.spef: $(SLICE_STAMPS)/handoff.sum
	@mkdir -p $(SLICE_LOGS)
	CORNER=$* VIEW_SOURCE=final VIEW_DIR=handoff LEVEL=$(SLICE_LEVEL) BUILD_DIR=$(SLICE) $(PNR_RUN) scripts/slice_abstract.tcl \
	  > $(SLICE_LOGS)/14_handoff_$*.log 2>&1 || { tail -n 30 $(SLICE_LOGS)/14_handoff_$*.log; exit 1; }
	@grep '^abstract:' $(SLICE_LOGS)/14_handoff_$*.log || true

$(SLICE)/handoff/mre_slice.lef $(SLICE)/handoff/mre_slice.v: $(SLICE)/handoff/mre_slice_slow.lib
	@test -f $@

# Constraints of each mode, one session each
$(SLICE)/handoff/mre_slice.%.sdc: $(SLICE_STAMPS)/handoff.sum
	@mkdir -p $(SLICE_LOGS)
	VIEW_MODE=$* CORNER=slow VIEW_SOURCE=final VIEW_DIR=handoff LEVEL=$(SLICE_LEVEL) BUILD_DIR=$(SLICE) $(PNR_RUN) scripts/slice_abstract.tcl \
	  > $(SLICE_LOGS)/14_handoff_$*.log 2>&1 || { tail -n 30 $(SLICE_LOGS)/14_handoff_$*.log; exit 1; }
	@grep '^abstract:' $(SLICE_LOGS)/14_handoff_$*.log || true

$(SLICE)/handoff/mre_slice.gds: $(SLICE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Global placement with its chains stitched, for the early sign-off
$(SLICE)/global_place.def: $(SLICE)/6_scan_stitch.odb
	cp $(SLICE)/6_scan_stitch.def $@

# Floorplan and scan targets on the placed slice
slice-check check-floorplan-slice: $(SLICE)/7_detail_place.odb
	python3 scripts/check_floorplan.py --def $(SLICE)/7_detail_place.def --level slice --stage placed \
	  --settings flow/slice/settings.tcl --settings flow/levels/$(SLICE_LEVEL).tcl

# Views of the placed slice for the top, one session a corner
$(SLICE)/abstract/mre_slice_%.lib: $(SLICE_STAMPS)/abstract.sum
	@mkdir -p $(SLICE_LOGS)
	CORNER=$* LEVEL=$(SLICE_LEVEL) BUILD_DIR=$(SLICE) $(PNR_RUN) scripts/slice_abstract.tcl > $(SLICE_LOGS)/8_abstract_$*.log 2>&1 \
	  || { tail -n 30 $(SLICE_LOGS)/8_abstract_$*.log; exit 1; }
	@grep '^abstract:' $(SLICE_LOGS)/8_abstract_$*.log || true

$(SLICE)/abstract/mre_slice.lef: $(SLICE)/abstract/mre_slice_slow.lib
	@test -f $@

# Pictures of the placed slice, drawn by OpenROAD from the DEF
slice-picture: $(SLICE)/7_detail_place.odb
	LEVEL=$(SLICE_LEVEL) BUILD_DIR=$(SLICE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/slice/picture.tcl \
	  > $(SLICE_LOGS)/picture.log 2>&1 || { tail -n 30 $(SLICE_LOGS)/picture.log; exit 1; }
	@tail -n 1 $(SLICE_LOGS)/picture.log

slice-clean:
	rm -rf $(SLICE)

FORCE:
