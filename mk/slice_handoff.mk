# mre_slice hand-off parasitics and constraints

# The explicit rules below take the place of the pattern rules in mk/slice.mk for these files.
# mk/slice.mk is an input of every slice stage, so editing it would rebuild the layout.
SLICE_STA_LIBS := $(SLICE)/sta_libs
SLICE_HANDOFF_SPEF := $(addprefix $(SLICE)/handoff/mre_slice_,slow.spef typical.spef fast.spef)
SLICE_HANDOFF_SDC := $(SLICE)/handoff/mre_slice.func.sdc $(SLICE)/handoff/mre_slice.shift.sdc
SLICE_INPUTS_handoff += $(SLICE)/final.def flow/slice/handoff_extract.tcl scripts/clock_gate_liberty.py mk/slice_handoff.mk

# Copy the kit's flop views for OpenSTA, whose clock gates pass the clock with the scan enable held at 1
$(SLICE_STA_LIBS)/copied: scripts/clock_gate_liberty.py
	@mkdir -p $(SLICE_LOGS)
	python3 scripts/clock_gate_liberty.py --out $(SLICE_STA_LIBS) \
	  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib) > $(SLICE_LOGS)/14_handoff_libs.log 2>&1 \
	  || { cat $(SLICE_LOGS)/14_handoff_libs.log; exit 1; }
	@touch $@

# Extract the routed slice in OpenROAD, the sign-off's own extractor
$(SLICE_HANDOFF_SPEF) &: $(SLICE_STAMPS)/handoff.sum $(SLICE_STA_LIBS)/copied
	@mkdir -p $(SLICE_LOGS)
	LEVEL=$(SLICE_LEVEL) BUILD_DIR=$(SLICE) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/slice/handoff_extract.tcl \
	  > $(SLICE_LOGS)/14_handoff_extract.log 2>&1 || { tail -n 30 $(SLICE_LOGS)/14_handoff_extract.log; exit 1; }
	@grep '^handoff:' $(SLICE_LOGS)/14_handoff_extract.log

# Write each corner's timing view on its parasitics, with the recipe of mk/slice.mk
$(SLICE)/handoff/mre_slice_slow.lib: $(SLICE)/handoff/mre_slice_slow.spef
$(SLICE)/handoff/mre_slice_typical.lib: $(SLICE)/handoff/mre_slice_typical.spef
$(SLICE)/handoff/mre_slice_fast.lib: $(SLICE)/handoff/mre_slice_fast.spef

# Write each mode's constraints in OpenROAD on the slow parasitics
$(SLICE_HANDOFF_SDC): $(SLICE)/handoff/mre_slice.%.sdc: $(SLICE)/handoff/mre_slice_slow.spef
	@mkdir -p $(SLICE_LOGS)
	VIEW_MODE=$* LEVEL=$(SLICE_LEVEL) BUILD_DIR=$(SLICE) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/slice/handoff_extract.tcl \
	  > $(SLICE_LOGS)/14_handoff_$*.log 2>&1 || { tail -n 30 $(SLICE_LOGS)/14_handoff_$*.log; exit 1; }
	@grep -E '^(handoff:|worst slack)' $(SLICE_LOGS)/14_handoff_$*.log
