# Simulator runs outside the sign-off

SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null | head -n 1)

.PHONY: reset-xcheck

# Four-state reset check: no control output unknown after reset
RESET_FILES ?= tb/mre_reset_tb.f
RESET_LOG ?= build/sim/reset_xcheck.log
reset-xcheck:
	@mkdir -p $(dir $(RESET_LOG))
	$(SIM) sim -f $(RESET_FILES) --top mre_reset_tb > $(RESET_LOG) 2>&1 \
	  || { tail -n 20 $(RESET_LOG); exit 1; }
	@grep -E '^reset check' $(RESET_LOG)
	@tail -n 1 $(RESET_LOG) | grep -q '^BENCH PASS'
