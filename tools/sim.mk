# Simulator runs outside the sign-off

SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null | head -n 1)

.PHONY: reset-xcheck

# Four-state reset check: no control output unknown after reset
reset-xcheck:
	@mkdir -p build/sim
	$(SIM) sim -f tb/mre_reset_tb.f --top mre_reset_tb > build/sim/reset_xcheck.log 2>&1 \
	  || { tail -n 20 build/sim/reset_xcheck.log; exit 1; }
	@grep -E '^reset check' build/sim/reset_xcheck.log
	@tail -n 1 build/sim/reset_xcheck.log | grep -q '^BENCH PASS'
