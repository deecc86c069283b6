MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_CASES ?= tests/cases/murphi
MODEL_SECONDS ?= 300
MODEL_MEMORY_KB ?= 4194304

# the clock rule is always enabled, so progress is checked by each model's
# liveness property instead of the built-in deadlock check
RUMUR ?= rumur
RUMUR_FLAGS ?= --threads 2 --deadlock-detection off
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

MODELS := load_messages issue_pipeline
MODEL_FAULTS := $(basename $(notdir $(wildcard $(MODEL_CASES)/*.patch)))

.PHONY: model model-faults $(MODELS:%=model-%) $(MODEL_FAULTS:%=model-fault-%)

model: $(MODELS:%=model-%)

model-faults: $(MODEL_FAULTS:%=model-fault-%)

$(MODEL_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run fails on any error, an unreached cover or the time limit
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	@ulimit -v $(MODEL_MEMORY_KB); \
	if timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1; \
	else \
	  tail -60 $(MODEL_BUILD)/$*.log; echo "model $* failed"; exit 1; \
	fi

.SECONDARY: $(MODEL_FAULTS:%=$(MODEL_BUILD)/cases/%.m) $(MODEL_FAULTS:%=$(MODEL_BUILD)/cases/%.c)

# each case patches one model and must fail with its expected message
$(MODEL_BUILD)/cases/%.m: $(MODEL_CASES)/%.patch $(MODELS:%=$(MURPHI_DIR)/%.m)
	mkdir -p $(@D)
	patch -s -o - $(MURPHI_DIR)/$$(sed -n 's/^model: //p' $<).m $< > $@

$(MODEL_BUILD)/cases/%.c: $(MODEL_BUILD)/cases/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_FAULTS:%=model-fault-%): model-fault-%: $(MODEL_BUILD)/cases/%.bin
	@ulimit -v $(MODEL_MEMORY_KB); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/cases/$*.log 2>&1; \
	status=$$?; \
	expect=$$(sed -n 's/^expect: //p' $(MODEL_CASES)/$*.patch); \
	if [ $$status -eq 1 ] && grep -qF "$$expect" $(MODEL_BUILD)/cases/$*.log; then \
	  echo "$*: failed as expected ($$expect)"; \
	else \
	  tail -30 $(MODEL_BUILD)/cases/$*.log; echo "$*: expected \"$$expect\", status $$status"; exit 1; \
	fi
