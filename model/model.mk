# Murphi models of the flow-table protocol (make model)

MODEL_DIR ?= model
MODEL_FAULT_DIR ?= $(MODEL_DIR)/bad
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

MODEL_NAMES := messages pipeline
MODEL_SOURCES := $(MODEL_NAMES:%=$(MODEL_DIR)/ctc_%.m)
MODEL_FAULTS := $(basename $(notdir $(wildcard $(MODEL_FAULT_DIR)/*.sed)))

# Deadlock is checked by each model's liveness property, which also fails in
# a stuck state, so the verifier's own stuttering check stays off.
RUMUR_FLAGS := --deadlock-detection off --pack-state off

# Broken copies run on one thread, so that the search order, and with it the
# first counterexample, is the same in every run.

# No -march=native, because gcc 12 miscompiles under it on some hosts.
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-proofs model-faults
model: model-proofs model-faults
model-proofs: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)
model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/bad/%.caught)

# Each model must explore its whole state space without an error
$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/ctc_%.m $(MODEL_DIR)/model.mk
	@mkdir -p $(@D)
	@rm -f $@
	rumur $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  tail -n 60 $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAILED (see $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: passed, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$*.log | tail -n 1) in $$seconds s"
	@touch $@

# Each broken copy must fail, and on the check that its script names
$(MODEL_BUILD)/bad/%.caught: $(MODEL_FAULT_DIR)/%.sed $(MODEL_SOURCES) $(MODEL_DIR)/model.mk
	@mkdir -p $(@D)
	@rm -f $@
	@model=$(MODEL_DIR)/ctc_$(firstword $(subst _, ,$*)).m; \
	copy=$(MODEL_BUILD)/bad/$*.m; \
	expect=$$(sed -n 's/^# expect: //p' $<); \
	if [ -z "$$expect" ]; then \
	  echo "fault $*: no '# expect:' line in $<"; exit 1; \
	fi; \
	sed -f $< $$model > $$copy || exit 1; \
	if cmp -s $$model $$copy; then \
	  echo "fault $*: the script changed nothing in $$model"; exit 1; \
	fi; \
	rumur $(RUMUR_FLAGS) --threads 1 --output $(MODEL_BUILD)/bad/$*.c $$copy || exit 1; \
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/bad/$* $(MODEL_BUILD)/bad/$*.c -lpthread || exit 1; \
	start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/bad/$* > $(MODEL_BUILD)/bad/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "fault $*: ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/bad/$*.log; then \
	  echo "fault $*: NOT CAUGHT, the broken copy passed"; exit 1; \
	fi; \
	if ! grep -qF "$$expect" $(MODEL_BUILD)/bad/$*.log; then \
	  grep -A 2 'error trace for' $(MODEL_BUILD)/bad/$*.log; \
	  echo "fault $*: failed, but not on: $$expect"; exit 1; \
	fi; \
	echo "fault $*: caught ($$expect) in $$seconds s"
	@touch $@
