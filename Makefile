SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

# Each include adds the targets that CI runs.
CI_TARGETS :=

-include tools/synth.mk
-include tools/layout.mk
-include tools/eco.mk
-include model/model.mk
-include tb/bench.mk
-include tools/sim.mk
-include tools/scan.mk

.PHONY: all ci FORCE
all: final handoff


FORCE:

# HAND-OFF
# The whole set is written to build/handoff from the final database, with a
# manifest. The text views carry our own header in place of the writer's
# stamp. LEF, Liberty and SDC are also committed in views/ for the parent's
# team. make handoff-update copies a new set in, and the sign-off command's
# rebuilt check compares the two.
HANDOFF := build/handoff
HANDOFF_COMMITTED := $(addprefix ancona_lsq,.lef _ss.lib _ff.lib _func.sdc _shift.sdc)
HANDOFF_BUILT := ancona_lsq.gds ancona_lsq.v ancona_lsq.spef release_setup.py $(notdir $(RELEASE_RECORD)) \
    integration.rst rebank.rst
HANDOFF_SET := $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED) $(HANDOFF_BUILT))

.PHONY: handoff handoff-update
handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/%: $(VIEWS)/% scripts/handoff_view.py
	@mkdir -p $(@D)
	python3 scripts/handoff_view.py $< $@

$(HANDOFF)/ancona_lsq.gds: $(VIEWS)/ancona_lsq.gds
	@mkdir -p $(@D)
	cp $< $@

# Release set-up and notes
$(HANDOFF)/release_setup.py: scripts/release_setup.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(notdir $(RELEASE_RECORD)): $(RELEASE_RECORD)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.rst: doc/%.rst
	@mkdir -p $(@D)
	cp $< $@

# The manifest is written on every call, so that it names the checkout
# that the set stands for.
$(HANDOFF)/manifest.txt: $(HANDOFF_SET) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --out $@ $(HANDOFF_SET)

handoff-update: $(HANDOFF_COMMITTED:%=$(HANDOFF)/%)
	cp $^ views/

# FLAT READ
# The hand-off set read flat in OpenSTA, as a parent would read it, one
# corner a session.
.PHONY: flat-read
flat-read: $(HANDOFF)/manifest.txt scripts/flat_read.tcl
	mkdir -p build/flat
	for corner in ss ff; do \
	  PLATFORM_DIR=$(RELEASE_PLATFORM) FLOW_BUILD=$(FLOW_BUILD) HANDOFF_DIR=$(HANDOFF) FLAT_CORNER=$$corner \
	    sta -no_init -no_splash -exit scripts/flat_read.tcl > build/flat/$$corner.log 2>&1 \
	    || { tail -20 build/flat/$$corner.log; exit 1; }; \
	  grep '^flat read' build/flat/$$corner.log || exit 1; \
	done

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
    check-clocks check-clocks-bad xcheck xcheck-bad gate-check gate-check-bad \
    memory-gate-check memory-gate-check-bad check-hold-buffers check-hold-buffers-bad

# HOLD BUFFERS
# The routed block holds at most 1,500 hold buffers. The bad input is a
# DEF with one more, written here.
.PHONY: check-hold-buffers check-hold-buffers-bad
check-hold-buffers: $(OWN_DEF)
	python3 scripts/check_hold_buffers.py $< --settings flow/settings.tcl

check-hold-buffers-bad:
	mkdir -p $(OWN_DIR)
	{ echo 'COMPONENTS 1501 ;'; for index in $$(seq 1501); do \
	    echo "- hold$$index HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;"; done; echo 'END COMPONENTS'; } \
	  > $(OWN_DIR)/hold_buffers_bad.def
	python3 scripts/check_hold_buffers.py $(OWN_DIR)/hold_buffers_bad.def --settings flow/settings.tcl; test $$? -eq 1

signoff: all own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# CI runs every target that the includes and the sections above added.
ci: $(CI_TARGETS)
