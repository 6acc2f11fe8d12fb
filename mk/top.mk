# Top synthesis and layout, for the level that the product names

TOP_LEVEL ?= mre_top
TOP := build/$(TOP_LEVEL)
TOP_STAMPS := $(TOP)/stamps
TOP_LOGS := $(TOP)/logs
TOP_RTL := rtl/mre_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/spine/*.sv)) \
           rtl/slice/mre_slice_pkg.sv rtl/slice/mre_slice.sv rtl/mre_top.sv
TOP_SDC := constraints/mre_top.func.sdc constraints/mre_top.shift.sdc
TOP_SENSOR := views/tsensor.lef views/tsensor_ss.lib views/tsensor_tt.lib views/tsensor_ff.lib
TOP_SETTINGS := flow/top/settings.tcl flow/levels/$(TOP_LEVEL).tcl tools/hooks/top_settings.tcl mk/top.mk tools/tools.mk

# Slice views from the routed slice's hand-off (make handoff-slice)
SLICE_HANDOFF ?= build/$(SLICE_LEVEL)/handoff
TOP_SLICE_LEF ?= $(SLICE_HANDOFF)/mre_slice.lef
TOP_SLICE_LIBS ?= $(addprefix $(SLICE_HANDOFF)/mre_slice_,slow.lib typical.lib fast.lib)
TOP_SLICE_GDS ?= $(SLICE_HANDOFF)/mre_slice.gds

.PHONY: top place-top top-synth top-floorplan top-pdn top-place top-congestion top-picture top-bumps top-early top-clean top-slice-views cts-top route-top gds-top handoff-top

top place-top: top-place
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/4_pins.odb
top-pdn: $(TOP)/5_pdn.odb
top-place: $(TOP)/9_detail_place.odb
cts-top: $(TOP)/10_cts.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
handoff-top: $(addprefix $(TOP)/handoff/,mre_top.lef mre_top_slow.lib mre_top_typical.lib mre_top_fast.lib \
  mre_top.v mre_top.gds mre_top.func.sdc mre_top.shift.sdc mre_top_slow.spef mre_top_typical.spef mre_top_fast.spef)

# Inputs of each stage, by content
TOP_INPUTS_synth := $(TOP_RTL) constraints/mre_top.func.sdc views/tsensor_ss.lib $(SYNTH_SCRIPT) tools/tools.mk mk/top.mk
TOP_INPUTS_floorplan := $(TOP)/synth.v flow/top/floorplan.tcl $(TOP_SDC) $(TOP_SENSOR) $(TOP_SETTINGS)

# Slice views are checksummed but never made from here, so that the top's stages don't start the slice's flow
$(TOP_STAMPS)/synth.sum $(TOP_STAMPS)/floorplan.sum: | top-slice-views
top-slice-views:
	@for file in $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) $(TOP_SLICE_GDS); do \
	  test -f $$file || { echo "top: $$file is missing, run make handoff-slice first"; exit 1; }; done
TOP_VIEWS_synth := $(filter %_slow.lib,$(TOP_SLICE_LIBS))
TOP_VIEWS_floorplan := $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS)
TOP_INPUTS_macros := $(TOP)/2_floorplan.odb flow/top/macros.tcl $(TOP_SETTINGS)
TOP_INPUTS_pins := $(TOP)/3_macros.odb flow/top/pins.tcl $(TOP_SETTINGS)
TOP_INPUTS_pdn := $(TOP)/4_pins.odb flow/top/pdn.tcl $(TOP_SETTINGS)
TOP_INPUTS_scan_swap := $(TOP)/5_pdn.odb flow/top/scan_swap.tcl flow/scan_swap.tcl $(TOP_RTL) $(TOP_SETTINGS)
TOP_INPUTS_global_place := $(TOP)/6_scan_swap.odb flow/top/global_place.tcl $(TOP_SDC) $(TOP_SETTINGS)
TOP_INPUTS_scan_stitch := $(TOP)/7_global_place.odb flow/top/scan_stitch.tcl flow/scan_stitch.tcl $(TOP_SETTINGS)
TOP_INPUTS_detail_place := $(TOP)/8_scan_stitch.odb flow/top/detail_place.tcl $(TOP_SDC) $(TOP_SETTINGS)
TOP_INPUTS_cts := $(TOP)/9_detail_place.odb flow/top/cts.tcl $(TOP_SDC) $(TOP_SETTINGS)
TOP_INPUTS_global_route := $(TOP)/10_cts.odb flow/top/global_route.tcl flow/spare_cells.tcl $(TOP_SDC) $(TOP_SETTINGS)
TOP_INPUTS_detail_route := $(TOP)/11_global_route.odb flow/top/detail_route.tcl $(TOP_SDC) $(TOP_SETTINGS)
TOP_INPUTS_eco := $(TOP)/12_detail_route.odb flow/top/eco.tcl $(TOP_SDC) $(TOP_SETTINGS)
TOP_INPUTS_recover := $(TOP)/13_eco.odb flow/top/recover.tcl flow/vt_recovery.tcl $(TOP_SDC) $(TOP_SETTINGS)
TOP_INPUTS_finish := $(TOP)/14_recover.odb flow/top/finish.tcl flow/spare_check.tcl $(TOP_SDC) $(TOP_SETTINGS)
TOP_INPUTS_gds := $(TOP)/final.def flow/top/gds.py
TOP_VIEWS_gds := $(TOP_SLICE_GDS)
TOP_INPUTS_handoff := $(TOP)/final.odb flow/top/handoff.tcl $(TOP_SDC) $(TOP_SETTINGS)

# A stamp changes only when the checksum of its stage's inputs and tools changes, whatever their dates
.SECONDEXPANSION:
$(TOP_STAMPS)/%.sum: $$(TOP_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_VERSION) $(PNR_VERSION)"; sha256sum $(TOP_INPUTS_$*) $(TOP_VIEWS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: inputs of $* changed"; fi

# Keep the data enables of the egress descriptor registers as multiplexers, because their own clock gates sit
# before them and a second gate would delay the launch of the egress outputs
TOP_UNGATED := u_egress.u_port*.main_desc* u_egress.u_port*.skid_desc*

# Synthesis of the spine at the slow corner, slices and sensor as macros
$(TOP)/synth.v: $(TOP_STAMPS)/synth.sum
	@mkdir -p $(TOP_LOGS)
	SYNTH_TOP=mre_top SYNTH_OUT=$(TOP) SYNTH_SDC=constraints/mre_top.func.sdc \
	  SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOX="mre_slice tsensor" SYNTH_UNGATED="$(TOP_UNGATED)" \
	  SYNTH_BLOCK_LIBS="views/tsensor_ss.lib $(filter %_slow.lib,$(TOP_SLICE_LIBS))" \
	  THREADS=$(THREADS) $(SYNTH_RUN) > $(TOP_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/1_synth.log; exit 1; }
	@tail -n 4 $(TOP_LOGS)/1_synth.log

# Take a copy of the slice views for all layout stages, so that a slice run in progress can't change them halfway
$(TOP)/2_floorplan.odb: $(TOP)/views.copied
$(TOP)/views.copied: $(TOP_STAMPS)/floorplan.sum
	@mkdir -p $(TOP)/views
	cp $(TOP_SLICE_LEF) $(TOP)/views/mre_slice.lef
	cp $(TOP_SLICE_LIBS) $(TOP)/views/
	@touch $@

# Layout stages, each from the database of the one before
define top_stage
$(TOP)/$(1)_$(2).odb: $(TOP_STAMPS)/$(2).sum
	@mkdir -p $(TOP_LOGS)
	LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP) $(PNR_RUN) flow/top/$(2).tcl > $(TOP_LOGS)/$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/$(1)_$(2).log; exit 1; }
	@grep -E '^(floorplan|macros|pins|pdn|scan swap|scan stitch|global place|detail place|cts|global route|detail route|eco|recover|finish|worst slack|tns):' $(TOP_LOGS)/$(1)_$(2).log | tail -n 16
endef
$(eval $(call top_stage,2,floorplan))
$(eval $(call top_stage,3,macros))
$(eval $(call top_stage,4,pins))
$(eval $(call top_stage,5,pdn))
$(eval $(call top_stage,6,scan_swap))
$(eval $(call top_stage,7,global_place))
$(eval $(call top_stage,8,scan_stitch))
$(eval $(call top_stage,9,detail_place))
$(eval $(call top_stage,10,cts))
$(eval $(call top_stage,11,global_route))
$(eval $(call top_stage,12,detail_route))
$(eval $(call top_stage,13,eco))
$(eval $(call top_stage,14,recover))
$(eval $(call top_stage,15,finish))

# Final files named by the sign-off configuration
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v: $(TOP)/15_finish.odb
	@test -f $@

# GDS with the kit's cells as instances and the slice's own GDS merged in, the sensor as a black box
$(TOP)/final.gds: $(TOP_STAMPS)/gds.sum
	BUILD_DIR=$(TOP) SLICE_GDS=$(TOP_SLICE_GDS) $(KLAYOUT_PYTHON) flow/top/gds.py > $(TOP_LOGS)/15_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/15_gds.log; exit 1; }
	@tail -n 1 $(TOP_LOGS)/15_gds.log

# Views of the routed top, one session a corner
$(TOP)/handoff/mre_top_%.lib $(TOP)/handoff/mre_top_%.spef: $(TOP_STAMPS)/handoff.sum
	@mkdir -p $(TOP_LOGS)
	CORNER=$* LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP) $(PNR_RUN) flow/top/handoff.tcl > $(TOP_LOGS)/16_handoff_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/16_handoff_$*.log; exit 1; }
	@grep '^handoff:' $(TOP_LOGS)/16_handoff_$*.log || true

$(TOP)/handoff/mre_top.lef $(TOP)/handoff/mre_top.v: $(TOP)/handoff/mre_top_slow.lib
	@test -f $@

# Constraints of each mode, one session each
$(TOP)/handoff/mre_top.%.sdc: $(TOP_STAMPS)/handoff.sum
	@mkdir -p $(TOP_LOGS)
	VIEW_MODE=$* CORNER=slow LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP) $(PNR_RUN) flow/top/handoff.tcl > $(TOP_LOGS)/16_handoff_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/16_handoff_$*.log; exit 1; }
	@grep '^handoff:' $(TOP_LOGS)/16_handoff_$*.log || true

$(TOP)/handoff/mre_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Bump feed points for the sign-off power sources
top-bumps: $(TOP)/5_pdn.odb
	LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP) $(PNR_RUN) flow/top/bumps.tcl > $(TOP_LOGS)/bumps.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/bumps.log; exit 1; }
	@tail -n 3 $(TOP_LOGS)/bumps.log

# Global route of the placed top, for congestion in the sensor band
top-congestion: $(TOP)/9_detail_place.odb
	LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP) $(PNR_RUN) flow/top/congestion.tcl > $(TOP_LOGS)/congestion.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/congestion.log; exit 1; }
	@grep -E '^congestion:|GRT-9011|GRT-9038' $(TOP_LOGS)/congestion.log | tail -n 8

# Picture of the placed top
top-picture: $(TOP)/9_detail_place.odb
	LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/top/picture.tcl \
	  > $(TOP_LOGS)/picture.log 2>&1 || { tail -n 30 $(TOP_LOGS)/picture.log; exit 1; }
	@tail -n 2 $(TOP_LOGS)/picture.log

# Early sign-off on the placed DEF
top-early: $(TOP)/9_detail_place.odb
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP)/9_detail_place.def --out $(TOP)/early

top-clean:
	rm -rf $(TOP)
