# MURPHI MODELS
MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODELS := lsq_ports lsq_pipeline
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2

MODEL_BAD := lsq_pipeline_flush_kept
MODEL_BAD_ERROR := invariant "(every load retires or is discarded|the flush register empties|every store drains)" failed

.PHONY: model model-tools model-bad
.SECONDARY: $(patsubst %,$(MODEL_BUILD)/%.c,$(MODELS) $(MODEL_BAD)) $(patsubst %,$(MODEL_BUILD)/%.check,$(MODELS) $(MODEL_BAD)) $(MODEL_BUILD)/$(MODEL_BAD).m

model: $(MODELS:%=model-%)

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: C compiler $(MODEL_CC) not found" >&2; exit 1; }
	@command -v patch > /dev/null || { echo "model: patch not found" >&2; exit 1; }

# Stuttering deadlock detection: in these models every neighbour can always
# act, so a state whose only moves lead back to itself is a real deadlock.
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(@D)
	$(RUMUR) --quiet --deadlock-detection stuttering --pack-state off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --quiet --deadlock-detection stuttering --pack-state off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model-%: $(MODEL_BUILD)/%.check
	@echo "model: checking $*"
	@$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model: $* failed, trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; }
	@grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1

# BROKEN COPY
# The pipeline model with the flush register kept set after its flush
# transfers at R1 of a squash that discards the load. It must stop at the
# quiesce check, and any other end (a pass, another error, a crash) fails.
$(MODEL_BUILD)/$(MODEL_BAD).m: $(MODEL_SOURCE)/lsq_pipeline.m tests/cases/$(MODEL_BAD).patch | model-tools
	@mkdir -p $(@D)
	patch --quiet --fuzz=0 --reject-file=- --output=- $< tests/cases/$(MODEL_BAD).patch > $@.tmp
	mv $@.tmp $@

model-bad: $(MODEL_BUILD)/$(MODEL_BAD).check
	@echo "model: checking $(MODEL_BAD), which must fail"
	@if $< > $(MODEL_BUILD)/$(MODEL_BAD).log 2>&1; then echo "model: $(MODEL_BAD) passed" >&2; exit 1; fi
	@grep -qE '$(MODEL_BAD_ERROR)' $(MODEL_BUILD)/$(MODEL_BAD).log || { tail -n 60 $(MODEL_BUILD)/$(MODEL_BAD).log; echo "model: $(MODEL_BAD) did not fail a progress property" >&2; exit 1; }
	@grep -oE '$(MODEL_BAD_ERROR)' $(MODEL_BUILD)/$(MODEL_BAD).log | head -n 1
	@grep -A2 "State Space Explored" $(MODEL_BUILD)/$(MODEL_BAD).log | tail -n 1
