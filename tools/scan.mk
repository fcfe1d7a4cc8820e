# INPUTS

RELEASE_PLATFORM ?= build/platform/asap7
OWN_DIR := build/own
OWN_NETLIST ?= $(OWN_LAYOUT)/ancona_lsq.v
OWN_DEF ?= $(OWN_LAYOUT)/ancona_lsq.def
OWN_SPEF ?= $(OWN_LAYOUT)/ancona_lsq.spef
OWN_SDC ?= constraints/ancona_lsq_func.sdc

OWN_LEFS = $(addprefix $(RELEASE_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
           asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef fakeram_256x64.lef)
OWN_LIBERTY = $(wildcard $(RELEASE_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)
OWN_CELLS = --lef $(OWN_LEFS) --liberty $(OWN_LIBERTY)

# SCAN SHIFT
# The kit has simulation models of its RVT cells only. The LVT and SLVT
# cells share their function, so their models are copies under the other
# names.
SCAN_DIR := $(OWN_DIR)/scan
SCAN_KIT_MODELS = $(wildcard $(RELEASE_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_MACROS = tb/macros/fakeregfile_32x46.v tb/macros/fakeram_256x64.v
SCAN_TIMEOUT ?= 900
SCAN_SIM = timeout $(SCAN_TIMEOUT) poppy sim -nospecify -timescale 1ns/1ps --top scan_shift_tb --seed 1

# The platform copy is made in the same run, so the models are listed when
# the recipe runs, not when make reads this file.
$(SCAN_DIR)/cells/models.f: $(RELEASE_RECORD)
	@test -n "$(SCAN_KIT_MODELS)" || { echo "scan: no cell models in $(RELEASE_PLATFORM)"; exit 1; }
	mkdir -p $(@D)
	rm -f $(@D)/*.v $@
	for model in $(SCAN_KIT_MODELS); do \
	  for flavour in L:LVT R:RVT SL:SLVT; do \
	    copy=$(@D)/$$(basename $$model | sed "s/_RVT_/_$${flavour#*:}_/"); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${flavour%:*}/g" $$model > $$copy; \
	    echo "-v $$copy" >> $@; \
	  done; \
	done

# $(1) netlist, $(2) work folder. The trace gives each chain's length and
# polarity; the simulation of the netlist must then shift exactly that.
define scan_files
	mkdir -p $(2)
	{ cat $(SCAN_DIR)/cells/models.f; printf '%s\n' $(SCAN_MACROS) $(1) tests/scan/scan_shift_tb.sv; } > $(2)/files.f
endef

define scan_simulate
	$(SCAN_SIM) -f $(2)/files.f +incdir+$(2) > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
	grep -E '^(chain [0-9]+: [0-9]+ of|chain [0-9]+: scan_in|SCAN SHIFT)' $(2)/sim.log \
	  || { tail -20 $(2)/sim.log; echo "SCAN SHIFT FAIL, the simulation did not finish"; }
endef

.PHONY: scan-shift scan-shift-bad
scan-shift: $(OWN_NETLIST) $(SCAN_DIR)/cells/models.f tests/scan/trace_chains.py tests/scan/scan_shift_tb.sv
	$(call scan_files,$(OWN_NETLIST),$(SCAN_DIR)/final)
	python3 tests/scan/trace_chains.py $(OWN_NETLIST) $(OWN_CELLS) --header $(SCAN_DIR)/final/chains.svh
	$(call scan_simulate,$(OWN_NETLIST),$(SCAN_DIR)/final)
	test "$$(cat $(SCAN_DIR)/final/sim.status)" -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/final/sim.log

# Each -bad target passes only when its check fails with exit 1 on a broken
# input, since exit 2 means that the check could not run.
# Here two chains cross in the middle and one scan enable is tied low. The
# trace sees the crossing, and only the simulation sees the stuck enable.
SCAN_STUCK_CHAIN := 7

scan-shift-bad: $(OWN_NETLIST) $(SCAN_DIR)/cells/models.f tests/scan/trace_chains.py tests/scan/break_chains.py \
    tests/scan/scan_shift_tb.sv
	python3 tests/scan/break_chains.py $(OWN_NETLIST) $(SCAN_DIR)/bad/ancona_lsq.v $(OWN_CELLS) \
	  --swap 2 3 --stuck $(SCAN_STUCK_CHAIN)
	$(call scan_files,$(SCAN_DIR)/bad/ancona_lsq.v,$(SCAN_DIR)/bad)
	python3 tests/scan/trace_chains.py $(SCAN_DIR)/bad/ancona_lsq.v $(OWN_CELLS) --header $(SCAN_DIR)/bad/chains.svh; \
	  test $$? -eq 1
	$(call scan_simulate,$(SCAN_DIR)/bad/ancona_lsq.v,$(SCAN_DIR)/bad)
	test "$$(cat $(SCAN_DIR)/bad/sim.status)" -eq 1 && grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/bad/sim.log
	grep -q '^chain $(SCAN_STUCK_CHAIN): ' $(SCAN_DIR)/bad/sim.log

# THRESHOLD MIX

.PHONY: check-vt check-vt-bad
check-vt: $(OWN_DEF)
	python3 scripts/check_vt_mix.py $< --lef $(OWN_LEFS)

# Half the logic cells are SLVT, hidden among fill cells that do not count.
check-vt-bad:
	python3 scripts/check_vt_mix.py tests/cases/vt_mix_bad.def --lef $(OWN_LEFS); test $$? -eq 1

# CLOCK TREES

CLOCK_TIMEOUT ?= 1800
CLOCK_CHECK = python3 scripts/check_clock_trees.py --platform $(RELEASE_PLATFORM) --settings flow/settings.tcl \
              --sdc $(OWN_SDC) --timeout $(CLOCK_TIMEOUT)

.PHONY: check-clocks check-clocks-bad
check-clocks: $(OWN_DEF) $(OWN_SPEF) $(OWN_SDC)
	mkdir -p $(OWN_DIR)/clocks
	$(CLOCK_CHECK) --def $(OWN_DEF) --spef $(OWN_SPEF) --log $(OWN_DIR)/clocks/final.log

# The same layout with the cfg_clk tree taken out and its registers on the
# port net.
check-clocks-bad: $(OWN_DEF) $(OWN_SDC)
	mkdir -p $(OWN_DIR)/clocks
	$(CLOCK_CHECK) --def $(OWN_DEF) --unbuffer cfg_clk --log $(OWN_DIR)/clocks/bad.log; test $$? -eq 1
