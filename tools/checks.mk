# Command lines of the own checks

# Scan shift run, four-state, with the kit models' specify blocks off
SCAN_SIM_RUN = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Flat timing sessions, one mode and corner each
FLAT_TIMING_RUN = $(PNR) -exit -no_splash -threads $(CHECK_THREADS)

# Timer session that classifies the top's hold buffers
HOLD_TIMER_RUN = $(PNR) -exit -no_splash -threads $(CHECK_THREADS)

# Timer session that swaps the low-threshold cells one at a time
CAUSE_TIMER_RUN = $(PNR) -exit -no_splash -threads $(CHECK_THREADS)
