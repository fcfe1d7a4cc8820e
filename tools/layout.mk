# LAYOUT TOOL

LAYPNR ?= laypnr
LAYOUT_THREADS ?= 6
LAYOUT_CPUS ?= 9-14
LAYOUT_RUN = taskset -c $(LAYOUT_CPUS) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

RELEASE_PLATFORM ?= build/platform/asap7
SYNTH_NETLIST ?= build/synth/ancona_lsq.v
FLOW_BUILD ?= build/flow
FLOW_SDC ?= constraints/ancona_lsq_func.sdc
FLOW_ENV = PLATFORM_DIR=$(RELEASE_PLATFORM) FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC)
FLOW_COMMON = flow/settings.tcl flow/setup.tcl $(FLOW_SDC) $(RELEASE_RECORD)

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates:
# its .sum file is rewritten only then, and the stage depends on it alone.
define stage_sum
	@mkdir -p $(FLOW_BUILD)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	$(FLOW_ENV) $(1) $(LAYOUT_RUN) $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(notdir $(basename $@)).log
endef

$(FLOW_BUILD)/1_floorplan.sum: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl \
    flow/pins.tcl flow/macros.tcl FORCE
	$(stage_sum)

$(FLOW_BUILD)/2_pdn.sum: $(FLOW_BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(stage_sum)

$(FLOW_BUILD)/3_gplace.sum: $(FLOW_BUILD)/2_pdn.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl FORCE
	$(stage_sum)

$(FLOW_BUILD)/4_place.sum: $(FLOW_BUILD)/3_gplace.odb $(FLOW_COMMON) flow/place.tcl FORCE
	$(stage_sum)

# STAGES

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sum
	$(call run_stage,FLOW_NETLIST=$(SYNTH_NETLIST),flow/floorplan.tcl)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.sum
	$(call run_stage,FLOW_INPUT=$(FLOW_BUILD)/1_floorplan.odb,flow/pdn.tcl)

$(FLOW_BUILD)/3_gplace.odb: $(FLOW_BUILD)/3_gplace.sum
	$(call run_stage,FLOW_INPUT=$(FLOW_BUILD)/2_pdn.odb,flow/global_place.tcl)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_place.sum
	$(call run_stage,FLOW_INPUT=$(FLOW_BUILD)/3_gplace.odb,flow/place.tcl)

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;
$(FLOW_BUILD)/%.v: $(FLOW_BUILD)/%.odb ;

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def scripts/picture.tcl
	PLATFORM_DIR=$(RELEASE_PLATFORM) PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) scripts/picture.tcl \
	    > $(FLOW_BUILD)/logs/$(notdir $@).log 2>&1

.PHONY: floorplan pdn gplace place clean-flow
floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
gplace: $(FLOW_BUILD)/3_gplace.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/4_place.png

clean-flow:
	rm -rf $(FLOW_BUILD)

# CHECKS

.PHONY: ci-flow check-floorplan check-floorplan-bad early
CI_TARGETS += ci-flow check-floorplan check-floorplan-bad

ci-flow: $(FLOW_BUILD)/3_gplace.odb
	$(call run_stage,FLOW_INPUT=$<,flow/ci_checks.tcl)

# Constraints and taps of the placed design, by the sign-off command.
early: $(FLOW_BUILD)/3_gplace.def
	signoff run signoff/ancona_lsq.toml --early $< -j 4

check-floorplan: $(FLOW_BUILD)/1_floorplan.def $(FLOW_BUILD)/3_gplace.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(RELEASE_PLATFORM) \
	    --floorplan $(FLOW_BUILD)/1_floorplan.def --placed $(FLOW_BUILD)/3_gplace.def

# The check must give its failing verdict (1, not 2 for an unreadable
# input) on a layout that breaks the floorplan and scan rules.
check-floorplan-bad:
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(RELEASE_PLATFORM) \
	    --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def; test $$? -eq 1
