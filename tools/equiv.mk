# Slice netlists against the RTL

EQCHECK := eqcheck
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -n 1)
EQUIV_WALL ?= 300
EQUIV_SLICE := build/$(SLICE_LEVEL)
EQUIV_DIR := $(EQUIV_SLICE)/equiv
EQUIV_NETLIST_global := $(EQUIV_SLICE)/6_scan_stitch.v
EQUIV_NETLIST_place := $(EQUIV_SLICE)/7_detail_place.v

# Slow libraries of the three thresholds and the SRAMs, as synthesis reads them
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(realpath $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
               $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*))) \
             $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(EQUIV_LIB_DIR)/$(macro).lib))

.PHONY: equiv-slice-global equiv-slice-place
equiv-slice-global: $(EQUIV_DIR)/global.pass
equiv-slice-place: $(EQUIV_DIR)/place.pass

# One check of a netlist, redone when the checksum of the RTL, the netlist, the hints or this file changes
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
# folder of the check, with the reference, the netlist and the hints one folder below.
define equiv_check
$(EQUIV_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(EQCHECK_VERSION) $$(SYNTH_VERSION) $$(EQUIV_LIBS)"; \
	   sha256sum $$(SLICE_RTL) $$(EQUIV_NETLIST_$(1)) $$(EQUIV_SLICE)/hints/* tools/equiv.mk tools/equiv_job.py; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "equiv: inputs of $(1) changed"; fi

$(EQUIV_DIR)/$(1).pass: $(EQUIV_DIR)/$(1).sum
	@rm -f $$@
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)

# Write the RTL as the reference, without the scan outputs that it ties to 0
	@echo "equiv: $(1): reference of mre_slice"
	@$$(SYNTH) ref --top mre_slice $$(addprefix --lib ,$$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/$(1)/ref.v --findings $(EQUIV_DIR)/$(1)/findings.txt $$(SLICE_RTL) \
	  > $(EQUIV_DIR)/$(1).ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/$(1).ref.log; exit 1; }

# Copy the netlist without the scan outputs, which carry the chains
	@echo "equiv: $(1): $$(EQUIV_NETLIST_$(1)) without scan_out"
	@python3 tools/equiv_job.py remove-output --port scan_out $$(EQUIV_NETLIST_$(1)) $(EQUIV_DIR)/$(1)/netlist.v
	@cp -r $(EQUIV_SLICE)/hints $(EQUIV_DIR)/$(1)/hints

	@python3 tools/equiv_job.py job --top mre_slice --reference $(1)/ref.v --netlist $(1)/netlist.v \
	  --hints $(1)/hints $$(addprefix --lib ,$$(EQUIV_LIBS)) --clock clk --scan-enable scan_en \
	  --threads $$(THREADS) --wall $$(EQUIV_WALL) --report $(1).json --log $(1).log $(EQUIV_DIR)/$(1).yaml

# Pass on exit 0 alone, since a real difference can also end without an answer
	@echo "equiv: $(1): eqcheck on $$(THREADS) threads, at most $$(EQUIV_WALL) s"
	@cd $$$$(realpath $(EQUIV_DIR)) && status=0 && \
	  { $$(EQCHECK) --config $(1).yaml > $(1).out 2>&1 || status=$$$$?; } && \
	  { grep -h 'Verdict' $(1).out | sed 's/^.*Verdict/equiv: $(1): verdict/' || tail -n 20 $(1).out; } && \
	  if [ $$$$status -ne 0 ]; then echo "equiv: $(1): FAILED, eqcheck exit $$$$status, see $(EQUIV_DIR)/$(1).out"; exit 1; fi
	@touch $$@
	@echo "equiv: $(1): passed"
endef

$(eval $(call equiv_check,global,$(EQUIV_SLICE)/global_place.def))
$(eval $(call equiv_check,place,$(EQUIV_SLICE)/7_detail_place.odb))

# Spine modules of the RTL against release 1.4
# Each module is synthesized by tools/synth.tcl alone and proved register by register against the
# reference of its release 1.4 source, taken from git, with each clock gate read as the enable of its
# registers. EQUIV_SPINE_RTL may name a scratch copy of rtl/, to see the check fail on a faulty one.
EQUIV_SPINE_BASE := c5dfc9d
EQUIV_SPINE_RTL ?= rtl
EQUIV_SPINE_DIR ?= build/equiv_spine
EQUIV_SPINE_SDC := constraints/mre_top.func.sdc
EQUIV_SPINE_MODULES := mre_spine_return mre_spine_egress_port mre_spine_egress mre_spine_ingress mre_spine_reg_core
EQUIV_SPINE_SOURCES_mre_spine_return := spine/mre_spine_return.sv
EQUIV_SPINE_SOURCES_mre_spine_egress_port := spine/mre_spine_egress_port.sv
EQUIV_SPINE_SOURCES_mre_spine_egress := spine/mre_spine_egress_port.sv spine/mre_spine_egress.sv
EQUIV_SPINE_SOURCES_mre_spine_ingress := spine/mre_spine_ingress.sv
EQUIV_SPINE_SOURCES_mre_spine_reg_core := lib/mre_sync.sv spine/mre_spine_reg_core.sv

# Modules whose function differs from release 1.4
# A module listed here is not proved, and each must name the testbenches that hold its new function in
# EQUIV_SPINE_BENCHES_<module>. Any spine source or rtl/mre_top.sv that differs from release 1.4 and is not
# proved must be listed.
EQUIV_SPINE_CHANGED := mre_spine_reg_core mre_spine_sensor
EQUIV_SPINE_BENCHES_mre_spine_reg_core := tb/collision_tb.sv (reset_group_write, group_hold) and tb/mre_tb.sv (registers, resets)
EQUIV_SPINE_BENCHES_mre_spine_sensor := tb/collision_tb.sv (sensor_status) and tb/mre_tb.sv (sensor)
EQUIV_SPINE_PROVED := $(filter-out $(EQUIV_SPINE_CHANGED),$(EQUIV_SPINE_MODULES))

.PHONY: equiv-spine equiv-spine-changed
equiv-spine: equiv-spine-changed $(foreach module,$(EQUIV_SPINE_PROVED),$(EQUIV_SPINE_DIR)/$(module).pass)
	@echo "equiv: spine: $(words $(EQUIV_SPINE_PROVED)) modules of $(EQUIV_SPINE_RTL) equal to release 1.4 ($(EQUIV_SPINE_BASE)), $(words $(EQUIV_SPINE_CHANGED)) changed"

# List each changed module with its testbenches, and stop on a changed source that is neither proved nor listed
equiv-spine-changed:
	@git cat-file -e $(EQUIV_SPINE_BASE)^{commit} 2> /dev/null || \
	  { echo "equiv: spine: FAILED, commit $(EQUIV_SPINE_BASE) of release 1.4 is not in this clone"; exit 1; }
	@$(foreach module,$(EQUIV_SPINE_CHANGED),\
	  if [ -z "$(strip $(EQUIV_SPINE_BENCHES_$(module)))" ]; then \
	    echo "equiv: $(module): FAILED, changed from release 1.4 with no testbench named"; exit 1; fi; \
	  echo "equiv: $(module): changed from release 1.4, not proved, held by $(EQUIV_SPINE_BENCHES_$(module))";)
	@for file in mre_top.sv $$(cd $(EQUIV_SPINE_RTL) && ls spine/*.sv); do \
	  module=$$(basename $$file .sv); \
	  case " $(EQUIV_SPINE_PROVED) $(EQUIV_SPINE_CHANGED) " in *" $$module "*) continue ;; esac; \
	  if ! git show $(EQUIV_SPINE_BASE):rtl/$$file 2> /dev/null | cmp -s - $(EQUIV_SPINE_RTL)/$$file; then \
	    echo "equiv: $$module: FAILED, $(EQUIV_SPINE_RTL)/$$file differs from release 1.4 and is neither proved nor listed"; \
	    exit 1; \
	  fi; \
	done
	@echo "equiv: spine: $(words $(EQUIV_SPINE_CHANGED)) modules listed as changed from release 1.4, every other spine source unchanged or to be proved"

# One module, redone when the checksum of its sources, the synthesis script or this file changes
define equiv_spine_check
$(EQUIV_SPINE_DIR)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(EQCHECK_VERSION) $$(SYNTH_VERSION) $(EQUIV_SPINE_BASE) $$(EQUIV_LIBS)"; \
	   sha256sum $(addprefix $(EQUIV_SPINE_RTL)/,mre_pkg.sv lib/mre_clock_gate.sv $(EQUIV_SPINE_SOURCES_$(1))) \
	     $(EQUIV_SPINE_SDC) $$(SYNTH_SCRIPT) tools/equiv.mk tools/equiv_job.py; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "equiv: inputs of $(1) changed"; fi

$(EQUIV_SPINE_DIR)/$(1).pass: $(EQUIV_SPINE_DIR)/$(1).sum
	@rm -f $$@
	@rm -rf $(EQUIV_SPINE_DIR)/$(1)
	@mkdir -p $(EQUIV_SPINE_DIR)/$(1)/golden

# Take the release 1.4 sources from git
# A clone without the commit has no reference, and the check stops there.
	@echo "equiv: $(1): release 1.4 sources from $(EQUIV_SPINE_BASE)"
	@git cat-file -e $(EQUIV_SPINE_BASE)^{commit} 2> /dev/null || \
	  { echo "equiv: $(1): FAILED, commit $(EQUIV_SPINE_BASE) of release 1.4 is not in this clone"; exit 1; }
	@for file in mre_pkg.sv lib/mre_clock_gate.sv $(EQUIV_SPINE_SOURCES_$(1)); do \
	  git show $(EQUIV_SPINE_BASE):rtl/$$$$file > $(EQUIV_SPINE_DIR)/$(1)/golden/$$$$(basename $$$$file) || \
	    { echo "equiv: $(1): FAILED, no rtl/$$$$file at $(EQUIV_SPINE_BASE)"; exit 1; }; \
	done

# Write the golden reference
	@echo "equiv: $(1): reference of release 1.4"
	@$$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS)) -o $(EQUIV_SPINE_DIR)/$(1)/golden.v \
	  --findings $(EQUIV_SPINE_DIR)/$(1)/findings.txt \
	  $(addprefix $(EQUIV_SPINE_DIR)/$(1)/golden/,mre_pkg.sv mre_clock_gate.sv $(notdir $(EQUIV_SPINE_SOURCES_$(1)))) \
	  > $(EQUIV_SPINE_DIR)/$(1).ref.log 2>&1 || { tail -n 20 $(EQUIV_SPINE_DIR)/$(1).ref.log; exit 1; }
	@test -s $(EQUIV_SPINE_DIR)/$(1)/golden.v || { echo "equiv: $(1): FAILED, empty reference"; exit 1; }
	@grep -v -E '^(wire|memory|module|file|box) ' $(EQUIV_SPINE_DIR)/$(1)/findings.txt | sed 's/^/equiv: $(1): reference finding: /' || true

# Synthesize the candidate with the flow's own script
	@echo "equiv: $(1): synthesis of $(EQUIV_SPINE_RTL)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(EQUIV_SPINE_DIR)/$(1)/synth SYNTH_SDC=$(EQUIV_SPINE_SDC) \
	  SYNTH_FILES="$(addprefix $(EQUIV_SPINE_RTL)/,mre_pkg.sv lib/mre_clock_gate.sv $(EQUIV_SPINE_SOURCES_$(1)))" \
	  THREADS=$$(THREADS) $$(SYNTH_RUN) > $(EQUIV_SPINE_DIR)/$(1).synth.log 2>&1 \
	  || { tail -n 20 $(EQUIV_SPINE_DIR)/$(1).synth.log; exit 1; }
	@grep -h 'SEQ-011' $(EQUIV_SPINE_DIR)/$(1).synth.log | sed 's/^/equiv: $(1): /' || true
	@echo "equiv: $(1): $$$$(grep -c '^ *ICGx1_ASAP7_75t_R ' $(EQUIV_SPINE_DIR)/$(1)/synth/synth.v) clock gates in the netlist"

	@python3 tools/equiv_job.py spine-job --top $(1) --reference $(1)/golden.v --netlist $(1)/synth/synth.v \
	  --hints $(1)/synth/hints $$(addprefix --lib ,$$(EQUIV_LIBS)) --clock clk --scan-enable scan_en \
	  --threads $$(THREADS) --wall $$(EQUIV_WALL) --report $(1).json --log $(1).log $(EQUIV_SPINE_DIR)/$(1).yaml

# Pass on exit 0 alone
	@echo "equiv: $(1): eqcheck on $$(THREADS) threads, at most $$(EQUIV_WALL) s"
	@cd $$$$(realpath $(EQUIV_SPINE_DIR)) && status=0 && \
	  { $$(EQCHECK) --config $(1).yaml > $(1).out 2>&1 || status=$$$$?; } && \
	  { grep -h 'Verdict' $(1).out | sed 's/^.*Verdict/equiv: $(1): verdict/' || tail -n 20 $(1).out; } && \
	  if [ $$$$status -ne 0 ]; then echo "equiv: $(1): FAILED, eqcheck exit $$$$status, see $(EQUIV_SPINE_DIR)/$(1).out"; exit 1; fi
	@touch $$@
	@echo "equiv: $(1): passed"
endef

$(foreach module,$(EQUIV_SPINE_MODULES),$(eval $(call equiv_spine_check,$(module))))
