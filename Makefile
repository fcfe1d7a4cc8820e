SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

# Each include adds the targets that CI runs.
CI_TARGETS :=

-include tools/synth.mk
-include tools/layout.mk
-include model/model.mk
-include tb/bench.mk
-include tools/sim.mk

.PHONY: all ci FORCE
all: place

ci: $(CI_TARGETS)

FORCE:
