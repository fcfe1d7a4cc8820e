SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

# Each include adds the targets that CI runs.
CI_TARGETS :=

# LEVEL
# The block is built at three levels: the 800 MHz level ancona_lsq, which
# is the default, the 900 MHz grade ancona_lsq_g900 (section 900 MHz GRADE
# below) and the compact derivative ancona_lsq_compact (section COMPACT
# DERIVATIVE). The constraints and the layout settings read the level's
# values by this name, so every tool that reads them gets it.
LSQ_LEVEL ?= ancona_lsq
export LSQ_LEVEL

# BASE LAYERS
# The layout is built from the release 1.1 RTL, which is rtl/ with the
# patches of release 1.5 and release 1.2 taken back out, in that order. The
# metal-only ECOs of those patches then go onto the base's spare cells.
BASE_DIR := build/base
BASE_PATCHES := eco/reset_release.patch eco/train_disable.patch
BASE_NETLIST := $(BASE_DIR)/synth/ancona_lsq.v

# The release 1.2 layout is the base after the metal-only ECO, and the
# release layout is the release 1.2 layout with the reset release patch
# (section RELEASE LAYOUT). The views, the hand-off set and the own checks
# are taken from the release layout.
RELEASE12_FINAL := build/eco/final
RELEASE_DIR := build/release
RELEASE_FINAL := $(RELEASE_DIR)/final
OWN_LAYOUT ?= $(RELEASE_FINAL)

-include tools/synth.mk
-include tools/layout.mk
-include tools/eco.mk
-include model/model.mk
-include tb/bench.mk
-include tests/train_disable/bench.mk
-include tests/reset_release/bench.mk
-include tools/sim.mk
-include tools/scan.mk

.PHONY: all ci FORCE
all: final metal-eco release-layout $(SYNTH_NETLIST) handoff


FORCE:

# BASE RTL AND NETLIST
# The patch is reversed on a fresh copy, and only files whose content
# changed are replaced, so that synthesis reruns only on a real change.
BASE_SOURCES := $(sort $(wildcard rtl/*.sv))
BASE_RTL_FILES := $(patsubst rtl/%,$(BASE_DIR)/rtl/%,$(filter %_pkg.sv,$(BASE_SOURCES)) \
    $(filter-out %_pkg.sv,$(BASE_SOURCES)))

.PHONY: base-rtl base-synth
base-rtl: $(BASE_DIR)/rtl.sum
base-synth: $(BASE_NETLIST)

$(BASE_DIR)/rtl.sum: $(BASE_SOURCES) $(BASE_PATCHES)
	rm -rf $(BASE_DIR)/rtl.new
	mkdir -p $(BASE_DIR)/rtl.new/rtl $(BASE_DIR)/rtl
	cp $(BASE_SOURCES) $(BASE_DIR)/rtl.new/rtl/
	for patch in $(BASE_PATCHES); do \
	  patch -R -p1 -s --no-backup-if-mismatch -d $(BASE_DIR)/rtl.new < $$patch || exit 1; \
	done
	for file in $(BASE_DIR)/rtl.new/rtl/*.sv; do \
	  cmp -s $$file $(BASE_DIR)/rtl/$${file##*/} || cp $$file $(BASE_DIR)/rtl/; \
	done
	for file in $(BASE_DIR)/rtl/*.sv; do \
	  test -e $(BASE_DIR)/rtl.new/rtl/$${file##*/} || rm $$file; \
	done
	rm -rf $(BASE_DIR)/rtl.new
	cd $(BASE_DIR) && sha256sum rtl/*.sv > rtl.sum

$(BASE_RTL_FILES): $(BASE_DIR)/rtl.sum ;

# RELEASE 1.2 RTL
# rtl/ with the reset release patch taken back out. The grade and the
# derivative were laid out from it in release 1.4, and those layouts are the
# start of their reset release patch. Each level synthesizes it in a folder
# of its own (START_SYNTH_DIR), at its own clocks.
RTL12_DIR := build/rtl12
RTL12_PATCH := eco/reset_release.patch
RTL12_RTL_FILES := $(patsubst rtl/%,$(RTL12_DIR)/rtl/%,$(filter %_pkg.sv,$(BASE_SOURCES)) \
    $(filter-out %_pkg.sv,$(BASE_SOURCES)))

$(RTL12_DIR)/rtl.sum: $(BASE_SOURCES) $(RTL12_PATCH)
	rm -rf $(RTL12_DIR)/rtl.new
	mkdir -p $(RTL12_DIR)/rtl.new/rtl $(RTL12_DIR)/rtl
	cp $(BASE_SOURCES) $(RTL12_DIR)/rtl.new/rtl/
	patch -R -p1 -s --no-backup-if-mismatch -d $(RTL12_DIR)/rtl.new < $(RTL12_PATCH)
	for file in $(RTL12_DIR)/rtl.new/rtl/*.sv; do \
	  cmp -s $$file $(RTL12_DIR)/rtl/$${file##*/} || cp $$file $(RTL12_DIR)/rtl/; \
	done
	rm -rf $(RTL12_DIR)/rtl.new
	cd $(RTL12_DIR) && sha256sum rtl/*.sv > rtl.sum

$(RTL12_RTL_FILES): $(RTL12_DIR)/rtl.sum ;

START_SYNTH_DIR ?=
ifneq ($(START_SYNTH_DIR),)
ifneq ($(SYNTH_DIR),$(START_SYNTH_DIR))
$(START_SYNTH_DIR)/ancona_lsq.v: $(RTL12_DIR)/rtl.sum FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(START_SYNTH_DIR) RTL_FILES="$(RTL12_RTL_FILES)"
endif
endif

# The base is synthesized by a make of its own, which follows the
# synthesis inputs by itself. That make has the base folder as SYNTH_DIR
# and takes the synthesis rule.
ifneq ($(SYNTH_DIR),$(BASE_DIR)/synth)
$(BASE_NETLIST): $(BASE_DIR)/rtl.sum FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(BASE_DIR)/synth RTL_FILES="$(BASE_RTL_FILES)"
endif

# The sign-off design of the base lists the base RTL in place of rtl/.
# The base cases are written by the model with the two CONTROL bits of
# release 1.1. Only the axi case reads CONTROL back, so only it differs.
BASE_CASES := $(BASE_DIR)/cases
BASE_CASE_NAMES := axi

$(BASE_CASES)/axi.hex: model/gen_cases.py model/lsq_ref.py
	python3 model/gen_cases.py --control-bits 2 --out $(@D) $(BASE_CASE_NAMES)

# The base bench takes the release 1.1 scoreboard, which is the bench's
# with the release 1.2 scoreboard patch taken back out, since that one
# reads CONTROL back with bit 2.
BASE_SCOREBOARD_PATCH := eco/scoreboard.patch
BASE_SCOREBOARD := $(BASE_DIR)/bench/tb/lsq_scoreboard_pkg.sv
BASE_BENCH_SOURCES := $(patsubst tb/lsq_scoreboard_pkg.sv,$(BASE_SCOREBOARD),$(BENCH_SOURCES))

$(BASE_SCOREBOARD): tb/lsq_scoreboard_pkg.sv $(BASE_SCOREBOARD_PATCH)
	rm -rf $(BASE_DIR)/bench.new
	mkdir -p $(BASE_DIR)/bench.new/tb $(@D)
	cp $< $(BASE_DIR)/bench.new/tb/
	patch -R -p1 -s --no-backup-if-mismatch -d $(BASE_DIR)/bench.new < $(BASE_SCOREBOARD_PATCH)
	cmp -s $(BASE_DIR)/bench.new/$< $@ || cp $(BASE_DIR)/bench.new/$< $@
	rm -rf $(BASE_DIR)/bench.new

# The sign-off design of the base reads the base RTL, the base scoreboard
# and the twelve runs of release 1.1, without the case of CONTROL bit 2.
$(BASE_DIR)/design.json: design.json $(BASE_DIR)/rtl.sum $(BASE_CASES)/axi.hex $(BASE_SCOREBOARD) scripts/base_design.py
	python3 scripts/base_design.py $< --rtl $(BASE_DIR)/rtl --cases $(BASE_CASES) --case-names $(BASE_CASE_NAMES) \
	    --scoreboard $(BASE_SCOREBOARD) --runs $(BENCH_RUNS) > $@.new
	mv $@.new $@

# RELEASE LAYOUT
# The reset release patch adds ten gates on the ready and valid paths of
# the ports. Each is placed beside the cell that it serves on the release
# 1.2 layout, with every other cell locked, and only the nets that it
# touches are routed again, so the clock tree, the pins, the macros and
# every other cell stay where release 1.2 has them. On the spare cells the
# same change cost the load pipes' ready paths up to 132 ps at SS, and a
# layout afresh from the RTL kept 8 ps of setup at SS (run 27).
RESET_PATCH := eco/reset_release.tcl
RELEASE_START := $(RELEASE12_FINAL)/ancona_lsq
RELEASE_SUMS := $(RELEASE_DIR)/sums
RELEASE_ENV = PLATFORM_DIR=$(RELEASE_PLATFORM) FLOW_BUILD=$(RELEASE_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
    FLOW_CLOCKED=1

define run_release
	@mkdir -p $(RELEASE_DIR)/logs
	$(RELEASE_ENV) $(1) $(LAYOUT_RUN) $(2) 2>&1 | tee $(RELEASE_DIR)/logs/$(3).log
endef

$(RELEASE_SUMS)/1_patch.sum: $(RELEASE_START).odb $(RESET_PATCH) flow/patch.tcl $(FLOW_COMMON) FORCE
	$(stage_sum)

$(RELEASE_SUMS)/7_eco.sum: $(RELEASE_DIR)/1_patch.odb $(RELEASE_DIR)/1_patch.spef flow/eco.tcl flow/reports.tcl \
    $(FLOW_COMMON) FORCE
	$(stage_sum)

$(RELEASE_SUMS)/final.sum: $(RELEASE_DIR)/7_eco.odb flow/finish.tcl flow/reports.tcl $(FLOW_COMMON) FORCE
	$(stage_sum)

$(RELEASE_SUMS)/gds.sum: $(RELEASE_FINAL)/ancona_lsq.def scripts/stream_gds.py $(RELEASE_RECORD) FORCE
	$(stage_sum)

$(RELEASE_SUMS)/picture.sum: $(RELEASE_FINAL)/ancona_lsq.def scripts/picture.tcl $(RELEASE_RECORD) FORCE
	$(stage_sum)

$(RELEASE_DIR)/1_patch.odb $(RELEASE_DIR)/1_patch.def $(RELEASE_DIR)/1_patch.spef &: $(RELEASE_SUMS)/1_patch.sum
	$(call run_release,FLOW_INPUT=$(RELEASE_START).odb PATCH_SCRIPT=$(RESET_PATCH),flow/patch.tcl,1_patch)

# The layout's own ECO stage repairs on the patched layout's parasitics,
# and changes nothing where the level's setup goal and hold margin hold.
$(RELEASE_DIR)/7_eco.odb: $(RELEASE_SUMS)/7_eco.sum
	$(call run_release,FLOW_INPUT=$(RELEASE_DIR)/1_patch.odb FLOW_SPEF=$(RELEASE_DIR)/1_patch.spef,flow/eco.tcl,7_eco)

# The release 1.2 layout was read back from DEF, so an abstract written
# from it would gain the supply pins. The patch changes no pin, outline or
# layer use, so the 800 MHz level keeps release 1.2's abstract, which the
# metal-only ECO wrote from its edited database (RELEASE_LEF). The grade
# and the derivative start from the flow's own databases and write theirs.
RELEASE_LEF ?= $(RELEASE12_FINAL)/ancona_lsq.lef

ifeq ($(RELEASE_LEF),)
$(addprefix $(RELEASE_FINAL)/ancona_lsq,.odb .def .v .spef .lef) &: $(RELEASE_SUMS)/final.sum
	$(call run_release,FLOW_INPUT=$(RELEASE_DIR)/7_eco.odb,flow/finish.tcl,final)
else
$(addprefix $(RELEASE_FINAL)/ancona_lsq,.odb .def .v .spef) &: $(RELEASE_SUMS)/final.sum
	$(call run_release,FLOW_INPUT=$(RELEASE_DIR)/7_eco.odb FLOW_NO_ABSTRACT=1,flow/finish.tcl,final)

$(RELEASE_FINAL)/ancona_lsq.lef: $(RELEASE_LEF) | $(RELEASE_FINAL)/ancona_lsq.odb
	cp $< $@
endif

$(RELEASE_FINAL)/ancona_lsq.gds: $(RELEASE_SUMS)/gds.sum
	$(GDS_RUN) -rd def_file=$(RELEASE_FINAL)/ancona_lsq.def -rd gds_file=$@ -rd platform=$(RELEASE_PLATFORM) \
	    -rd 'allow_empty=fake.*' > $(RELEASE_DIR)/logs/$(notdir $@).log 2>&1 \
	    || { tail -5 $(RELEASE_DIR)/logs/$(notdir $@).log; exit 1; }

$(RELEASE_FINAL)/ancona_lsq.png: $(RELEASE_SUMS)/picture.sum
	PLATFORM_DIR=$(RELEASE_PLATFORM) PICTURE_DEF=$(RELEASE_FINAL)/ancona_lsq.def PICTURE_PNG=$@ $(PICTURE_RUN) \
	    scripts/picture.tcl > $(RELEASE_DIR)/logs/$(notdir $@).log 2>&1

.PHONY: release-layout
release-layout: $(addprefix $(RELEASE_FINAL)/ancona_lsq,.odb .def .v .spef .lef .gds .png)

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

HANDOFF_UPDATE_DIR ?= views

handoff-update: $(HANDOFF_COMMITTED:%=$(HANDOFF)/%)
	cp $^ $(HANDOFF_UPDATE_DIR)/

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

# CI also scores the base RTL on the base bench, which the base layers'
# sign-off takes.
.PHONY: signoff-ci-base
CI_TARGETS += signoff-ci-base

signoff-ci-base: $(BASE_DIR)/design.json $(BASE_NETLIST)
	$(SIGNOFF) run signoff/ancona_lsq_base.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/ci_base

# The base layers carry the release 1.1 RTL, so their own checks leave out
# those of CONTROL bit 2 and of the reset release.
BASE_OWN_CHECKS := check-withdrawn check-withdrawn-layout scan-shift scan-shift-bad check-vt check-vt-bad \
    check-clocks check-clocks-bad xcheck xcheck-bad gate-check gate-check-bad \
    memory-gate-check memory-gate-check-bad check-hold-buffers check-hold-buffers-bad \
    check-spares check-spares-bad bench-outcome-bad
own-checks: $(BASE_OWN_CHECKS) memory-gate-check-train-bad train-disable train-disable-bad bench-case \
    bench-case-bad bench-control-bad reset-release reset-release-bad check-spares-release check-spares-release-bad \
    check-release12 check-release12-bad check-release12-pins check-release12-pins-bad

# CONTROL BIT 2 CASE
# The main bench plays a case from the reference model that sets and
# clears train_disable around flushes. The sign-off lists it among the
# bench runs. Its bad input is the base RTL, where the bit does nothing, so
# the case's own checks and the scoreboard must both fail there. The
# scoreboard's errors say "expected" where the player's say "the case
# expects".
BENCH_CASE := train_disable
BENCH_CASE_ARGS := +test=predictor +case=tests/cases/$(BENCH_CASE).hex
BASE_BENCH_DIR := $(BASE_DIR)/tb

.PHONY: bench-case bench-case-bad
CI_TARGETS += bench-case bench-case-bad

bench-case: $(BENCH_DIR)/obj/bench
	mkdir -p $(BENCH_DIR)/logs
	$(BENCH_DIR)/obj/bench $(BENCH_CASE_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$(BENCH_CASE).log 2>&1; \
	  status=$$?; python3 scripts/bench_outcome.py $(BENCH_DIR)/logs/$(BENCH_CASE).log --run $(BENCH_CASE) \
	    --status $$status --known $(BENCH_KNOWN_MISSES)

$(BASE_BENCH_DIR)/obj/bench: $(BASE_DIR)/rtl.sum $(BENCH_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) --top ancona_lsq_tb \
	  -Mdir $(@D) -o bench $(patsubst rtl/%,$(BASE_DIR)/rtl/%,$(BENCH_RTL)) $(BENCH_SOURCES) -v $(BENCH_CELLS) \
	  > $(BASE_BENCH_DIR)/build.log 2>&1 || { tail -30 $(BASE_BENCH_DIR)/build.log; exit 1; }

bench-case-bad: $(BASE_BENCH_DIR)/obj/bench
	mkdir -p $(BASE_BENCH_DIR)/logs
	$(BASE_BENCH_DIR)/obj/bench $(BENCH_CASE_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BASE_BENCH_DIR)/logs/$(BENCH_CASE).log 2>&1; \
	  status=$$?; python3 scripts/bench_outcome.py $(BASE_BENCH_DIR)/logs/$(BENCH_CASE).log --run $(BENCH_CASE) \
	    --status $$status --known $(BENCH_KNOWN_MISSES); test $$? -eq 1
	grep -m 3 'the case expects\|transferred [0-9]* edges after' $(BASE_BENCH_DIR)/logs/$(BENCH_CASE).log
	grep '^ERROR edge' $(BASE_BENCH_DIR)/logs/$(BENCH_CASE).log | grep ', expected ' | grep -v 'the case expects' \
	  > $(BASE_BENCH_DIR)/logs/$(BENCH_CASE).scoreboard
	grep -q 'AXI read of 004 returned 00000003, expected 7 to 7' $(BASE_BENCH_DIR)/logs/$(BENCH_CASE).scoreboard
	grep -q 'AXI read of 020 returned' $(BASE_BENCH_DIR)/logs/$(BENCH_CASE).scoreboard
	grep -q 'disp_ready is 0, expected 1' $(BASE_BENCH_DIR)/logs/$(BENCH_CASE).scoreboard
	@echo "bench-case-bad: $$(wc -l < $(BASE_BENCH_DIR)/logs/$(BENCH_CASE).scoreboard) scoreboard errors on the base RTL"

# CONTROL BIT 2 MUTANTS
# Three RTL copies get bit 2 wrong: training stops while the bit is 0, a
# flush takes the bit without its clk register (a write one edge later
# counts) and through two registers (a write on the edge before no longer
# counts). Each must fail the bit's case in the scoreboard, and the first
# also the locked runs that train.
CONTROL_BAD_DIR := build/tb/control_bad
CONTROL_BAD := train_on_inverted train_bit_unregistered train_bit_two_registers
CONTROL_BAD_RUNS := violation predictor

$(CONTROL_BAD_DIR)/%/obj/bench: tests/cases/%.sed $(BENCH_RTL) $(BENCH_SOURCES)
	rm -rf $(CONTROL_BAD_DIR)/$*/rtl
	mkdir -p $(CONTROL_BAD_DIR)/$*/rtl
	cp $(filter rtl/%,$(BENCH_RTL)) $(CONTROL_BAD_DIR)/$*/rtl/
	sed -i -f $< $(CONTROL_BAD_DIR)/$*/rtl/lsq_violation_check.sv
	! cmp -s rtl/lsq_violation_check.sv $(CONTROL_BAD_DIR)/$*/rtl/lsq_violation_check.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) --top ancona_lsq_tb \
	  -Mdir $(@D) -o bench $(patsubst rtl/%,$(CONTROL_BAD_DIR)/$*/rtl/%,$(BENCH_RTL)) $(BENCH_SOURCES) \
	  -v $(BENCH_CELLS) > $(CONTROL_BAD_DIR)/$*/build.log 2>&1 || { tail -30 $(CONTROL_BAD_DIR)/$*/build.log; exit 1; }

.PHONY: bench-control-bad
CI_TARGETS += bench-control-bad

bench-control-bad: $(CONTROL_BAD:%=$(CONTROL_BAD_DIR)/%/obj/bench)
	@failed=0; \
	for mutant in $(CONTROL_BAD); do \
	  runs="$(BENCH_CASE)"; [ $$mutant = train_on_inverted ] && runs="$$runs $(CONTROL_BAD_RUNS)"; \
	  for run in $$runs; do \
	    args="+test=$$run"; [ $$run = $(BENCH_CASE) ] && args="$(BENCH_CASE_ARGS)"; \
	    log=$(CONTROL_BAD_DIR)/$$mutant/$$run.log; \
	    $(CONTROL_BAD_DIR)/$$mutant/obj/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    count=$$(grep '^ERROR edge' $$log | grep ', expected ' | grep -vc 'the case expects'); \
	    if grep -q '^BENCH FAIL' $$log && [ $$count -gt 0 ]; then verdict=refused; else verdict=PASSED; failed=1; fi; \
	    printf '%-26s %-14s %-8s %s scoreboard errors, first: %s\n' $$mutant $$run $$verdict $$count \
	      "$$(grep '^ERROR edge' $$log | grep ', expected ' | grep -v 'the case expects' | head -1)"; \
	  done; \
	done; exit $$failed

# KNOWN BENCH MISSES
# The bad input is a log of a run with one error that the list does not
# hold, which the judge of the checker runs must refuse.
.PHONY: bench-outcome-bad
CI_TARGETS += bench-outcome-bad

bench-outcome-bad:
	mkdir -p build/own
	printf '%s\n' 'ERROR edge 90: flush of LQ index 3 expected at edge 88' 'BENCH FAIL: 1 errors' 'CLOCK GATE CHECK PASS' \
	  > build/own/bench_outcome_bad.log
	python3 scripts/bench_outcome.py build/own/bench_outcome_bad.log --run axi --status 1 \
	  --checker 'CLOCK GATE CHECK PASS' --known tests/known/bench_misses.txt; test $$? -eq 1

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

# SPARE CELLS
# The islands of spare cells in the layout, with their reach over the rows.
# After a metal-only ECO, SPARES_USED names the spares that it took, which
# then count as used and not as tied. Every spare must also be fixed and
# dont_touch in the layout's database, which DEF cannot show, so the layout
# tool lists the spares of the database for the check. The bad inputs are
# the same layout with the centre island renamed away and one XOR2 taken
# from another, and a copy of the base database with one spare unfixed.
SPARES_USED ?= $(ECO_BUILD)/reports/1_edit/spares_used.txt
SPARES_BAD := $(OWN_DIR)/spares_bad.def
SPARE_STATUS := $(OWN_DIR)/spare_status.txt
SPARE_UNFIXED := spare_1_4_nor0
SPARES_BAD_ODB := $(OWN_DIR)/spares_bad.odb
SPARE_STATUS_BAD := $(OWN_DIR)/spare_status_bad.txt

define list_spares
	mkdir -p $(@D)
	SPARE_ODB=$< SPARE_STATUS=$@.new $(LAYOUT_RUN) scripts/spare_status.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	mv $@.new $@
endef

$(SPARE_STATUS): $(OWN_LAYOUT)/ancona_lsq.odb scripts/spare_status.tcl
	$(list_spares)

$(SPARE_STATUS_BAD): $(SPARES_BAD_ODB) scripts/spare_status.tcl
	$(list_spares)

$(SPARES_BAD_ODB): $(OWN_LAYOUT)/ancona_lsq.odb scripts/spare_unfix.tcl
	mkdir -p $(@D)
	SPARE_ODB=$< SPARE_NAME=$(SPARE_UNFIXED) SPARE_BAD_ODB=$@ $(LAYOUT_RUN) scripts/spare_unfix.tcl \
	  > $(OWN_DIR)/spares_bad_odb.log 2>&1 || { tail -5 $(OWN_DIR)/spares_bad_odb.log; exit 1; }

.PHONY: check-spares check-spares-bad
check-spares: $(OWN_DEF) $(SPARE_STATUS)
	python3 scripts/check_spares.py $< --lef $(OWN_LEFS) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	    --status $(SPARE_STATUS)

check-spares-bad: $(OWN_DEF) $(SPARE_STATUS_BAD)
	mkdir -p $(OWN_DIR)
	sed -e 's/\bspare_2_3_/moved_2_3_/g' -e 's/\bspare_1_1_xor0\b/moved_1_1_xor0/g' $< > $(SPARES_BAD)
	python3 scripts/check_spares.py $(SPARES_BAD) --lef $(OWN_LEFS) > $(OWN_DIR)/spares_bad.log; \
	  status=$$?; grep '^FAIL\|^check_spares' $(OWN_DIR)/spares_bad.log; test $$status -eq 1
	grep -q '^FAIL reach' $(OWN_DIR)/spares_bad.log && grep -q '^FAIL spare_1_1: no XOR2' $(OWN_DIR)/spares_bad.log
	python3 scripts/check_spares.py $< --lef $(OWN_LEFS) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	    --status $(SPARE_STATUS_BAD) > $(OWN_DIR)/spares_unfixed.log; \
	  status=$$?; grep '^FAIL\|^base database\|^check_spares' $(OWN_DIR)/spares_unfixed.log; test $$status -eq 1
	grep -q '^FAIL $(SPARE_UNFIXED): PLACED in the base database, not fixed' $(OWN_DIR)/spares_unfixed.log

# SPARES OF THE RELEASE 1.2 DATABASE
# The release 1.2 database is held to the base database and to the patch. Every
# spare stays fixed, dont_touch and in place, each pin of a used spare is on
# the net that the patch gives it, and every other pin is where the base has
# it. The patch's pins come from the ECO script, and the spares that it took
# from the edit's patch table. The bad input is a copy of the release 1.2
# database with an unused gate's output on a net of the patch and a used
# gate's pin put back on its tie.
PATCH_REPORTS := $(ECO_BUILD)/reports/1_edit
PATCH_PINS := $(OWN_DIR)/patch_pins.txt
SPARE_STATUS_RELEASE := $(OWN_DIR)/spare_status_release.txt
SPARES_REWIRED := spare_3_4_nand0 Y _046011_ spare_3_4_oai0 A1 spare_3_4_tie
SPARES_RELEASE_BAD_ODB := $(OWN_DIR)/spares_release_bad.odb
SPARE_STATUS_RELEASE_BAD := $(OWN_DIR)/spare_status_release_bad.txt
SPARE_STATUS_BASE := $(OWN_DIR)/spare_status_base.txt
SPARE_RELEASE_INPUTS := $(SPARE_STATUS_BASE) $(PATCH_PINS) $(PATCH_REPORTS)/patch.rpt $(PATCH_REPORTS)/spares_used.txt
SPARE_RELEASE_ARGS = --status $(SPARE_STATUS_BASE) --used $(PATCH_REPORTS)/spares_used.txt --patch-pins $(PATCH_PINS) \
    --patch-table $(PATCH_REPORTS)/patch.rpt

$(PATCH_REPORTS)/patch.rpt $(PATCH_REPORTS)/spares_used.txt: $(ECO_BUILD)/1_edit.odb ;

$(PATCH_PINS): $(ECO_SCRIPT) scripts/patch_pins.tcl
	mkdir -p $(@D)
	ECO_SCRIPT=$< PATCH_PINS=$@.new $(LAYOUT_RUN) scripts/patch_pins.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	mv $@.new $@

$(SPARE_STATUS_BASE): $(FINAL)/ancona_lsq.odb scripts/spare_status.tcl
	$(list_spares)

$(SPARE_STATUS_RELEASE): $(RELEASE12_FINAL)/ancona_lsq.odb scripts/spare_status.tcl
	$(list_spares)

$(SPARE_STATUS_RELEASE_BAD): $(SPARES_RELEASE_BAD_ODB) scripts/spare_status.tcl
	$(list_spares)

$(SPARES_RELEASE_BAD_ODB): $(RELEASE12_FINAL)/ancona_lsq.odb scripts/spare_rewire.tcl
	mkdir -p $(@D)
	SPARE_ODB=$< SPARE_REWIRE="$(SPARES_REWIRED)" SPARE_BAD_ODB=$@ $(LAYOUT_RUN) scripts/spare_rewire.tcl \
	  > $(OWN_DIR)/spares_release_bad_odb.log 2>&1 || { tail -5 $(OWN_DIR)/spares_release_bad_odb.log; exit 1; }

.PHONY: check-spares-release check-spares-release-bad

check-spares-release: $(SPARE_STATUS_RELEASE) $(SPARE_RELEASE_INPUTS)
	python3 scripts/check_spares.py --release-status $< $(SPARE_RELEASE_ARGS)

check-spares-release-bad: $(SPARE_STATUS_RELEASE_BAD) $(SPARE_RELEASE_INPUTS)
	python3 scripts/check_spares.py --release-status $< $(SPARE_RELEASE_ARGS) > $(OWN_DIR)/spares_release_bad.log; \
	  status=$$?; grep '^FAIL\|^release database\|^used\|^unused\|^check_spares' $(OWN_DIR)/spares_release_bad.log; \
	  test $$status -eq 1
	grep -q '^FAIL spare_3_4_nand0: Y on _046011_ in the release database, on no net in the base' \
	    $(OWN_DIR)/spares_release_bad.log
	grep -q '^FAIL spare_3_4_oai0: A1 on spare_3_4_tie, the patch puts it on spare_3_4_flop0_scan' \
	    $(OWN_DIR)/spares_release_bad.log

# RELEASE 1.2 LAYOUT
# The release 1.2 layout, which the release 1.5 ECO starts from, must come
# out as run 19 built it. The DEF and netlist
# are held to run 19's checksums, and the GDS to run 19's apart from the
# timestamps that the streamer writes into it. The bad input is the base
# layers' layout, which lacks the ECO's wires and pins.
RELEASE12_DEF_SHA := b1f8df473bb3c87015ebf03d2f523d9def7445e3e539b957a1e805742dea8067
RELEASE12_NETLIST_SHA := 046744a986f218d6798b475d8bab50437b22daf738e2da916f11efb5fa813ac7
RELEASE12_GDS_SHA := c04e326574ce76883156ab0125aaaf9f6944f6e73b939a94b38a429789c9e76b

.PHONY: check-release12 check-release12-bad
check-release12: $(addprefix $(RELEASE12_FINAL)/ancona_lsq,.def .v .gds)
	printf '%s  %s\n' $(RELEASE12_DEF_SHA) $(RELEASE12_FINAL)/ancona_lsq.def \
	  $(RELEASE12_NETLIST_SHA) $(RELEASE12_FINAL)/ancona_lsq.v | sha256sum -c
	python3 scripts/compare_gds.py --expect $(RELEASE12_GDS_SHA) $(RELEASE12_FINAL)/ancona_lsq.gds

check-release12-bad: $(addprefix $(FINAL)/ancona_lsq,.def .v .gds)
	printf '%s  %s\n' $(RELEASE12_DEF_SHA) $(FINAL)/ancona_lsq.def | sha256sum -c; test $$? -eq 1
	printf '%s  %s\n' $(RELEASE12_NETLIST_SHA) $(FINAL)/ancona_lsq.v | sha256sum -c; test $$? -eq 1
	python3 scripts/compare_gds.py --expect $(RELEASE12_GDS_SHA) $(FINAL)/ancona_lsq.gds; test $$? -eq 1

signoff: all own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# BASE SIGN-OFF
# The base layers alone, with the own checks on the base layout and the
# simulator's checks on the base RTL. The base is not handed off, so its
# configuration has no rebuilt views.
BASE_SIGNOFF_CONFIG := signoff/ancona_lsq_base.toml
BASE_BENCH_RTL = $(patsubst rtl/%,$(BASE_DIR)/rtl/%,$(BENCH_RTL))

.PHONY: signoff-base
signoff-base: final $(BASE_DIR)/design.json
	$(MAKE) --no-print-directory $(BASE_OWN_CHECKS) XCHECK_RTL="$(BASE_BENCH_RTL)" GATE_RTL="$(BASE_BENCH_RTL)" \
	    MEMORY_GATE_RTL="$(BASE_BENCH_RTL)" MEMORY_GATE_BIND=tests/checks/lsq_memory_gate_bind_base.sv \
	    TRAIN_BENCH_RUNS= OWN_LAYOUT=$(FINAL) SPARES_USED= BENCH_CASE_DIR=$(BASE_CASES) \
	    BENCH_SOURCES="$(BASE_BENCH_SOURCES)"
	$(SIGNOFF) run $(BASE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/base $(SIGNOFF_FLAGS)

# 900 MHz GRADE
# The release 1.2 RTL laid out afresh from RTL in build/g900 and closed at a
# 1.111 ns core clock. Every rule above serves it through a make of its own
# whose level, synthesis, layout, view and check folders are the grade's.
# The grade has no metal-only ECO, so its final layout is the one that it
# hands off. Its committed views stand in views/g900, apart from the 800 MHz
# level's, so that neither level's view comparison matches the other's.
G900 := build/g900
G900_LEVEL := ancona_lsq_g900
G900_CLOCKS := --clock clk=1.111 --clock cfg_clk=2.222
G900_VARS := LSQ_LEVEL=$(G900_LEVEL) SYNTH_DIR=$(G900)/synth FLOW_BUILD=$(G900) START_SYNTH_DIR=$(G900)/start_synth \
    LAYOUT_NETLIST=$(G900)/start_synth/ancona_lsq.v RELEASE_DIR=$(G900)/release RELEASE_START=$(G900)/final/ancona_lsq \
    RELEASE_LEF= \
    VIEW_FINAL=$(G900)/release/final OWN_LAYOUT=$(G900)/release/final OWN_DIR=$(G900)/own \
    VIEWS=$(G900)/views HANDOFF=$(G900)/handoff SPARES_USED=
G900_MAKE = $(MAKE) --no-print-directory $(G900_VARS)
G900_SIGNOFF_CONFIG := signoff/ancona_lsq_g900.toml
G900_VIEWS := views/g900

# The grade's own checks are those that read its layout. The checks of the
# RTL alone read the same files at both levels and run under make signoff.
G900_OWN_CHECKS := check-withdrawn-layout scan-shift scan-shift-bad check-vt check-vt-bad check-clocks \
    check-clocks-bad check-hold-buffers check-hold-buffers-bad check-spares check-spares-bad check-floorplan \
    check-lef-boundary check-lef-boundary-bad

.PHONY: g900 g900-synth g900-place g900-route g900-handoff g900-handoff-update g900-own-checks signoff-g900
g900: $(G900)/design.json
	$(G900_MAKE) synth final release-layout handoff

g900-synth:
	$(G900_MAKE) synth

g900-place:
	$(G900_MAKE) place

g900-route:
	$(G900_MAKE) route

g900-handoff:
	$(G900_MAKE) handoff

g900-handoff-update:
	mkdir -p $(G900_VIEWS)
	$(G900_MAKE) handoff-update HANDOFF_UPDATE_DIR=$(G900_VIEWS)

g900-own-checks:
	$(G900_MAKE) $(G900_OWN_CHECKS)

$(G900)/design.json: design.json scripts/level_design.py
	mkdir -p $(@D)
	python3 scripts/level_design.py $< $(G900_CLOCKS) > $@.new
	mv $@.new $@

signoff-g900: g900 g900-own-checks
	$(SIGNOFF) run $(G900_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/g900 $(SIGNOFF_FLAGS)

# CI places the grade from its own synthesis and has the sign-off command
# judge its constraints and taps, as it does for the base.
CI_TARGETS += g900-early

.PHONY: g900-early
g900-early: $(G900)/design.json
	$(G900_MAKE) gplace
	$(SIGNOFF) run $(G900_SIGNOFF_CONFIG) --early $(G900)/3_gplace.def -j 4 --out build/signoff/g900_early

# THE RELEASE LAYOUT AT THE GRADE'S CLOCK
# The release 1.2 layout timed at 1.111 ns with the grade's budgets, on the
# flow's extraction, without a new layout: its setup paths at SS within
# SETUP_LIMIT ps, classed by the units that they join, with the stages of
# each class's worst path. This table opened the grade's run record.
SETUP_LIMIT ?= 30
G900_RELEASE_PATHS := $(RELEASE12_FINAL)/setup_classes_$(G900_LEVEL).rpt

# The same table of the grade's own final layout.
G900_PATHS := $(G900)/final/setup_classes_$(G900_LEVEL).rpt

.PHONY: g900-release-paths g900-paths
g900-release-paths: $(G900_RELEASE_PATHS)
g900-paths: $(G900_PATHS)

$(G900_PATHS): $(G900)/final/ancona_lsq.odb $(G900)/final/ancona_lsq.spef scripts/setup_classes.tcl \
    constraints/ancona_lsq_func.sdc
	$(call run_stage,LSQ_LEVEL=$(G900_LEVEL) FLOW_BUILD=$(G900) FLOW_CLOCKED=1 FLOW_CORNER=ss FLOW_INPUT=$< \
	    FLOW_SPEF=$(G900)/final/ancona_lsq.spef SETUP_LIMIT=$(SETUP_LIMIT) SETUP_REPORT=$@,scripts/setup_classes.tcl)

$(G900_RELEASE_PATHS): $(RELEASE12_FINAL)/ancona_lsq.odb $(RELEASE12_FINAL)/ancona_lsq.spef scripts/setup_classes.tcl \
    constraints/ancona_lsq_func.sdc
	$(call run_stage,LSQ_LEVEL=$(G900_LEVEL) FLOW_CLOCKED=1 FLOW_CORNER=ss FLOW_INPUT=$< \
	    FLOW_SPEF=$(RELEASE12_FINAL)/ancona_lsq.spef SETUP_LIMIT=$(SETUP_LIMIT) SETUP_REPORT=$@,scripts/setup_classes.tcl)

# THE GRADE'S BOUNDARY
# The parent swaps one grade for the other in the same place, so the
# grade's LEF must be the release's at the boundary: outline, pins with
# their directions, layers, shapes and positions, and the obstructions on
# M8 and M9, where the parent routes. The bad input is the grade's LEF with
# one pin moved east by one M5 track (48 nm).
LEF_BOUNDARY_REFERENCE := views/ancona_lsq.lef
LEF_BOUNDARY_PIN := axi_araddr[0]
LEF_BOUNDARY_BAD := $(OWN_DIR)/lef_boundary_bad.lef

.PHONY: check-lef-boundary check-lef-boundary-bad
check-lef-boundary: $(HANDOFF)/ancona_lsq.lef
	python3 scripts/check_lef_boundary.py $(LEF_BOUNDARY_REFERENCE) $<

check-lef-boundary-bad: $(HANDOFF)/ancona_lsq.lef
	mkdir -p $(OWN_DIR)
	awk -v pin='$(LEF_BOUNDARY_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); moved++ } \
	  $$1 == "END" && $$2 == pin { inside = 0 } { print } END { if (moved != 1) exit 3 }' $< > $(LEF_BOUNDARY_BAD)
	python3 scripts/check_lef_boundary.py $(LEF_BOUNDARY_REFERENCE) $(LEF_BOUNDARY_BAD) \
	  > $(OWN_DIR)/lef_boundary_bad.log; status=$$?; cat $(OWN_DIR)/lef_boundary_bad.log; test $$status -eq 1
	grep -qxF 'FAIL pin $(LEF_BOUNDARY_PIN): shapes M5 RECT 77.136 0 77.16 0.084, the reference has M5 RECT 77.088 0 77.112 0.084' \
	    $(OWN_DIR)/lef_boundary_bad.log

# COMPACT DERIVATIVE
# The release 1.2 RTL at 800 MHz, laid out afresh from RTL in build/compact
# in 80% of the release's die at the same 1.6:1 (3,096 sites by 381 rows).
# Its clocks, budgets and synthesis are the 800 MHz level's, so its design
# file is the block's. Every rule above serves it through a make of its
# own whose level, synthesis, layout, view and check folders are the
# derivative's. It has no metal-only ECO, so its final layout is the one
# that it hands off. Its committed views stand in views/compact.
COMPACT := build/compact
COMPACT_LEVEL := ancona_lsq_compact
COMPACT_VARS := LSQ_LEVEL=$(COMPACT_LEVEL) SYNTH_DIR=$(COMPACT)/synth FLOW_BUILD=$(COMPACT) \
    START_SYNTH_DIR=$(COMPACT)/start_synth LAYOUT_NETLIST=$(COMPACT)/start_synth/ancona_lsq.v \
    RELEASE_DIR=$(COMPACT)/release RELEASE_START=$(COMPACT)/final/ancona_lsq RELEASE_LEF= \
    VIEW_FINAL=$(COMPACT)/release/final \
    OWN_LAYOUT=$(COMPACT)/release/final OWN_DIR=$(COMPACT)/own VIEWS=$(COMPACT)/views HANDOFF=$(COMPACT)/handoff \
    SPARES_USED=
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS)
COMPACT_SIGNOFF_CONFIG := signoff/ancona_lsq_compact.toml
COMPACT_VIEWS := views/compact

# The derivative's own checks are those that read its layout, as for the
# grade, with its pins held to the release's layers and widths in place of
# the grade's boundary.
COMPACT_OWN_CHECKS := check-withdrawn-layout scan-shift scan-shift-bad check-vt check-vt-bad check-clocks \
    check-clocks-bad check-hold-buffers check-hold-buffers-bad check-spares check-spares-bad check-floorplan \
    check-floorplan-bad check-pin-layers check-pin-layers-bad

.PHONY: compact compact-synth compact-place compact-route compact-handoff compact-handoff-update \
    compact-own-checks signoff-compact
compact:
	$(COMPACT_MAKE) synth final release-layout handoff

compact-synth:
	$(COMPACT_MAKE) synth

compact-place:
	$(COMPACT_MAKE) place congestion-map

compact-route:
	$(COMPACT_MAKE) route route-congestion-map

compact-handoff:
	$(COMPACT_MAKE) handoff

compact-handoff-update:
	mkdir -p $(COMPACT_VIEWS)
	$(COMPACT_MAKE) handoff-update HANDOFF_UPDATE_DIR=$(COMPACT_VIEWS)

compact-own-checks:
	$(COMPACT_MAKE) $(COMPACT_OWN_CHECKS) check-floorplan-46

signoff-compact: compact compact-own-checks
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/compact $(SIGNOFF_FLAGS)

# The floorplan check's bad input at the derivative's level: its netlist
# floorplanned by its own settings with the utilization set back to the
# other levels' 46% and no frozen core, which gives about the release's
# outline. The check must refuse the settings, the utilization and the core.
FLOORPLAN46 := $(COMPACT)/own/floorplan46

.PHONY: check-floorplan-46
check-floorplan-46: $(COMPACT)/3_gplace.def
	rm -rf $(FLOORPLAN46)
	mkdir -p $(FLOORPLAN46)
	cp -r flow $(FLOORPLAN46)/flow
	sed -i -e '/^  $(COMPACT_LEVEL) {/,/^  }/{s/core_utilization 0.58/core_utilization 0.46/;s/frozen_core {3096 381}/frozen_core {}/}' \
	    $(FLOORPLAN46)/flow/settings.tcl
	test $$(diff flow/settings.tcl $(FLOORPLAN46)/flow/settings.tcl | grep -c '^>') -eq 2
	$(call run_stage,LSQ_LEVEL=$(COMPACT_LEVEL) FLOW_BUILD=$(FLOORPLAN46) FLOW_NETLIST=$(LAYOUT_NETLIST),$(FLOORPLAN46)/flow/floorplan.tcl)
	python3 scripts/check_floorplan.py --settings $(FLOORPLAN46)/flow/settings.tcl --platform $(RELEASE_PLATFORM) \
	    --level $(COMPACT_LEVEL) --floorplan $(FLOORPLAN46)/1_floorplan.def --placed $(COMPACT)/3_gplace.def \
	    > $(FLOORPLAN46)/check.log; status=$$?; cat $(FLOORPLAN46)/check.log; test $$status -eq 1
	grep -qxF 'FAIL settings: core_utilization is not 0.58' $(FLOORPLAN46)/check.log
	grep -qxF 'FAIL utilization: 46.0 % at the floorplan, not 58 %' $(FLOORPLAN46)/check.log
	grep -q '^FAIL utilization: core of [0-9]* sites by [0-9]* rows, not 3096 by 381$$' $(FLOORPLAN46)/check.log

# CI places the derivative from its own synthesis and has the sign-off
# command judge its constraints and taps, as for the grade.
CI_TARGETS += compact-early

.PHONY: compact-early
compact-early:
	$(COMPACT_MAKE) gplace
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT)/3_gplace.def -j 4 --out build/signoff/compact_early

# THE DERIVATIVE'S PINS
# Each pin of the derivative keeps release 1.2's layer and shape size,
# though it stands elsewhere on its edge; the sign-off's frozen table
# holds its edge and order. The bad input is the derivative's LEF with one
# pin's shape moved from its layer to another.
PIN_LAYERS_PIN := ld0_valid
PIN_LAYERS_BAD := $(OWN_DIR)/pin_layers_bad.lef

.PHONY: check-pin-layers check-pin-layers-bad
check-pin-layers: $(HANDOFF)/ancona_lsq.lef
	python3 scripts/check_pin_layers.py $(LEF_BOUNDARY_REFERENCE) $<

check-pin-layers-bad: $(HANDOFF)/ancona_lsq.lef
	mkdir -p $(OWN_DIR)
	awk -v pin='$(PIN_LAYERS_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && $$1 == "LAYER" { $$2 = ($$2 == "M4" ? "M2" : "M4"); moved++ } \
	  $$1 == "END" && $$2 == pin { inside = 0 } { print } END { if (moved != 1) exit 3 }' $< > $(PIN_LAYERS_BAD)
	python3 scripts/check_pin_layers.py $(LEF_BOUNDARY_REFERENCE) $(PIN_LAYERS_BAD) \
	  > $(OWN_DIR)/pin_layers_bad.log; status=$$?; cat $(OWN_DIR)/pin_layers_bad.log; test $$status -eq 1
	grep -qxF 'FAIL pin $(PIN_LAYERS_PIN): M2 0.084 x 0.024, the reference has M4 0.084 x 0.024' \
	    $(OWN_DIR)/pin_layers_bad.log

# THE RELEASE'S PINS FOR THE DERIVATIVE
# The derivative's frozen table starts from release 1.2's pins and macros,
# committed as written by scripts/pins_def.py from the release's final DEF.
# The sign-off reads a start DEF as a netlist and refuses one without
# cells, so the 13 macros stand beside the pins. The committed file must be
# what the script writes from the release layout.
RELEASE12_PINS := views/compact/release12_pins.def
RELEASE12_PINS_MASTERS := fakeram_256x64 fakeregfile_32x46

.PHONY: check-release12-pins release12-pins-update
check-release12-pins: $(RELEASE12_FINAL)/ancona_lsq.def scripts/pins_def.py
	mkdir -p $(OWN_DIR)
	python3 scripts/pins_def.py $< --source-name "the release 1.2 final DEF" --masters $(RELEASE12_PINS_MASTERS) > $(OWN_DIR)/release12_pins.def
	cmp $(OWN_DIR)/release12_pins.def $(RELEASE12_PINS)

# The bad input is the release's final DEF with ld0_valid moved 1.44 um
# along its edge, which the written start must show.
.PHONY: check-release12-pins-bad
check-release12-pins-bad: $(RELEASE12_FINAL)/ancona_lsq.def scripts/pins_def.py
	mkdir -p $(OWN_DIR)
	sed -e '/^    - ld0_valid /,/;$$/s/+ FIXED ( 42 60156 ) N ;/+ FIXED ( 42 61596 ) N ;/' $< > $(OWN_DIR)/release12_pins_bad_source.def
	! cmp -s $< $(OWN_DIR)/release12_pins_bad_source.def
	python3 scripts/pins_def.py $(OWN_DIR)/release12_pins_bad_source.def --source-name "the release 1.2 final DEF" \
	    --masters $(RELEASE12_PINS_MASTERS) > $(OWN_DIR)/release12_pins_bad.def
	! cmp $(OWN_DIR)/release12_pins_bad.def $(RELEASE12_PINS)

release12-pins-update: $(RELEASE12_FINAL)/ancona_lsq.def scripts/pins_def.py
	python3 scripts/pins_def.py $< --source-name "the release 1.2 final DEF" --masters $(RELEASE12_PINS_MASTERS) > $(RELEASE12_PINS)

# CI runs every target that the includes and the sections above added.
ci: $(CI_TARGETS)
