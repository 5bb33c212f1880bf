MODEL_BUILD := build/model

.PHONY: model

model: $(MODEL_BUILD)/nae_messages $(MODEL_BUILD)/nae_pipeline
	timeout 300 $(MODEL_BUILD)/nae_messages > $(MODEL_BUILD)/nae_messages.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/nae_messages.log; false; }
	grep -q "No error found" $(MODEL_BUILD)/nae_messages.log
	timeout 300 $(MODEL_BUILD)/nae_pipeline > $(MODEL_BUILD)/nae_pipeline.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/nae_pipeline.log; false; }
	grep -q "No error found" $(MODEL_BUILD)/nae_pipeline.log
	grep -h "rules fired in" $(MODEL_BUILD)/nae_messages.log $(MODEL_BUILD)/nae_pipeline.log

# the pipeline never stops clocking, so progress is checked by its liveness property
$(MODEL_BUILD)/%: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread
