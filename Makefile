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
-include tools/scan.mk

.PHONY: all ci FORCE
all: final views handoff


FORCE:

# HAND-OFF
# The small views are committed in views/ for the parent's team, each with our
# own header in place of the writer's stamp. The GDS and the SPEF (about 100 MB
# and 80 MB) stay in build/views. make handoff-update copies a new set in, and
# the sign-off command's rebuilt check compares the two.
HANDOFF := build/handoff
HANDOFF_FILES := $(addprefix ancona_lsq,.lef .v _ss.lib _ff.lib _func.sdc _shift.sdc)

.PHONY: handoff handoff-update
handoff: $(HANDOFF_FILES:%=$(HANDOFF)/%)

$(HANDOFF)/%: $(VIEWS)/% scripts/handoff_view.py
	@mkdir -p $(@D)
	python3 scripts/handoff_view.py $< $@

handoff-update: handoff
	cp $(HANDOFF_FILES:%=$(HANDOFF)/%) views/

# SIGN-OFF
# CI holds the sources and the placed design to the specification's limits;
# make signoff rebuilds the whole layout and runs every check.

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/ancona_lsq.toml
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff-ci own-checks signoff
CI_TARGETS += signoff-ci early

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci

own-checks: check-withdrawn check-withdrawn-layout scan-shift scan-shift-bad check-vt check-vt-bad \
    check-clocks check-clocks-bad xcheck xcheck-bad gate-check gate-check-bad

signoff: all own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# CI runs every target that the includes and the sections above added.
ci: $(CI_TARGETS)
