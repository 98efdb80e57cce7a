MODEL_DIR := model/murphi
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES := replay_messages replay_pipeline
MESSAGE_FAULTS := 1 2 3 4
PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9 10

# deadlock is checked by each model's liveness property; rumur's own stutter
# check would flag the idle queue, so it is off
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off

.PHONY: model model-faults

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log | tr -s ' \t' ' ' | sed 's/\.$$//'); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "PASS $$name:$$summary, $$seconds s wall"; \
	  else \
	    echo "FAIL $$name (exit $$rc):$$summary, $$seconds s wall, see $(MODEL_BUILD)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# every seeded fault must give a counterexample, so that no check is vacuous
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@status=0; \
	for spec in $(addprefix replay_messages:,$(MESSAGE_FAULTS)) $(addprefix replay_pipeline:,$(PIPELINE_FAULTS)); do \
	  name=$${spec%%:*}; \
	  fault=$${spec##*:}; \
	  base=$(MODEL_BUILD)/faults/$$name-$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  rumur $(RUMUR_FLAGS) --quiet --output $$base.c $$base.m && \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread || { echo "FAIL $$name fault $$fault: build"; status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  rc=$$?; \
	  found=$$(grep -m1 -E 'Assertion failed|liveness property .* violated' $$base.log | sed 's/^[[:space:]]*//;s/: [^ ]*\.m:[0-9.-]*:/:/'); \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && [ -n "$$found" ]; then \
	    echo "CAUGHT $$name fault $$fault: $$found"; \
	  else \
	    echo "MISSED $$name fault $$fault (exit $$rc)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
