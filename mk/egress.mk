# Egress share fix, a metal-only ECO on release 1.2's routed top

# The release's files come from mk/top.mk, which is read after this file.
.SECONDEXPANSION:

EGRESS := build/eco_egress
EGRESS_PATCHES := eco/egress_share/rtl.patch eco/egress_share/tb.patch
EGRESS_HANDOFF := $(addprefix $(EGRESS)/handoff/,mre_top.gds mre_top.v mre_top.lef mre_top_slow.lib mre_top_typical.lib \
                    mre_top_fast.lib mre_top_slow.spef mre_top_typical.spef mre_top_fast.spef mre_top.func.sdc mre_top.shift.sdc)

.PHONY: egress egress-handoff egress-checks egress-flat-timing egress-scan-shift egress-reset-xcheck egress-sensor-ir \
        egress-idle-power egress-mask-layers egress-readback

egress: $(EGRESS)/final.gds $(EGRESS)/synth.v $(EGRESS)/start.def $(EGRESS)/tb/egress_share_tb.sv
egress-handoff: $(EGRESS_HANDOFF)

# Inputs of each step, by content
EGRESS_INPUTS_synth = $(TOP_RTL) $(EGRESS_PATCHES) constraints/mre_top.func.sdc views/tsensor_ss.lib \
                      $(filter %_slow.lib,$(TOP_SLICE_LIBS)) $(SYNTH_SCRIPT) tools/tools.mk
EGRESS_INPUTS_eco = build/mre_top/final.odb build/mre_top/final.def eco/egress_share/fix.eco $(ECO_STAGE) flow/top/spare_eco.tcl \
                    $(TOP_SDC) $(TOP_SETTINGS)
EGRESS_INPUTS_gds = $(EGRESS)/final.def flow/top/gds.py $(TOP_SLICE_GDS)
EGRESS_INPUTS_handoff = $(EGRESS)/final.odb $(EGRESS)/final.def flow/top/handoff.tcl flow/top/handoff_extract.tcl \
                        scripts/clock_gate_liberty.py $(TOP_SDC) $(TOP_SETTINGS)

$(EGRESS)/stamps/%.sum: $$(EGRESS_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_VERSION) $(PNR_VERSION)"; sha256sum $(EGRESS_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "egress fix: inputs of $* changed"; fi

# Patch a copy of the RTL and the egress share testbench, and synthesize the patched spine for the equivalence check
$(EGRESS)/synth.v $(EGRESS)/tb/egress_share_tb.sv &: $(EGRESS)/stamps/synth.sum | top-slice-views
	@mkdir -p $(EGRESS)/logs
	rm -rf $(EGRESS)/rtl $(EGRESS)/tb
	cp -r rtl $(EGRESS)/rtl
	mkdir -p $(EGRESS)/tb
	cp tb/egress_share_tb.sv $(EGRESS)/tb/
	patch -p1 --no-backup-if-mismatch -d $(EGRESS) < eco/egress_share/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(EGRESS) < eco/egress_share/tb.patch
	sed 's#^rtl/#$(EGRESS)/rtl/#' tb/mre_reset_tb.f > $(EGRESS)/mre_reset_tb.f
	SYNTH_TOP=mre_top SYNTH_OUT=$(EGRESS) SYNTH_SDC=constraints/mre_top.func.sdc \
	  SYNTH_FILES="$(addprefix $(EGRESS)/,$(TOP_RTL))" SYNTH_BLACKBOX="mre_slice tsensor" \
	  SYNTH_BLOCK_LIBS="views/tsensor_ss.lib $(filter %_slow.lib,$(TOP_SLICE_LIBS))" \
	  THREADS=$(THREADS) $(SYNTH_RUN) > $(EGRESS)/logs/1_synth.log 2>&1 || { tail -n 30 $(EGRESS)/logs/1_synth.log; exit 1; }
	@tail -n 4 $(EGRESS)/logs/1_synth.log

# Map the fix onto the spine's spares and route the touched nets again, on release 1.2's routed top
$(EGRESS)/start.def $(EGRESS)/final.odb $(EGRESS)/final.def $(EGRESS)/final.v &: $(EGRESS)/stamps/eco.sum
	@mkdir -p $(EGRESS)/logs $(EGRESS)/views
	cp build/mre_top/final.def $(EGRESS)/start.def
	cp build/mre_top/views/mre_slice.lef build/mre_top/views/mre_slice_*.lib $(EGRESS)/views/
	BUILD_DIR=$(EGRESS) ECO_START=build/mre_top/final.odb ECO_FIX=eco/egress_share/fix.eco \
	  $(PNR_RUN) flow/top/spare_eco.tcl > $(EGRESS)/logs/2_spare_eco.log 2>&1 \
	  || { grep -E '^eco:' $(EGRESS)/logs/2_spare_eco.log; tail -n 5 $(EGRESS)/logs/2_spare_eco.log; exit 1; }
	@grep -E '^eco:' $(EGRESS)/logs/2_spare_eco.log

$(EGRESS)/final.gds: $(EGRESS)/stamps/gds.sum
	BUILD_DIR=$(EGRESS) SLICE_GDS=$(TOP_SLICE_GDS) $(KLAYOUT_PYTHON) flow/top/gds.py > $(EGRESS)/logs/3_gds.log 2>&1 \
	  || { tail -n 30 $(EGRESS)/logs/3_gds.log; exit 1; }
	@tail -n 1 $(EGRESS)/logs/3_gds.log

# Hand-off views of the fixed top, with release 1.2's scripts on the fixed database
$(EGRESS)/sta_libs/copied: scripts/clock_gate_liberty.py
	@mkdir -p $(EGRESS)/logs
	python3 scripts/clock_gate_liberty.py --out $(EGRESS)/sta_libs \
	  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib) > $(EGRESS)/logs/4_handoff_libs.log 2>&1 \
	  || { cat $(EGRESS)/logs/4_handoff_libs.log; exit 1; }
	@touch $@

# Extract in OpenROAD, the sign-off's own extractor, then write each corner's timing view on its parasitics
$(addprefix $(EGRESS)/handoff/,mre_top_slow.spef mre_top_typical.spef mre_top_fast.spef) &: \
    $(EGRESS)/stamps/handoff.sum $(EGRESS)/sta_libs/copied
	@mkdir -p $(EGRESS)/handoff
	BUILD_DIR=$(EGRESS) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/top/handoff_extract.tcl \
	  > $(EGRESS)/logs/4_handoff_extract.log 2>&1 || { tail -n 30 $(EGRESS)/logs/4_handoff_extract.log; exit 1; }
	@grep '^handoff:' $(EGRESS)/logs/4_handoff_extract.log

$(EGRESS)/handoff/mre_top_%.lib: $(EGRESS)/handoff/mre_top_%.spef
	CORNER=$* BUILD_DIR=$(EGRESS) $(PNR_RUN) flow/top/handoff.tcl > $(EGRESS)/logs/4_handoff_$*.log 2>&1 \
	  || { tail -n 30 $(EGRESS)/logs/4_handoff_$*.log; exit 1; }
	@grep '^handoff:' $(EGRESS)/logs/4_handoff_$*.log || true

$(EGRESS)/handoff/mre_top.lef $(EGRESS)/handoff/mre_top.v: $(EGRESS)/handoff/mre_top_slow.lib
	@test -f $@

$(EGRESS)/handoff/mre_top.%.sdc: $(EGRESS)/handoff/mre_top_slow.spef
	VIEW_MODE=$* BUILD_DIR=$(EGRESS) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/top/handoff_extract.tcl \
	  > $(EGRESS)/logs/4_handoff_$*.log 2>&1 || { tail -n 30 $(EGRESS)/logs/4_handoff_$*.log; exit 1; }
	@grep -E '^(handoff:|worst slack)' $(EGRESS)/logs/4_handoff_$*.log

$(EGRESS)/handoff/mre_top.gds: $(EGRESS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Own checks on the fixed top, from its whole sign-off run
EGRESS_RUN := build/signoff/mre_top_egress
EGRESS_CHECKS := $(CHECKS)/egress

egress-checks: egress-flat-timing egress-scan-shift egress-reset-xcheck egress-sensor-ir egress-idle-power egress-mask-layers

egress-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(EGRESS_RUN) FLAT_TOP_DEF=$(EGRESS)/final.def \
	  FLAT_DIR=$(EGRESS_CHECKS)/flat_timing

egress-scan-shift:
	@$(MAKE) --no-print-directory scan-shift CHECK_TOP_NETLIST=$(EGRESS)/final.v \
	  SCAN_DIR=$(EGRESS_CHECKS)/scan_shift

egress-reset-xcheck: $(EGRESS)/synth.v
	@$(MAKE) --no-print-directory reset-xcheck RESET_FILES=$(EGRESS)/mre_reset_tb.f RESET_LOG=$(EGRESS_CHECKS)/reset_xcheck.log

egress-sensor-ir:
	python3 scripts/sensor_ir.py --run $(EGRESS_RUN) --slice-run $(SIGNOFF_RUNS)/mre_slice \
	  --def $(EGRESS)/final.def --lef views/tsensor.lef --instance u_sensor

# The engine's bounds are release 1.2's figures (run r22), which the fix may exceed by its own gates only
egress-idle-power:
	python3 scripts/idle_power.py --out $(EGRESS_CHECKS)/idle_power --threads $(CHECK_THREADS) \
	  --whole mre_slice=$(SIGNOFF_RUNS)/mre_slice --whole mre_top=$(EGRESS_RUN) \
	  --base mre_top=signoff/mre_top_egress.toml --layout mre_top=$(EGRESS)/final.def \
	  --spine-limit 15 --engine-idle-mw 1.465 --engine-load-mw 29.78

# List the mask layers that the fix changes, from release 1.2's GDS and the fixed one
egress-mask-layers: build/mre_top/final.gds $(EGRESS)/final.gds
	@mkdir -p $(EGRESS_CHECKS)
	$(KLAYOUT_PYTHON) scripts/mask_layers.py --before build/mre_top/final.gds --after $(EGRESS)/final.gds \
	  --out $(EGRESS_CHECKS)/mask_layers.tsv

egress-readback:
	@$(MAKE) --no-print-directory views-readback READBACK_LEVELS=mre_top READBACK_TOP_VIEWS=$(EGRESS)/handoff \
	  READBACK_TOP_RUN=$(EGRESS_RUN) READBACK_TOP_DEF=$(EGRESS)/final.def READBACK_DIR=$(EGRESS_CHECKS)/handoff_readback
