# PLATFORM

RELEASE_PLATFORM ?= build/platform/asap7
RELEASE_RECORD := $(RELEASE_PLATFORM).release.txt

.PHONY: platform
platform: $(RELEASE_RECORD)

$(RELEASE_RECORD): scripts/release_setup.py
	python3 scripts/release_setup.py --source $(FLOW_HOME)/platforms/asap7 --dest $(RELEASE_PLATFORM)

# SYNTHESIS

GATESYN ?= gatesyn
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ancona_lsq.v
SYNTH_THREADS := 4
# The load-queue depth is the RTL's own default unless a sweep sets it.
LQ_DEPTH ?= $(shell sed -n 's/^ *parameter int LQ_DEPTH *= *\([0-9]*\).*/\1/p' rtl/ancona_lsq.sv)
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/ancona_lsq_func.sdc tools/synth.tcl $(RELEASE_RECORD)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl OUT=$(SYNTH_DIR) PLATFORM=$(RELEASE_PLATFORM) LQ_DEPTH=$(LQ_DEPTH) \
	    THREADS=$(SYNTH_THREADS) RTL="$(RTL_FILES)" > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|Warning' $(SYNTH_DIR)/synth.log || true

# EQUIVALENCE

# EQ_NETLIST defaults to the synthesized netlist. A netlist with stitched chains needs EQ_SCAN=1.
EQCHECK ?= eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_WORK ?= $(SYNTH_DIR)/equivalence
EQ_SCAN ?=

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	python3 tools/eqcheck_job.py --netlist $(EQ_NETLIST) --work $(EQ_WORK) --stages $(SYNTH_DIR)/stages \
	    --lq-depth $(LQ_DEPTH) --platform $(RELEASE_PLATFORM) --threads $(SYNTH_THREADS) $(if $(EQ_SCAN),--scan) \
	    --rtl $(RTL_FILES)
	cd "$$(realpath $(EQ_WORK))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -3 run.log; exit $$status

# WITHDRAWN MACRO

# The layout adds its DEF and GDS to WITHDRAWN_VIEWS.
WITHDRAWN_VIEWS ?= $(SYNTH_NETLIST)

.PHONY: check-withdrawn check-withdrawn-bad
CI_TARGETS += check-withdrawn

check-withdrawn: check-withdrawn-bad $(RELEASE_RECORD) $(WITHDRAWN_VIEWS)
	python3 scripts/check_withdrawn.py --platform $(RELEASE_PLATFORM) $(WITHDRAWN_VIEWS)

# The check must fail on a netlist that instances the withdrawn macro.
check-withdrawn-bad:
	! python3 scripts/check_withdrawn.py tests/cases/withdrawn_macro.v
	@echo "check_withdrawn: the bad netlist was refused"
