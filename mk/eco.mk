# Metal-only ECO trials on the spare cells of each level

# The release's files come from mk/slice.mk and mk/top.mk, which are read after this file.
.SECONDEXPANSION:

ECO_SLICE := build/eco_trial_slice
ECO_TOP := build/eco_trial_top
ECO_STAGE := flow/spare_eco.tcl

.PHONY: eco-trials eco-trial-slice eco-trial-top eco-reach-check

# The trials are of the released engine, and the column derivative does not repeat them
ifeq ($(PRODUCT),engine)
eco-trials: eco-trial-slice eco-trial-top
eco-trial-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE)/synth.v $(ECO_SLICE)/start.def
eco-trial-top: $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v $(ECO_TOP)/start.def
else
eco-trials eco-trial-slice eco-trial-top:
	@echo "eco trials: the trials are of the released engine (PRODUCT=engine), not of the $(PRODUCT) product"; exit 1
endif

# Inputs of each step, by content
ECO_SLICE_INPUTS_synth = $(SLICE_RTL) eco/trial_slice/rtl.patch constraints/mre_slice.func.sdc $(SYNTH_SCRIPT) tools/tools.mk
ECO_SLICE_INPUTS_eco = $(SLICE)/final.odb $(SLICE)/final.def eco/trial_slice/fix.eco $(ECO_STAGE) flow/slice/spare_eco.tcl $(SLICE_SDC) $(SLICE_SETTINGS)
ECO_SLICE_INPUTS_gds = $(ECO_SLICE)/final.def flow/slice/gds.py
ECO_TOP_INPUTS_synth = $(TOP_RTL) eco/trial_top/rtl.patch constraints/mre_top.func.sdc views/tsensor_ss.lib \
                       $(filter %_slow.lib,$(TOP_SLICE_LIBS)) $(SYNTH_SCRIPT) tools/tools.mk
ECO_TOP_INPUTS_eco = $(TOP)/final.odb $(TOP)/final.def eco/trial_top/fix.eco $(ECO_STAGE) flow/top/spare_eco.tcl $(TOP_SDC) $(TOP_SETTINGS)
ECO_TOP_INPUTS_gds = $(ECO_TOP)/final.def flow/top/gds.py $(TOP_SLICE_GDS)

$(ECO_SLICE)/stamps/%.sum: $$(ECO_SLICE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_VERSION) $(PNR_VERSION)"; sha256sum $(ECO_SLICE_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco trial slice: inputs of $* changed"; fi

$(ECO_TOP)/stamps/%.sum: $$(ECO_TOP_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_VERSION) $(PNR_VERSION)"; sha256sum $(ECO_TOP_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco trial top: inputs of $* changed"; fi

# Patch a copy of the RTL and synthesize it, for the trial's equivalence and RTL checks
# The released rtl/ stays as it is, so that make still rebuilds the frozen layout from it.
$(ECO_SLICE)/synth.v: $(ECO_SLICE)/stamps/synth.sum
	@mkdir -p $(ECO_SLICE)/logs
	rm -rf $(ECO_SLICE)/rtl
	cp -r rtl $(ECO_SLICE)/rtl
	patch -p1 --no-backup-if-mismatch -d $(ECO_SLICE) < eco/trial_slice/rtl.patch
	SYNTH_TOP=mre_slice SYNTH_OUT=$(ECO_SLICE) SYNTH_SDC=constraints/mre_slice.func.sdc \
	  SYNTH_FILES="$(addprefix $(ECO_SLICE)/,$(SLICE_RTL))" THREADS=$(THREADS) $(SYNTH_RUN) \
	  > $(ECO_SLICE)/logs/1_synth.log 2>&1 || { tail -n 30 $(ECO_SLICE)/logs/1_synth.log; exit 1; }
	@tail -n 4 $(ECO_SLICE)/logs/1_synth.log

$(ECO_TOP)/synth.v: $(ECO_TOP)/stamps/synth.sum | top-slice-views
	@mkdir -p $(ECO_TOP)/logs
	rm -rf $(ECO_TOP)/rtl
	cp -r rtl $(ECO_TOP)/rtl
	patch -p1 --no-backup-if-mismatch -d $(ECO_TOP) < eco/trial_top/rtl.patch
	SYNTH_TOP=mre_top SYNTH_OUT=$(ECO_TOP) SYNTH_SDC=constraints/mre_top.func.sdc \
	  SYNTH_FILES="$(addprefix $(ECO_TOP)/,$(TOP_RTL))" SYNTH_BLACKBOX="mre_slice tsensor" \
	  SYNTH_BLOCK_LIBS="views/tsensor_ss.lib $(filter %_slow.lib,$(TOP_SLICE_LIBS))" \
	  THREADS=$(THREADS) $(SYNTH_RUN) > $(ECO_TOP)/logs/1_synth.log 2>&1 || { tail -n 30 $(ECO_TOP)/logs/1_synth.log; exit 1; }
	@tail -n 4 $(ECO_TOP)/logs/1_synth.log

# Map the fix onto spares and route the touched nets again, on the release's routed database
# The release's routed DEF is copied in the same step as the frozen start, so that it always matches the database.
$(ECO_SLICE)/start.def $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.def $(ECO_SLICE)/final.v &: $(ECO_SLICE)/stamps/eco.sum
	@mkdir -p $(ECO_SLICE)/logs
	cp $(SLICE)/final.def $(ECO_SLICE)/start.def
	BUILD_DIR=$(ECO_SLICE) ECO_START=$(SLICE)/final.odb ECO_FIX=eco/trial_slice/fix.eco \
	  $(PNR_RUN) flow/slice/spare_eco.tcl > $(ECO_SLICE)/logs/2_spare_eco.log 2>&1 \
	  || { grep -E '^eco:' $(ECO_SLICE)/logs/2_spare_eco.log; tail -n 5 $(ECO_SLICE)/logs/2_spare_eco.log; exit 1; }
	@grep -E '^eco:' $(ECO_SLICE)/logs/2_spare_eco.log

$(ECO_TOP)/start.def $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v &: $(ECO_TOP)/stamps/eco.sum
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/views
	cp $(TOP)/final.def $(ECO_TOP)/start.def
	cp $(TOP)/views/mre_slice.lef $(TOP)/views/mre_slice_*.lib $(ECO_TOP)/views/
	BUILD_DIR=$(ECO_TOP) ECO_START=$(TOP)/final.odb ECO_FIX=eco/trial_top/fix.eco \
	  $(PNR_RUN) flow/top/spare_eco.tcl > $(ECO_TOP)/logs/2_spare_eco.log 2>&1 \
	  || { grep -E '^eco:' $(ECO_TOP)/logs/2_spare_eco.log; tail -n 5 $(ECO_TOP)/logs/2_spare_eco.log; exit 1; }
	@grep -E '^eco:' $(ECO_TOP)/logs/2_spare_eco.log

# GDS of the fixed layout, merged as the release's is
$(ECO_SLICE)/final.gds: $(ECO_SLICE)/stamps/gds.sum
	BUILD_DIR=$(ECO_SLICE) $(KLAYOUT_PYTHON) flow/slice/gds.py > $(ECO_SLICE)/logs/3_gds.log 2>&1 \
	  || { tail -n 30 $(ECO_SLICE)/logs/3_gds.log; exit 1; }
	@tail -n 1 $(ECO_SLICE)/logs/3_gds.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/stamps/gds.sum
	BUILD_DIR=$(ECO_TOP) SLICE_GDS=$(TOP_SLICE_GDS) $(KLAYOUT_PYTHON) flow/top/gds.py > $(ECO_TOP)/logs/3_gds.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/3_gds.log; exit 1; }
	@tail -n 1 $(ECO_TOP)/logs/3_gds.log

# Run the stage on a fix that asks for more spares than lie within reach, which must stop naming the gate
# and state both its distance from the pins' centre and its distance to the farthest pin
ECO_REACH_DIR := $(if $(filter column,$(PRODUCT)),$(CHECKS)/eco_reach_check,build/eco_reach_check)
eco-reach-check: build/$(SLICE_LEVEL)/final.odb
	@mkdir -p $(ECO_REACH_DIR)
	@status=0; LEVEL=$(SLICE_LEVEL) BUILD_DIR=$(ECO_REACH_DIR) ECO_START=$(SLICE)/final.odb ECO_FIX=tests/cases/spare_eco_out_of_reach.eco \
	  $(PNR_RUN) flow/slice/spare_eco.tcl > $(ECO_REACH_DIR)/spare_eco.log 2>&1 || status=$$?; \
	grep -E '^eco: (gate|FAIL)' $(ECO_REACH_DIR)/spare_eco.log; \
	if [ $$status -eq 0 ] || ! grep -q '^eco: FAIL gate invert' $(ECO_REACH_DIR)/spare_eco.log; then \
	  echo "ECO REACH CHECK FAIL: the stage did not stop on the gate out of reach"; exit 1; \
	elif ! grep -Eq "^eco: FAIL gate invert.* um from its pins' centre, beyond the plan's 30.0 um, and [0-9.]+ um from its farthest pin \(.+\)$$" \
	  $(ECO_REACH_DIR)/spare_eco.log; then \
	  echo "ECO REACH CHECK FAIL: the stage stopped without stating the spare's reach to its farthest pin"; exit 1; \
	else echo "ECO REACH CHECK PASS: $(SLICE_LEVEL)'s stage stopped on a gate out of reach and stated its reach to the farthest pin"; fi
