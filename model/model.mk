MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_NAMES := tracker bank_pipeline

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# a verifier that runs past the limit, stops early or reports an error fails
$(MODEL_NAMES:%=model-%): model-%: model/%.m
	command -v rumur >/dev/null || apt-get install -y rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off \
	  --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { grep -v 'states explored\|constraints' $(MODEL_BUILD)/$*.log | tail -60; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1
