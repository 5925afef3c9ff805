# protocol models, run outside CI

MODEL_BUILD ?= $(BUILD)/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-tool

model: $(MODEL_BUILD)/ahs_messages.log $(MODEL_BUILD)/ahs_pipeline.log

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the rumur package" >&2; exit 1; }

# messages: stuck detection, because no rule of that model is always enabled
MODEL_MESSAGES_OPTIONS = --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck
$(MODEL_BUILD)/ahs_messages.c: $(call stamp,model_messages,model/ahs_messages.m,$(RUMUR) $(MODEL_MESSAGES_OPTIONS)) | model-tool
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(MODEL_MESSAGES_OPTIONS) --output $@ model/ahs_messages.m

# pipeline: the clock rule always fires, so a stuck block shows as stuttering
MODEL_PIPELINE_OPTIONS = --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering
$(MODEL_BUILD)/ahs_pipeline.c: $(call stamp,model_pipeline,model/ahs_pipeline.m,$(RUMUR) $(MODEL_PIPELINE_OPTIONS)) | model-tool
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(MODEL_PIPELINE_OPTIONS) --output $@ model/ahs_pipeline.m

$(MODEL_BUILD)/ahs_messages: $(call stamp,model_messages_c,$(MODEL_BUILD)/ahs_messages.c,$(MODEL_CC))
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_BUILD)/ahs_pipeline: $(call stamp,model_pipeline_c,$(MODEL_BUILD)/ahs_pipeline.c,$(MODEL_CC))
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_BUILD)/ahs_messages.log: $(call stamp,model_messages_run,$(MODEL_BUILD)/ahs_messages,)
$(MODEL_BUILD)/ahs_pipeline.log: $(call stamp,model_pipeline_run,$(MODEL_BUILD)/ahs_pipeline,)
$(MODEL_BUILD)/ahs_messages.log $(MODEL_BUILD)/ahs_pipeline.log: %.log:
	$* > $@.run 2>&1 || { grep -v '^[[:space:]]*thread' $@.run | tail -n 60; echo "model $(notdir $*): error found, full trace in $@.run" >&2; exit 1; }
	mv $@.run $@
	grep -A2 'State Space Explored' $@
