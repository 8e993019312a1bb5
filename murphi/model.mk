# Murphi models of the teardown protocol and the slice pipeline (make model, outside CI)

MODEL_RULES ?= adopted
MODEL_DIR := build/murphi/$(MODEL_RULES)
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := teardown slice_pipeline

# The adopted rules turn on every rule switch at the top of each model. The
# plan's first rules (MODEL_RULES=plan) reproduce the counterexamples.
MODEL_EDIT_plan := -e ''
MODEL_EDIT_adopted := -e 's/^\(  [A-Z_]*\): false;/\1: true;/'

RUMUR_FLAGS_teardown := --deadlock-detection stuck
RUMUR_FLAGS_slice_pipeline := --deadlock-detection off

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c

model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@status=0; \
	for m in $(MODELS); do \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$m.log; then \
	    echo "$$m: pass, $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$$m.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$m: FAIL (exit $$code), log in $(MODEL_DIR)/$$m.log"; \
	    grep -A2 'error trace for' $(MODEL_DIR)/$$m.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_DIR)/%.m: murphi/%.m
	mkdir -p $(MODEL_DIR)
	sed $(MODEL_EDIT_$(MODEL_RULES)) $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS_$*) --colour off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
