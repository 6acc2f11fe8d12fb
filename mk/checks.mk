# Own checks beside the sign-off

# Results of the released engine's checks stay in build/checks, and the column derivative's go to a folder of their own
CHECKS_ROOT := build/checks
CHECKS_PART := checks$(if $(filter column,$(PRODUCT)),/column)
CHECKS := build/$(CHECKS_PART)
CHECK_THREADS ?= 3
CHECK_SLICE_NETLIST = $(SLICE)/final.v
CHECK_TOP_NETLIST = $(TOP)/final.v
CHECK_MODELS := views/fakeram7_256x32.sv views/fakeram_256x64.sv views/fakeram_256x128.sv \
                views/tsensor_stim_pkg.sv views/tsensor.sv

# Whole sign-off runs of the product's two levels
SIGNOFF_RUNS := build/signoff
SLICE_RUN := $(SIGNOFF_RUNS)/$(SLICE_LEVEL)
TOP_RUN := $(SIGNOFF_RUNS)/$(TOP_LEVEL)

.PHONY: slice-pin-share flat-timing scan-shift sensor-ir workload-window idle-power spine-power spare-power hold-buffers slvt-share power-causes handoff-readback views-readback clock-insertion \
        egress-power-model

# Time both levels flat, each mode at SS and FF
FLAT_TOP_RUN ?= $(TOP_RUN)
FLAT_TOP_DEF ?= $(TOP)/final.def
FLAT_DIR ?= $(CHECKS)/flat_timing
flat-timing:
	@test -n "$(FLAT_TIMING_RUN)" || { echo "flat timing: no timing command, tools/checks.mk is not included"; echo "FLAT TIMING FAIL"; exit 1; }
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@python3 scripts/signoff_runs.py $(SLICE_RUN) $(SLICE)/final.def $(FLAT_TOP_RUN) $(FLAT_TOP_DEF) \
	  || { echo "FLAT TIMING FAIL: a level's whole sign-off run did not judge its layout as built"; exit 1; }
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    echo "flat timing: $$mode at $$corner, log in $$log"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR)/$${mode}_$$corner \
	    FLAT_RUN_mre_slice=$(SLICE_RUN) FLAT_RUN_mre_top=$(FLAT_TOP_RUN) FLAT_LEVELS="$(SLICE_LEVEL) $(TOP_LEVEL)" \
	      $(FLAT_TIMING_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -v -E '^(read |wrote |generated-by|\[WARNING|\[INFO)' $$log | sed 's/^/  /'; \
	    grep -q '^FLAT TIMING PASS' $$log || status=1; \
	  done; \
	done; \
	python3 scripts/flat_summary.py --dir $(FLAT_DIR) || status=1; \
	if [ $$status -ne 0 ]; then echo "FLAT TIMING FAIL"; exit 1; fi; \
	echo "FLAT TIMING PASS: $(SLICE_LEVEL) in $(TOP_LEVEL), func and shift at SS and FF"

# Shift a pattern through every chain of the routed slice, then of the routed top
SCAN_DIR ?= $(CHECKS)/scan_shift
scan-shift:
	@test -n "$(SCAN_SIM_RUN)" || { echo "scan shift: no simulator command, tools/checks.mk is not included"; echo "SCAN SHIFT FAIL"; exit 1; }
	@status=0; \
	python3 scripts/scan_shift.py --slice $(CHECK_SLICE_NETLIST) --out $(SCAN_DIR)/$(SLICE_LEVEL) \
	  --simulator "$(SCAN_SIM_RUN)" --extra $(CHECK_MODELS) || status=1; \
	python3 scripts/scan_shift.py --slice $(CHECK_SLICE_NETLIST) --top $(CHECK_TOP_NETLIST) --out $(SCAN_DIR)/$(TOP_LEVEL) \
	  --simulator "$(SCAN_SIM_RUN)" --extra $(CHECK_MODELS) || status=1; \
	if [ $$status -ne 0 ]; then echo "SCAN SHIFT FAIL"; exit 1; fi; \
	echo "SCAN SHIFT PASS: $(SLICE_LEVEL) and $(TOP_LEVEL)"

# Measure the IR drop at the sensor's supply pins from the whole sign-off run of each level
sensor-ir:
	python3 scripts/sensor_ir.py --run $(TOP_RUN) --slice-run $(SLICE_RUN) \
	  --def $(TOP)/final.def --lef views/tsensor.lef --instance u_sensor

# Find the full-load window on the workload run, with a probe beside the bench
# The window opens at the edge that accepts the 100th descriptor and lasts 3000 core cycles. The bench's own window
# starts 400 cycles after the register programming ends, whose length in core cycles follows the core period and the
# register port's phase. The run follows the sign-off's activity run, so the times apply to the power check. It runs
# the RTL under the top's bench, the same for both products, so both read the released engine's window.
WINDOW_DIR ?= $(CHECKS_ROOT)/workload_window
WINDOW_ACCEPTS := 100
WINDOW_CYCLES := 3000
workload-window:
	python3 scripts/workload_window.py run --out $(WINDOW_DIR) --window $(WINDOW_DIR)/window.json \
	  --accepts $(WINDOW_ACCEPTS) --cycles $(WINDOW_CYCLES) --threads $(CHECK_THREADS)

# Compare idle and full-load power of the standard cells, with the sign-off's power check in two windows
# The spine and engine bounds are release 1.1's, against run r09: the spine at most 15% of its own load, the engine's
# idle power at most half of 2.93 mW, and its full-load power not above 29.78 mW
IDLE_POWER_DIR ?= $(CHECKS)/idle_power
IDLE_POWER_OPTIONS ?=
idle-power: workload-window
	python3 scripts/idle_power.py --out $(IDLE_POWER_DIR) --threads $(CHECK_THREADS) \
	  --load-window $(WINDOW_DIR)/window.json $(IDLE_POWER_OPTIONS) --levels $(SLICE_LEVEL) $(TOP_LEVEL) \
	  --whole $(SLICE_LEVEL)=$(SLICE_RUN) --whole $(TOP_LEVEL)=$(TOP_RUN) \
	  --spine-limit 15 --engine-idle-mw 1.465 --engine-load-mw 29.78

# Split the spare cells' own power off the engine's, from the two windows of idle-power
# Release 1.2 may draw no more than release 1.1 (run r15) besides its spares.
spare-power:
	python3 scripts/spare_power.py --tables $(IDLE_POWER_DIR) --load-window $(WINDOW_DIR)/window.json \
	  --levels $(SLICE_LEVEL) $(TOP_LEVEL) --engine-idle-mw 1.409 --engine-load-mw 27.73

# Break the spine's standard-cell power down by unit and kind, from the top's two windows of idle-power
spine-power:
	python3 scripts/spine_power.py --idle $(IDLE_POWER_DIR)/$(TOP_LEVEL)_idle/power/instances.tsv \
	  --load $(IDLE_POWER_DIR)/$(TOP_LEVEL)_load/power/instances.tsv --out $(CHECKS)/spine_power.tsv

# Model the egress data toggles of release 1.2's rule and of the RTL's in the full-load window
# The RTL's run is held to the full-load activity of idle-power in EGRESS_MODEL_CHECKS. Release 1.2's top is no longer
# built, so its activity, and the power of both tops, are read only when EGRESS_MODEL_RELEASE names the checks folder
# of a build that made release 1.2's top at the same clock (build/checks of a make signoff of release 1.3's commit).
EGRESS_MODEL_CHECKS ?= $(CHECKS)
EGRESS_MODEL_RELEASE ?=
EGRESS_MODEL_CLOCK_GHZ ?= $(shell python3 -c 'import json; print(next(1 / clock["period_ns"] \
                            for clock in json.load(open("designs/mre_top.json"))["clocks"] if clock["port"] == "clk"))')
EGRESS_MODEL_LOAD := idle_power/$(TOP_LEVEL)_load
egress-power-model:
	bash scripts/egress_power_model.sh --clock-ghz $(EGRESS_MODEL_CLOCK_GHZ) \
	  --activity fix=$(EGRESS_MODEL_CHECKS)/$(EGRESS_MODEL_LOAD)/activity/activity.tcl \
	  $(if $(EGRESS_MODEL_RELEASE),--activity release=$(EGRESS_MODEL_RELEASE)/$(EGRESS_MODEL_LOAD)/activity/activity.tcl \
	    --power release=$(EGRESS_MODEL_RELEASE)/$(EGRESS_MODEL_LOAD)/power/instances.tsv \
	    --power fix=$(EGRESS_MODEL_CHECKS)/$(EGRESS_MODEL_LOAD)/power/instances.tsv)

# Spine's share of rst_n and wake at each slice, within 225 ps of the slice's 250 ps budget for the inputs of its root
# gate, so that a tenth of the budget is left at every slice
SHARE_BOUND_PS ?= 225
slice-pin-share:
	SHARE_BUDGET_PS=250 SHARE_BOUND_PS=$(SHARE_BOUND_PS) SHARE_RUN_mre_slice=$(SLICE_RUN) SHARE_RUN_mre_top=$(TOP_RUN) \
	  $(FLAT_TIMING_RUN) scripts/slice_pin_share.tcl

# Classify the top's hold buffers by the path through each, at most half of run r09's 984
hold-buffers:
	@test -n "$(HOLD_TIMER_RUN)" || { echo "hold buffers: no timer command, tools/checks.mk is not included"; exit 1; }
	@mkdir -p $(CHECKS)
	HOLD_OUT=$(CHECKS)/hold_buffers.tsv LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP) $(HOLD_TIMER_RUN) scripts/hold_buffers.tcl \
	  > $(CHECKS)/hold_buffers.log 2>&1 || { tail -n 20 $(CHECKS)/hold_buffers.log; exit 1; }
	@grep '^hold buffers:' $(CHECKS)/hold_buffers.log
	python3 scripts/hold_summary.py $(CHECKS)/hold_buffers.tsv --limit 492

# Tables behind the power causes, from the build in CAUSE_BUILD (this checkout's own by default)
# Each level's timer runs in a folder of its own, because it writes a library copy and its extraction there.
CAUSE_BUILD ?= build
CAUSE_DIR ?= $(CHECKS)/power_causes
CAUSE_SLICE_SLVT ?=
# Setup margins of each level's repair after the tree, in ps
CAUSE_SLICE_MARGIN ?= 20
CAUSE_TOP_MARGIN ?= 25
power-causes:
	@test -n "$(CAUSE_TIMER_RUN)" || { echo "power causes: no timer command, tools/checks.mk is not included"; echo "POWER CAUSES FAIL"; exit 1; }
	@rm -rf $(CAUSE_DIR) && mkdir -p $(CAUSE_DIR)/$(SLICE_LEVEL) $(CAUSE_DIR)/$(TOP_LEVEL)
	@cp -r $(CAUSE_BUILD)/$(TOP_LEVEL)/views $(CAUSE_DIR)/$(TOP_LEVEL)/views
	@status=0; \
	for level in slice:$(CAUSE_SLICE_MARGIN):$(SLICE_LEVEL) top:$(CAUSE_TOP_MARGIN):$(TOP_LEVEL); do \
	  kind=$${level%%:*}; name=$${level##*:}; margin=$${level#*:}; margin=$${margin%:*}; dir=$(CAUSE_DIR)/$$name; \
	  echo "power causes: $$name threshold swaps, log in $$dir/threshold_slack.log"; \
	  BUILD_DIR=$$(realpath $$dir) LEVEL=$$name CAUSE_LEVEL=$$kind CAUSE_MARGIN=$$margin CAUSE_ODB=$(CAUSE_BUILD)/$$name/final.odb CAUSE_OUT=$$dir \
	    $(CAUSE_TIMER_RUN) scripts/threshold_slack.tcl > $$dir/threshold_slack.log 2>&1 || status=1; \
	  grep -E '^(threshold slack|THRESHOLD SLACK)' $$dir/threshold_slack.log | sed 's/^/  /'; \
	  grep -q '^THRESHOLD SLACK DONE' $$dir/threshold_slack.log || status=1; \
	  python3 scripts/threshold_stages.py --build $(CAUSE_BUILD) --level $$name --kind $$kind --out $$dir/stages.tsv || status=1; \
	done; \
	python3 scripts/threshold_causes.py --dir $(CAUSE_DIR)/$(SLICE_LEVEL) --level $(SLICE_LEVEL) --margin $(CAUSE_SLICE_MARGIN) $(if $(CAUSE_SLICE_SLVT),--count $(CAUSE_SLICE_SLVT)) \
	  > $(CAUSE_DIR)/$(SLICE_LEVEL)/causes.txt || status=1; \
	python3 scripts/threshold_causes.py --dir $(CAUSE_DIR)/$(TOP_LEVEL) --level $(TOP_LEVEL) --margin $(CAUSE_TOP_MARGIN) > $(CAUSE_DIR)/$(TOP_LEVEL)/causes.txt || status=1; \
	python3 scripts/power_groups.py --power $(CAUSE_BUILD)/$(CHECKS_PART)/idle_power --clock $(CAUSE_DIR) --levels $(SLICE_LEVEL) $(TOP_LEVEL) \
	  > $(CAUSE_DIR)/power_groups.txt || status=1; \
	python3 scripts/hold_paths.py $(CAUSE_BUILD)/$(CHECKS_PART)/hold_buffers.tsv > $(CAUSE_DIR)/hold_paths.txt || status=1; \
	tail -n 2 $(CAUSE_DIR)/*/causes.txt $(CAUSE_DIR)/power_groups.txt $(CAUSE_DIR)/hold_paths.txt; \
	if [ $$status -ne 0 ]; then echo "POWER CAUSES FAIL"; exit 1; fi; \
	echo "POWER CAUSES DONE: tables in $(CAUSE_DIR)"

# Count the SLVT share of the final netlists
slvt-share:
	python3 scripts/slvt_share.py --slice $(CHECK_SLICE_NETLIST) --top $(CHECK_TOP_NETLIST) --levels $(SLICE_LEVEL) $(TOP_LEVEL)

# Read the hand-off views back as an integrator would, the GDS in the layout viewer's library and the rest in the timer
# Time them in OpenROAD, the sign-off's own timer, so that a difference from the sign-off's figures lies in the views.
VIEW_TIMER_RUN = $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS)
READBACK_LEVELS ?= mre_slice mre_top
READBACK_SLICE_VIEWS = $(SLICE)/handoff
READBACK_TOP_VIEWS ?= $(TOP)/handoff
READBACK_TOP_RUN ?= $(TOP_RUN)
READBACK_TOP_DEF ?= $(TOP)/final.def
READBACK_DIR ?= $(CHECKS)/handoff_readback
handoff-readback:
	@$(MAKE) --no-print-directory views-readback

views-readback:
	@rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	@status=0; \
	python3 scripts/signoff_runs.py $(SLICE_RUN) $(SLICE)/final.def $(READBACK_TOP_RUN) $(READBACK_TOP_DEF) \
	  $(foreach view,mre_slice.lef mre_slice_slow.lib mre_slice_typical.lib mre_slice_fast.lib,$(READBACK_TOP_RUN) $(READBACK_SLICE_VIEWS)/$(view)) \
	  || { echo "read views: a sign-off run did not judge the layout or the slice views as built"; status=1; }; \
	VIEW_SLICE_DIR=$(READBACK_SLICE_VIEWS) VIEW_SLICE_RUN=$(SLICE_RUN) VIEW_TOP_DIR=$(READBACK_TOP_VIEWS) VIEW_TOP_RUN=$(READBACK_TOP_RUN) \
	  $(KLAYOUT_PYTHON) scripts/read_gds.py || status=1; \
	for level in $(READBACK_LEVELS); do \
	  for mode in func shift; do \
	    for corner in slow typical fast; do \
	      log=$(READBACK_DIR)/$${level}_$${mode}_$$corner.log; \
	      echo "read views: $$level $$mode at $$corner, log in $$log"; \
	      VIEW_LEVEL=$$level VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_OUT=$(READBACK_DIR) \
	      VIEW_SLICE_DIR=$(READBACK_SLICE_VIEWS) VIEW_SLICE_RUN=$(SLICE_RUN) \
	      VIEW_TOP_DIR=$(READBACK_TOP_VIEWS) VIEW_TOP_RUN=$(READBACK_TOP_RUN) \
	        $(VIEW_TIMER_RUN) scripts/read_views.tcl > $$log 2>&1 || status=1; \
	      grep -E '^(read views|READ VIEWS)' $$log | sed 's/^/  /'; \
	      grep -q "^READ VIEWS PASS" $$log || { echo "  read views: $$level $$mode at $$corner did not pass, see $$log"; status=1; }; \
	      if grep -E 'STA-[0-9]+\] .* not found' $$log; then echo "  read views: the constraints name objects that the netlist lacks"; status=1; fi; \
	    done; \
	  done; \
	done; \
	python3 scripts/readback_summary.py --dir $(READBACK_DIR) --levels $(READBACK_LEVELS) || status=1; \
	if [ $$status -ne 0 ]; then echo "HANDOFF READBACK FAIL"; exit 1; fi; \
	echo "HANDOFF READBACK PASS: GDS, LEF, Liberty, netlist, SPEF and both modes' SDC of $(READBACK_LEVELS) ($(SLICE_LEVEL), $(TOP_LEVEL)) at SS, TT and FF"

# Time the clock arrivals behind each gate and at the slice pins on the top's sign-off layout and extraction
INSERTION_TIMER_RUN = $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS)
clock-insertion:
	@rm -rf $(CHECKS)/clock_insertion && mkdir -p $(CHECKS)/clock_insertion
	@status=0; \
	python3 scripts/signoff_runs.py $(TOP_RUN) $(TOP)/final.def \
	  $(TOP_RUN) $(SLICE)/handoff/mre_slice_slow.lib $(TOP_RUN) $(SLICE)/handoff/mre_slice_fast.lib \
	  || { echo "clock insertion: the top's sign-off run did not judge the layout or the slice views as built"; status=1; }; \
	for corner in SS FF; do \
	  log=$(CHECKS)/clock_insertion/$$corner.log; \
	  echo "clock insertion: $$corner, log in $$log"; \
	  INSERTION_CORNER=$$corner INSERTION_OUT=$(CHECKS)/clock_insertion/$$corner.tsv \
	  INSERTION_RUN=$(TOP_RUN) INSERTION_SLICE_VIEWS=$(SLICE)/handoff \
	    $(INSERTION_TIMER_RUN) scripts/clock_insertion.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(clock insertion: (read|worst|.* clocks no register)|CLOCK INSERTION)' $$log | sed 's/^/  /'; \
	  grep -q '^CLOCK INSERTION PASS' $$log || { echo "  clock insertion: $$corner did not pass, see $$log"; status=1; }; \
	done; \
	python3 scripts/insertion_summary.py --dir $(CHECKS)/clock_insertion || status=1; \
	if [ $$status -ne 0 ]; then echo "CLOCK INSERTION FAIL"; exit 1; fi; \
	echo "CLOCK INSERTION PASS: clk behind every gate and at every slice pin, and reg_clk, at SS and FF"
