# METAL-ONLY ECO
# The patch in eco/ is mapped onto the spare cells of the routed base and
# only its nets are routed again, on M5 and below, while every other wire
# is held. The release 1.2 layout is written to build/eco/final. The router
# runs on a fixed thread count, so that a rerun repeats the routes.

ECO_BASE ?= build/base
ECO_BUILD := build/eco
ECO_FINAL := $(RELEASE12_FINAL)
ECO_SCRIPT := eco/train_disable.tcl
ECO_CPUS ?= $(LAYOUT_CPUS)
ECO_THREADS := 4
ECO_RUN = taskset -c $(ECO_CPUS) $(LAYPNR) -threads $(ECO_THREADS) -exit
ECO_ENV = PLATFORM_DIR=$(RELEASE_PLATFORM) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
    FLOW_CLOCKED=1
BASE_LAYOUT = $(ECO_BASE)/final/ancona_lsq
ECO_SUMS := $(ECO_BUILD)/sums

define run_eco
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) $(1) $(ECO_RUN) $(2) 2>&1 | tee $(ECO_BUILD)/logs/$(3).log
endef

# STEP INPUTS
# As in the layout stages, each step depends on the .sum of its inputs
# alone, so that it reruns on a change of their content and not of their
# dates. A step whose outputs come out byte for byte the same leaves the
# steps after it alone.
$(ECO_SUMS)/1_edit.sum: $(BASE_LAYOUT).odb $(ECO_SCRIPT) flow/metal_eco.tcl $(FLOW_COMMON) FORCE
	$(stage_sum)

$(ECO_SUMS)/timing_before.sum: $(BASE_LAYOUT).odb $(BASE_LAYOUT).spef $(ECO_BUILD)/1_edit.nets flow/eco_timing.tcl \
    $(FLOW_COMMON) FORCE
	$(stage_sum)

$(ECO_SUMS)/2_route.sum: $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/1_edit.nets flow/eco_route.tcl flow/settings.tcl \
    $(RELEASE_RECORD) FORCE
	$(stage_sum)

$(ECO_SUMS)/3_splice.sum: $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/2_route.def $(ECO_BUILD)/1_edit.nets \
    scripts/splice_nets.py FORCE
	$(stage_sum)

$(ECO_SUMS)/3_merge.sum: $(ECO_BUILD)/3_merge.def $(ECO_BUILD)/1_edit.dont_touch flow/eco_merge.tcl flow/settings.tcl \
    $(RELEASE_RECORD) FORCE
	$(stage_sum)

$(ECO_SUMS)/final.sum: $(ECO_BUILD)/3_merge.odb flow/finish.tcl flow/reports.tcl $(FLOW_COMMON) FORCE
	$(stage_sum)

$(ECO_SUMS)/abstract.sum: $(ECO_BUILD)/1_edit.odb flow/eco_abstract.tcl FORCE
	$(stage_sum)

$(ECO_SUMS)/gds.sum: $(ECO_FINAL)/ancona_lsq.def scripts/stream_gds.py $(RELEASE_RECORD) FORCE
	$(stage_sum)

$(ECO_SUMS)/picture.sum: $(ECO_FINAL)/ancona_lsq.def scripts/picture.tcl $(RELEASE_RECORD) FORCE
	$(stage_sum)

$(ECO_SUMS)/timing_after.sum: $(ECO_FINAL)/ancona_lsq.odb $(ECO_FINAL)/ancona_lsq.spef $(ECO_BUILD)/1_edit.nets \
    $(ECO_BUILD)/reports/timing_before.tsv flow/eco_timing.tcl $(FLOW_COMMON) FORCE
	$(stage_sum)

# EDIT
# A step with several outputs is a grouped target, so that any one of them
# missing or older than the inputs' sum reruns the whole step.
$(ECO_BUILD)/1_edit.odb $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/1_edit.nets $(ECO_BUILD)/1_edit.dont_touch &: \
    $(ECO_SUMS)/1_edit.sum
	$(call run_eco,FLOW_INPUT=$(BASE_LAYOUT).odb ECO_SCRIPT=$(ECO_SCRIPT),flow/metal_eco.tcl,1_edit)

# Paths through the touched nets on the base, with its parasitics
TIMING_BEFORE = FLOW_INPUT=$(BASE_LAYOUT).odb FLOW_SPEF=$(BASE_LAYOUT).spef ECO_NETS=$(ECO_BUILD)/1_edit.nets

$(ECO_BUILD)/reports/timing_before.tsv: $(ECO_SUMS)/timing_before.sum
	$(call run_eco,$(TIMING_BEFORE) ECO_TIMING=$@,flow/eco_timing.tcl,timing_before)

# ROUTE AND SPLICE
$(ECO_BUILD)/2_route.def: $(ECO_SUMS)/2_route.sum
	$(call run_eco,,flow/eco_route.tcl,2_route)

$(ECO_BUILD)/3_merge.def: $(ECO_SUMS)/3_splice.sum
	python3 scripts/splice_nets.py $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/2_route.def $(ECO_BUILD)/1_edit.nets $@

$(ECO_BUILD)/3_merge.odb: $(ECO_SUMS)/3_merge.sum
	$(call run_eco,,flow/eco_merge.tcl,3_merge)

# RELEASE LAYOUT
$(ECO_FINAL)/ancona_lsq.odb $(ECO_FINAL)/ancona_lsq.def $(ECO_FINAL)/ancona_lsq.v $(ECO_FINAL)/ancona_lsq.spef &: \
    $(ECO_SUMS)/final.sum
	$(call run_eco,FLOW_INPUT=$(ECO_BUILD)/3_merge.odb FLOW_NO_ABSTRACT=1,flow/finish.tcl,final)

# The abstract is written after the final stage, which makes the folder,
# but reads only the edited database.
$(ECO_FINAL)/ancona_lsq.lef: $(ECO_SUMS)/abstract.sum | $(ECO_FINAL)/ancona_lsq.odb
	$(call run_eco,FLOW_INPUT=$(ECO_BUILD)/1_edit.odb ECO_LEF=$@,flow/eco_abstract.tcl,abstract)

$(ECO_FINAL)/ancona_lsq.gds: $(ECO_SUMS)/gds.sum
	$(GDS_RUN) -rd def_file=$(ECO_FINAL)/ancona_lsq.def -rd gds_file=$@ -rd platform=$(RELEASE_PLATFORM) \
	    -rd 'allow_empty=fake.*' > $(ECO_BUILD)/logs/$(notdir $@).log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/logs/$(notdir $@).log; exit 1; }

$(ECO_FINAL)/ancona_lsq.png: $(ECO_SUMS)/picture.sum
	PLATFORM_DIR=$(RELEASE_PLATFORM) PICTURE_DEF=$(ECO_FINAL)/ancona_lsq.def PICTURE_PNG=$@ $(PICTURE_RUN) \
	    scripts/picture.tcl > $(ECO_BUILD)/logs/$(notdir $@).log 2>&1

TIMING_AFTER = FLOW_INPUT=$(ECO_FINAL)/ancona_lsq.odb FLOW_SPEF=$(ECO_FINAL)/ancona_lsq.spef \
    ECO_NETS=$(ECO_BUILD)/1_edit.nets ECO_TIMING_BEFORE=$(ECO_BUILD)/reports/timing_before.tsv

$(ECO_BUILD)/reports/timing_after.tsv: $(ECO_SUMS)/timing_after.sum
	$(call run_eco,$(TIMING_AFTER) ECO_TIMING=$@,flow/eco_timing.tcl,timing_after)

# BAD INPUTS
# The edit must stop on a patch that touches a net with wire above M5, and
# the splice on routes above the metals that it is given.
ECO_BAD := build/eco_bad

.PHONY: metal-eco-bad
metal-eco-bad: $(ECO_BUILD)/3_merge.def
	mkdir -p $(ECO_BAD)
	! $(ECO_ENV) FLOW_BUILD=$(ECO_BAD) FLOW_INPUT=$(BASE_LAYOUT).odb ECO_SCRIPT=tests/cases/eco_high_tap.tcl \
	    $(ECO_RUN) flow/metal_eco.tcl > $(ECO_BAD)/edit.log 2>&1
	grep 'wire above M5 on _013517_' $(ECO_BAD)/edit.log
	python3 scripts/splice_nets.py $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/2_route.def $(ECO_BUILD)/1_edit.nets \
	    $(ECO_BAD)/3_merge.def --layers M1,M2,M3,VIA12,VIA23; test $$? -eq 1

.PHONY: metal-eco clean-eco
metal-eco: $(ECO_FINAL)/ancona_lsq.gds $(ECO_FINAL)/ancona_lsq.png $(ECO_BUILD)/reports/timing_after.tsv

clean-eco:
	rm -rf $(ECO_BUILD) $(ECO_BAD)
