# MURPHI MODELS
MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODELS := lsq_ports lsq_pipeline
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2

.PHONY: model model-tools
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.check)

model: $(MODELS:%=model-%)

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: C compiler $(MODEL_CC) not found" >&2; exit 1; }

# Stuttering deadlock detection: in these models every neighbour can always
# act, so a state whose only moves lead back to itself is a real deadlock.
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(@D)
	$(RUMUR) --quiet --deadlock-detection stuttering --pack-state off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model-%: $(MODEL_BUILD)/%.check
	@echo "model: checking $*"
	@$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model: $* failed, trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; }
	@grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1
