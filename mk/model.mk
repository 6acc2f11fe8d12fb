# Murphi models of the anti-replay rules

MODEL_DIR := build/model
MODEL_NAMES := window_messages lookup_pipeline
MODEL_WEAK := window_messages:PENDING_ONLY window_messages:DIRECT_REGISTER window_messages:LATE_CAPTURE
MODEL_WEAK += lookup_pipeline:NO_UPDATE_BYPASS lookup_pipeline:NO_REGISTER_BYPASS
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_RUMUR := rumur --threads 3 --deadlock-detection stuck
MODEL_LIMIT := 300

MODEL_PASS := $(foreach m,$(MODEL_NAMES),$(MODEL_DIR)/$(m).pass)
MODEL_FAIL := $(foreach w,$(MODEL_WEAK),$(MODEL_DIR)/$(subst :,-,$(w)).fail)

.PHONY: model model-tool
model: $(MODEL_PASS) $(MODEL_FAIL)
	@echo "model: $(words $(MODEL_PASS)) models passed, $(words $(MODEL_FAIL)) weakened copies failed as expected"

# Install the checker when it is missing
model-tool:
	@command -v rumur >/dev/null || apt-get install -y rumur
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.m: formal/%.m | $(MODEL_DIR)
	cp $< $@

# Copy a model with one weakening switched on
define model_weak_rule
$(MODEL_DIR)/$(1)-$(2).m: formal/$(1).m | $(MODEL_DIR)
	sed 's/^  $(2): 0;/  $(2): 1;/' $$< > $$@
	grep -q '^  $(2): 1;' $$@
endef
$(foreach w,$(MODEL_WEAK),$(eval $(call model_weak_rule,$(word 1,$(subst :, ,$(w))),$(word 2,$(subst :, ,$(w))))))

# Generate and compile the verifier
$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.m | model-tool
	$(MODEL_RUMUR) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $@ $(MODEL_DIR)/$*.c

# Run a model that must find no error within the limit
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@echo "model: checking $*"
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -v 'states explored\|liveness constraints\|constraints remaining' $(MODEL_DIR)/$*.log | tail -6; \
	if [ $$status -eq 124 ]; then echo "model: $* ran over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "model: $* failed, see $(MODEL_DIR)/$*.log"; exit 1; fi
	@touch $@

# Run a weakened model that must report an error trace
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	@echo "model: checking $* (expected to fail)"
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -m1 'Assertion failed\|Invariant .* failed\|liveness' $(MODEL_DIR)/$*.log || true; \
	if [ $$status -eq 124 ]; then echo "model: $* ran over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q 'error trace' $(MODEL_DIR)/$*.log; then \
	  echo "model: $* found no error"; exit 1; fi
	@touch $@

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.verifier
