# LAYOUT TOOL

LAYPNR ?= laypnr
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 7-14
LAYOUT_RUN = taskset -c $(LAYOUT_CPUS) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
GDS_RUN = klayout -zz -r scripts/stream_gds.py

RELEASE_PLATFORM ?= build/platform/asap7
LAYOUT_NETLIST ?= $(BASE_NETLIST)
FLOW_BUILD ?= build/base
FINAL = $(FLOW_BUILD)/final
FLOW_SDC ?= constraints/ancona_lsq_func.sdc
FLOW_HOOKS = tools/layout_hooks.tcl
FLOW_ENV = PLATFORM_DIR=$(RELEASE_PLATFORM) FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(FLOW_HOOKS)
FLOW_COMMON = flow/settings.tcl flow/setup.tcl $(FLOW_HOOKS) $(FLOW_SDC) $(RELEASE_RECORD)

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates:
# its .sum file is rewritten only then, and the stage depends on it alone.
define stage_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) $(1) $(LAYOUT_RUN) $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(notdir $(basename $@)).log
endef

$(FLOW_BUILD)/1_floorplan.sum: $(LAYOUT_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl \
    flow/pins.tcl flow/macros.tcl FORCE
	$(stage_sum)

$(FLOW_BUILD)/2_pdn.sum: $(FLOW_BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(stage_sum)

$(FLOW_BUILD)/3_gplace.sum: $(FLOW_BUILD)/2_pdn.odb $(FLOW_COMMON) flow/global_place.tcl flow/spares.tcl \
    flow/scan_stitch.tcl FORCE
	$(stage_sum)

$(FLOW_BUILD)/4_place.sum: $(FLOW_BUILD)/3_gplace.odb $(FLOW_COMMON) flow/place.tcl FORCE
	$(stage_sum)

$(FLOW_BUILD)/5_cts.sum: $(FLOW_BUILD)/4_place.odb $(FLOW_COMMON) flow/reports.tcl flow/cts.tcl flow/scan_order.tcl \
    FORCE
	$(stage_sum)

$(FLOW_BUILD)/6_route.sum: $(FLOW_BUILD)/5_cts.odb $(FLOW_COMMON) flow/reports.tcl flow/route.tcl FORCE
	$(stage_sum)

$(FLOW_BUILD)/7_eco.sum: $(FLOW_BUILD)/6_route.odb $(FLOW_BUILD)/6_route.spef $(FLOW_COMMON) flow/reports.tcl flow/eco.tcl FORCE
	$(stage_sum)

$(FINAL)/ancona_lsq.sum: $(FLOW_BUILD)/7_eco.odb $(FLOW_COMMON) flow/reports.tcl flow/finish.tcl FORCE
	$(stage_sum)

# STAGES

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sum
	$(call run_stage,FLOW_NETLIST=$(LAYOUT_NETLIST),flow/floorplan.tcl)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.sum
	$(call run_stage,FLOW_INPUT=$(FLOW_BUILD)/1_floorplan.odb,flow/pdn.tcl)

$(FLOW_BUILD)/3_gplace.odb: $(FLOW_BUILD)/3_gplace.sum
	$(call run_stage,FLOW_INPUT=$(FLOW_BUILD)/2_pdn.odb,flow/global_place.tcl)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_place.sum
	$(call run_stage,FLOW_INPUT=$(FLOW_BUILD)/3_gplace.odb,flow/place.tcl)

# From the clock tree on, the constraints count the port budgets from the
# registers' mean clock arrival (FLOW_CLOCKED).
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_cts.sum
	$(call run_stage,FLOW_INPUT=$(FLOW_BUILD)/4_place.odb,flow/cts.tcl)

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/6_route.sum
	$(call run_stage,FLOW_CLOCKED=1 FLOW_INPUT=$(FLOW_BUILD)/5_cts.odb,flow/route.tcl)

$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/7_eco.sum
	$(call run_stage,FLOW_CLOCKED=1 FLOW_INPUT=$(FLOW_BUILD)/6_route.odb FLOW_SPEF=$(FLOW_BUILD)/6_route.spef,flow/eco.tcl)

$(FINAL)/ancona_lsq.odb: $(FINAL)/ancona_lsq.sum
	$(call run_stage,FLOW_CLOCKED=1 FLOW_INPUT=$(FLOW_BUILD)/7_eco.odb,flow/finish.tcl)

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;
$(FLOW_BUILD)/%.v: $(FLOW_BUILD)/%.odb ;
$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.odb ;
$(FLOW_BUILD)/%.lef: $(FLOW_BUILD)/%.odb ;

# The memories have no layout in the platform, so their cells stay empty.
$(FINAL)/ancona_lsq.gds: $(FINAL)/ancona_lsq.def scripts/stream_gds.py
	$(GDS_RUN) -rd def_file=$< -rd gds_file=$@ -rd platform=$(RELEASE_PLATFORM) -rd 'allow_empty=fake.*' \
	    > $(FLOW_BUILD)/logs/$(notdir $@).log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/$(notdir $@).log; exit 1; }

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def scripts/picture.tcl
	PLATFORM_DIR=$(RELEASE_PLATFORM) PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) scripts/picture.tcl \
	    > $(FLOW_BUILD)/logs/$(notdir $@).log 2>&1

# CONGESTION MAP
# The placement's global route run again on its database, its gcell grid
# drawn as a map with the hot spots and the nets through them. The route
# is the one whose figures the placement's congestion report gives.
CONGESTION := $(FLOW_BUILD)/reports/4_place

$(CONGESTION)/congestion_grid.csv: $(FLOW_BUILD)/4_place.odb $(FLOW_COMMON) scripts/congestion_grid.tcl
	$(call run_stage,FLOW_INPUT=$< CONGESTION_GRID=$@ CONGESTION_GUIDES=$(CONGESTION)/guides.txt,scripts/congestion_grid.tcl)

$(CONGESTION)/congestion_map.png: $(CONGESTION)/congestion_grid.csv $(FLOW_BUILD)/4_place.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --grid $< --guides $(CONGESTION)/guides.txt --def $(FLOW_BUILD)/4_place.def \
	    --png $@ --report $(CONGESTION)/congestion_map.txt --title $(LSQ_LEVEL)

# The route stage's own global route, the last before detailed routing, is
# drawn the same way from the tree's database, which that stage starts from.
ROUTE_CONGESTION := $(FLOW_BUILD)/reports/6_route_global

$(ROUTE_CONGESTION)/congestion_grid.csv: $(FLOW_BUILD)/5_cts.odb $(FLOW_COMMON) scripts/congestion_grid.tcl
	@mkdir -p $(ROUTE_CONGESTION)
	$(call run_stage,FLOW_INPUT=$< CONGESTION_GRID=$@ CONGESTION_GUIDES=$(ROUTE_CONGESTION)/guides.txt,scripts/congestion_grid.tcl)

$(ROUTE_CONGESTION)/congestion_map.png: $(ROUTE_CONGESTION)/congestion_grid.csv $(FLOW_BUILD)/5_cts.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --grid $< --guides $(ROUTE_CONGESTION)/guides.txt --def $(FLOW_BUILD)/5_cts.def \
	    --png $@ --report $(ROUTE_CONGESTION)/congestion_map.txt --title "$(LSQ_LEVEL) route stage"

.PHONY: congestion-map route-congestion-map
congestion-map: $(CONGESTION)/congestion_map.png
route-congestion-map: $(ROUTE_CONGESTION)/congestion_map.png

.PHONY: floorplan pdn gplace place cts route eco final clean-flow
floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
gplace: $(FLOW_BUILD)/3_gplace.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/4_place.png
cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/6_route.odb $(FLOW_BUILD)/6_route.png
eco: $(FLOW_BUILD)/7_eco.odb
final: $(FINAL)/ancona_lsq.gds $(FINAL)/ancona_lsq.png

clean-flow:
	rm -rf $(FLOW_BUILD)

# HAND-OFF VIEWS
# The timing views are written from constraints without driving cells, whose
# delay would otherwise be counted into every arc of the clock port.
# VIEW_FINAL is the layout that the views are written from: the release
# layout of the 800 MHz level, or the grade's own final layout.
VIEWS ?= build/views
VIEW_FINAL ?= $(RELEASE_FINAL)
VIEW_INPUT = FLOW_CLOCKED=1 FLOW_INPUT=$(VIEW_FINAL)/ancona_lsq.odb FLOW_SPEF=$(VIEW_FINAL)/ancona_lsq.spef
VIEW_FILES = $(addprefix $(VIEWS)/ancona_lsq,.gds .lef .v .spef _ss.lib _ff.lib _func.sdc _shift.sdc)

.PHONY: views
views: $(VIEW_FILES)

# The final stage writes these beside its database. Reached only through the
# copies below, they would count as intermediate and be deleted after the run.
.SECONDARY: $(VIEW_FINAL)/ancona_lsq.lef $(VIEW_FINAL)/ancona_lsq.spef

# GDS, LEF, netlist and SPEF are copied as written. The kit's extraction
# rules hold one model, so one SPEF serves the SS and FF timing alike.
$(VIEWS)/ancona_lsq.%: $(VIEW_FINAL)/ancona_lsq.%
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/timing_func.sdc: $(FLOW_SDC)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/ancona_lsq_%.lib: $(VIEW_FINAL)/ancona_lsq.odb $(VIEWS)/timing_func.sdc flow/views.tcl
	$(call run_stage,$(VIEW_INPUT) FLOW_CORNER=$* FLOW_SDC=$(VIEWS)/timing_func.sdc VIEW_LIBERTY=$@,flow/views.tcl)

$(VIEWS)/ancona_lsq_%.sdc: $(VIEW_FINAL)/ancona_lsq.odb constraints/ancona_lsq_%.sdc flow/views.tcl
	$(call run_stage,$(VIEW_INPUT) FLOW_CORNER=ss FLOW_SDC=constraints/ancona_lsq_$*.sdc VIEW_SDC=$@,flow/views.tcl)

# CHECKS

# The placed netlist, with its scan chains, is proved equal to the RTL
# that it was synthesized from, which is the base RTL.
.PHONY: equivalence-placed
CI_TARGETS += equivalence-placed

equivalence-placed: $(FLOW_BUILD)/3_gplace.v
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_BUILD)/3_gplace.v EQ_SCAN=1 EQ_WORK=$(FLOW_BUILD)/equivalence \
	    SYNTH_DIR=$(BASE_DIR)/synth RTL_FILES="$(BASE_RTL_FILES)"

.PHONY: ci-flow check-floorplan check-floorplan-bad early
CI_TARGETS += ci-flow check-floorplan check-floorplan-bad

ci-flow: $(FLOW_BUILD)/3_gplace.odb
	$(call run_stage,FLOW_INPUT=$<,flow/ci_checks.tcl)

# Constraints and taps of the placed design, by the sign-off command, in
# the configuration of the base that it was placed from.
EARLY_CONFIG ?= signoff/ancona_lsq_base.toml

early: $(FLOW_BUILD)/3_gplace.def $(BASE_DIR)/design.json
	signoff run $(EARLY_CONFIG) --early $< -j 4

check-floorplan: $(FLOW_BUILD)/1_floorplan.def $(FLOW_BUILD)/3_gplace.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(RELEASE_PLATFORM) --level $(LSQ_LEVEL) \
	    --floorplan $(FLOW_BUILD)/1_floorplan.def --placed $(FLOW_BUILD)/3_gplace.def

# The check must give its failing verdict (1, not 2 for an unreadable
# input) on a layout that breaks the floorplan and scan rules.
check-floorplan-bad:
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(RELEASE_PLATFORM) --level $(LSQ_LEVEL) \
	    --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def; test $$? -eq 1

# LAYOUT SIGN-OFF
# The layout checks of the sign-off command, on the final DEF and GDS that
# its configuration names. The decks run on their own, since they take
# most of the time.
LAYOUT_CHECKS = placement,macros,grid,routing,antenna,slack,clocks,electrical

.PHONY: signoff-layout signoff-decks
signoff-layout: $(RELEASE_FINAL)/ancona_lsq.def $(RELEASE_FINAL)/ancona_lsq.gds
	signoff run signoff/ancona_lsq.toml --only $(LAYOUT_CHECKS) --out build/signoff/layout -j 4

signoff-decks: $(RELEASE_FINAL)/ancona_lsq.def $(RELEASE_FINAL)/ancona_lsq.gds
	signoff run signoff/ancona_lsq.toml --only drc,lvs --out build/signoff/decks -j 4

# The withdrawn macro must not come back through the layout either. CI
# checks the netlist alone, since it stops at global placement.
.PHONY: check-withdrawn-layout
check-withdrawn-layout: $(OWN_LAYOUT)/ancona_lsq.def $(OWN_LAYOUT)/ancona_lsq.gds $(OWN_LAYOUT)/ancona_lsq.v
	python3 scripts/check_withdrawn.py $^

# HOLD BUFFER CLASSES
# The hold buffers of the final layout, classed by the paths that they mend.
.PHONY: hold-classes
hold-classes: $(VIEW_FINAL)/ancona_lsq.odb
	$(call run_stage,$(VIEW_INPUT) HOLD_REPORT=$(VIEW_FINAL)/hold_classes.rpt,scripts/hold_classes.tcl)

# The hold slack of the final layout on the flow's extraction against the
# sign-off's (SIGNOFF_SPEF, from a sign-off run's parasitics).
.PHONY: hold-correlation
hold-correlation: $(VIEW_FINAL)/ancona_lsq.odb
	$(call run_stage,$(VIEW_INPUT) SIGNOFF_SPEF=$(SIGNOFF_SPEF) HOLD_REPORT=$(VIEW_FINAL)/hold_correlation.rpt,scripts/hold_correlation.tcl)
