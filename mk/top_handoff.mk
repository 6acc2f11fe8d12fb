# mre_top hand-off parasitics and constraints

# The explicit rules below take the place of the pattern rules in mk/top.mk for these files.
# mk/top.mk is an input of every top stage, so editing it would rebuild the layout.
TOP_STA_LIBS := $(TOP)/sta_libs
TOP_HANDOFF_SPEF := $(addprefix $(TOP)/handoff/mre_top_,slow.spef typical.spef fast.spef)
TOP_HANDOFF_SDC := $(TOP)/handoff/mre_top.func.sdc $(TOP)/handoff/mre_top.shift.sdc
TOP_INPUTS_handoff += flow/top/handoff_extract.tcl scripts/clock_gate_liberty.py mk/top_handoff.mk

# Copy the kit's flop views for OpenSTA
# Drop the condition of each clock gate's first CLK to GCLK arc, because OpenSTA passes no rising edge through an ICG
# whose SE is held at 1, which in shift leaves every register behind a clock gate untimed.
$(TOP_STA_LIBS)/copied: scripts/clock_gate_liberty.py
	@mkdir -p $(TOP_LOGS)
	python3 scripts/clock_gate_liberty.py --out $(TOP_STA_LIBS) \
	  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib) > $(TOP_LOGS)/16_handoff_libs.log 2>&1 \
	  || { cat $(TOP_LOGS)/16_handoff_libs.log; exit 1; }
	@touch $@

# Extract the routed top in OpenROAD, the sign-off's own extractor
$(TOP_HANDOFF_SPEF) &: $(TOP_STAMPS)/handoff.sum $(TOP_STA_LIBS)/copied
	@mkdir -p $(TOP_LOGS)
	LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/top/handoff_extract.tcl \
	  > $(TOP_LOGS)/16_handoff_extract.log 2>&1 || { tail -n 30 $(TOP_LOGS)/16_handoff_extract.log; exit 1; }
	@grep '^handoff:' $(TOP_LOGS)/16_handoff_extract.log

# Write each corner's timing view on its parasitics, with the recipe of mk/top.mk
$(TOP)/handoff/mre_top_slow.lib: $(TOP)/handoff/mre_top_slow.spef
$(TOP)/handoff/mre_top_typical.lib: $(TOP)/handoff/mre_top_typical.spef
$(TOP)/handoff/mre_top_fast.lib: $(TOP)/handoff/mre_top_fast.spef

# Write each mode's constraints in OpenROAD on the slow parasitics
$(TOP_HANDOFF_SDC): $(TOP)/handoff/mre_top.%.sdc: $(TOP)/handoff/mre_top_slow.spef
	@mkdir -p $(TOP_LOGS)
	VIEW_MODE=$* LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/top/handoff_extract.tcl \
	  > $(TOP_LOGS)/16_handoff_$*.log 2>&1 || { tail -n 30 $(TOP_LOGS)/16_handoff_$*.log; exit 1; }
	@grep -E '^(handoff:|worst slack)' $(TOP_LOGS)/16_handoff_$*.log
