# protocol models, run outside CI

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-tool

model: $(MODEL_BUILD)/ahs_messages.log $(MODEL_BUILD)/ahs_pipeline.log

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the rumur package" >&2; exit 1; }

# messages: stuck detection, because no rule of that model is always enabled
$(MODEL_BUILD)/ahs_messages.c: model/ahs_messages.m | model-tool
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

# pipeline: the clock rule always fires, so a stuck block shows as stuttering
$(MODEL_BUILD)/ahs_pipeline.c: model/ahs_pipeline.m | model-tool
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/ahs_messages $(MODEL_BUILD)/ahs_pipeline: %: %.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/ahs_messages.log $(MODEL_BUILD)/ahs_pipeline.log: %.log: %
	$< > $@.run 2>&1 || { grep -v '^[[:space:]]*thread' $@.run | tail -n 60; echo "model $(notdir $<): error found, full trace in $@.run" >&2; exit 1; }
	mv $@.run $@
	grep -A2 'State Space Explored' $@
