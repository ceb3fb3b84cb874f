MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_FLAGS = --threads $(MODEL_THREADS) --pack-state off

MODELS = wue_messages wue_pipeline
MESSAGE_FAULTS = 1 2 3 4 5 6 7
PIPELINE_FAULTS = 1 2 3 4 5

.PHONY: model model-faults

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

model-faults: $(MESSAGE_FAULTS:%=$(MODEL_BUILD)/wue_messages_fault%.found) \
              $(PIPELINE_FAULTS:%=$(MODEL_BUILD)/wue_pipeline_fault%.found)

# verifier sources
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur $(MODEL_FLAGS) --output $@ $<

$(MODEL_BUILD)/wue_messages_fault%.m: model/wue_messages.m
	@mkdir -p $(@D)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;' $@

$(MODEL_BUILD)/wue_pipeline_fault%.m: model/wue_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(MODEL_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# the specification must pass within the time limit
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states,' $(MODEL_BUILD)/$*.log | tail -1 | tee $@

# every planted fault must end in a counterexample
$(MODEL_BUILD)/%.found: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; test $$? -eq 1 || { echo "$*: no counterexample"; exit 1; }
	grep -q 'The following is the error trace' $(MODEL_BUILD)/$*.log
	grep -A2 'The following is the error trace' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /' | tee $@
