# METAL-ONLY ECO
# The patch in eco/ is mapped onto the spare cells of the routed base and
# only its nets are routed again, on M5 and below, while every other wire
# is held. The release layout is written to build/eco/final. The router
# runs on a fixed thread count, so that a rerun repeats the routes.

ECO_BASE ?= build/base
ECO_BUILD := build/eco
ECO_FINAL := $(RELEASE_FINAL)
ECO_SCRIPT := eco/train_disable.tcl
ECO_CPUS ?= $(LAYOUT_CPUS)
ECO_THREADS := 4
ECO_RUN = taskset -c $(ECO_CPUS) $(LAYPNR) -threads $(ECO_THREADS) -exit
ECO_ENV = PLATFORM_DIR=$(RELEASE_PLATFORM) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
    FLOW_CLOCKED=1
BASE_LAYOUT = $(ECO_BASE)/final/ancona_lsq

define run_eco
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) $(1) $(ECO_RUN) $(2) 2>&1 | tee $(ECO_BUILD)/logs/$(3).log
endef

# EDIT
$(ECO_BUILD)/1_edit.odb: $(BASE_LAYOUT).odb $(ECO_SCRIPT) flow/metal_eco.tcl $(FLOW_COMMON)
	$(call run_eco,FLOW_INPUT=$(BASE_LAYOUT).odb ECO_SCRIPT=$(ECO_SCRIPT),flow/metal_eco.tcl,1_edit)

$(ECO_BUILD)/1_edit.def $(ECO_BUILD)/1_edit.nets $(ECO_BUILD)/1_edit.dont_touch: $(ECO_BUILD)/1_edit.odb ;

# Paths through the touched nets on the base, with its parasitics
TIMING_BEFORE = FLOW_INPUT=$(BASE_LAYOUT).odb FLOW_SPEF=$(BASE_LAYOUT).spef ECO_NETS=$(ECO_BUILD)/1_edit.nets

$(ECO_BUILD)/reports/timing_before.tsv: $(ECO_BUILD)/1_edit.nets $(BASE_LAYOUT).spef flow/eco_timing.tcl
	$(call run_eco,$(TIMING_BEFORE) ECO_TIMING=$@,flow/eco_timing.tcl,timing_before)

# ROUTE AND SPLICE
$(ECO_BUILD)/2_route.def: $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/1_edit.nets flow/eco_route.tcl flow/settings.tcl
	$(call run_eco,,flow/eco_route.tcl,2_route)

$(ECO_BUILD)/3_merge.def: $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/2_route.def $(ECO_BUILD)/1_edit.nets scripts/splice_nets.py
	python3 scripts/splice_nets.py $(ECO_BUILD)/1_edit.def $(ECO_BUILD)/2_route.def $(ECO_BUILD)/1_edit.nets $@

$(ECO_BUILD)/3_merge.odb: $(ECO_BUILD)/3_merge.def $(ECO_BUILD)/1_edit.dont_touch flow/eco_merge.tcl
	$(call run_eco,,flow/eco_merge.tcl,3_merge)

# RELEASE LAYOUT
$(ECO_FINAL)/ancona_lsq.odb: $(ECO_BUILD)/3_merge.odb flow/finish.tcl flow/reports.tcl $(FLOW_COMMON)
	$(call run_eco,FLOW_INPUT=$< FLOW_NO_ABSTRACT=1,flow/finish.tcl,final)

$(ECO_FINAL)/ancona_lsq.def $(ECO_FINAL)/ancona_lsq.v $(ECO_FINAL)/ancona_lsq.spef: $(ECO_FINAL)/ancona_lsq.odb ;

$(ECO_FINAL)/ancona_lsq.lef: $(ECO_FINAL)/ancona_lsq.odb $(ECO_BUILD)/1_edit.odb flow/eco_abstract.tcl
	$(call run_eco,FLOW_INPUT=$(ECO_BUILD)/1_edit.odb ECO_LEF=$@,flow/eco_abstract.tcl,abstract)

$(ECO_FINAL)/ancona_lsq.gds: $(ECO_FINAL)/ancona_lsq.def scripts/stream_gds.py
	$(GDS_RUN) -rd def_file=$< -rd gds_file=$@ -rd platform=$(RELEASE_PLATFORM) -rd 'allow_empty=fake.*' \
	    > $(ECO_BUILD)/logs/$(notdir $@).log 2>&1 || { tail -5 $(ECO_BUILD)/logs/$(notdir $@).log; exit 1; }

$(ECO_FINAL)/ancona_lsq.png: $(ECO_FINAL)/ancona_lsq.def scripts/picture.tcl
	PLATFORM_DIR=$(RELEASE_PLATFORM) PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) scripts/picture.tcl \
	    > $(ECO_BUILD)/logs/$(notdir $@).log 2>&1

TIMING_AFTER = FLOW_INPUT=$(ECO_FINAL)/ancona_lsq.odb FLOW_SPEF=$(ECO_FINAL)/ancona_lsq.spef \
    ECO_NETS=$(ECO_BUILD)/1_edit.nets ECO_TIMING_BEFORE=$(ECO_BUILD)/reports/timing_before.tsv

$(ECO_BUILD)/reports/timing_after.tsv: $(ECO_FINAL)/ancona_lsq.odb $(ECO_FINAL)/ancona_lsq.spef \
    $(ECO_BUILD)/reports/timing_before.tsv flow/eco_timing.tcl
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
