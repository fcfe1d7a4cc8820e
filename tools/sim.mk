# SIMULATOR: bad inputs
# A bad input is a copy of the RTL under check, which is rtl/ or the base
# RTL. $(1) is that check's file list, $(2) the bad input's folder.
rtl_sources = $(filter-out tb/%,$(1))
rtl_copies = $(foreach file,$(1),$(if $(filter tb/%,$(file)),$(file),$(2)/rtl/$(notdir $(file))))

# SIMULATOR: four-state reset check

XCHECK_DIR := build/tb/xcheck
XCHECK_RTL ?= $(BENCH_RTL)

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) tb/reset_x_tb.sv > $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f -v $(BENCH_CELLS) --top reset_x_tb > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -q '^RESET X CHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	tail -1 $(XCHECK_DIR)/xcheck.log

# The bad input resets the retire port's valid to an unknown value, which
# must reach the load limit and fail the check.
XCHECK_BAD_DIR := build/tb/xcheck_bad

.PHONY: xcheck-bad
xcheck-bad:
	mkdir -p $(XCHECK_BAD_DIR)/rtl
	cp $(call rtl_sources,$(XCHECK_RTL)) $(XCHECK_BAD_DIR)/rtl/
	sed -i "s/port_valid <= 1'b0;/port_valid <= 1'bx;/" $(XCHECK_BAD_DIR)/rtl/lsq_retire.sv
	grep -q "port_valid <= 1'bx;" $(XCHECK_BAD_DIR)/rtl/lsq_retire.sv
	! $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_BAD_DIR) \
	    XCHECK_RTL="$(call rtl_copies,$(XCHECK_RTL),$(XCHECK_BAD_DIR))" > $(XCHECK_BAD_DIR)/make.log 2>&1
	grep -v '^make' $(XCHECK_BAD_DIR)/make.log | tail -3
	@echo "xcheck: the bad input was refused"

# KNOWN BENCH MISSES
# A run that fails on this RTL for a listed reason passes the checker
# targets only if it prints exactly the listed errors.
BENCH_KNOWN_MISSES := tests/known/bench_misses.txt

# A run whose case stands in BENCH_CASE_DIR plays that copy, as the base's
# runs do with the cases of the release 1.1 register map.
BENCH_CASE_DIR ?=
case_arg = $$([ -n "$(BENCH_CASE_DIR)" ] && [ -e $(BENCH_CASE_DIR)/$$name.hex ] && echo +case=$(BENCH_CASE_DIR)/$$name.hex)

# SIMULATOR: clock-gate rule
# Every bench run again, with the gate checker bound into the block. A run
# passes when the bench and the checker both print their pass line.

GATE_DIR := build/tb/gates
GATE_RTL ?= $(BENCH_RTL)
GATE_TIMEOUT ?= 300
GATE_SIM = timeout $(GATE_TIMEOUT) poppy sim --cache $(GATE_DIR)/cache -f $(GATE_DIR)/files.f -v $(BENCH_CELLS) \
           --top ancona_lsq_tb

CI_TARGETS += gate-check gate-check-bad

.PHONY: gate-check gate-check-bad
gate-check:
	mkdir -p $(GATE_DIR)/logs
	printf '%s\n' $(GATE_RTL) $(BENCH_SOURCES) tb/lsq_gate_check.sv > $(GATE_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%.*}; seed=$${run#*.}; args="+test=$$name $(case_arg)"; \
	  [ "$$seed" != "$$run" ] && args="$$args +seed=$$seed"; \
	  log=$(GATE_DIR)/logs/$$run.log; \
	  $(GATE_SIM) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  python3 scripts/bench_outcome.py $$log --run $$run --status $$status --checker 'CLOCK GATE CHECK PASS' \
	    --known $(BENCH_KNOWN_MISSES) || failed=1; \
	done; exit $$failed

# The bad input lets the allocation gate of SQ entry 5 also open while the
# entry is free. No port shows it, so the bench passes and the checker must
# fail it.
GATE_BAD_DIR := build/tb/gates_bad

gate-check-bad:
	mkdir -p $(GATE_BAD_DIR)/rtl
	cp $(call rtl_sources,$(GATE_RTL)) $(GATE_BAD_DIR)/rtl/
	sed -i -f tests/cases/gate_free_entry.sed $(GATE_BAD_DIR)/rtl/lsq_store_queue.sv
	! cmp -s $(filter %/lsq_store_queue.sv,$(GATE_RTL)) $(GATE_BAD_DIR)/rtl/lsq_store_queue.sv
	! $(MAKE) --no-print-directory gate-check GATE_DIR=$(GATE_BAD_DIR) \
	    GATE_RTL="$(call rtl_copies,$(GATE_RTL),$(GATE_BAD_DIR))" > $(GATE_BAD_DIR)/make.log 2>&1
	grep -q 'SQ allocation opens' $(GATE_BAD_DIR)/logs/*.log
	grep -E '^[a-z_.0-9]+ +(pass|FAIL) ' $(GATE_BAD_DIR)/make.log
	@echo "gate-check: the bad input was refused"

# SIMULATOR: memory clock gates
# Every bench run again, with the memory gate checker bound into the block,
# and then the runs of the CONTROL bit 2 bench. It watches the macros' clock
# pins and passes with the bench's own pass line.

MEMORY_GATE_DIR := build/tb/memory_gates
MEMORY_GATE_RTL ?= $(BENCH_RTL)
MEMORY_GATE_BIND ?= tests/checks/lsq_memory_gate_bind.sv
MEMORY_GATE_SIM = timeout $(GATE_TIMEOUT) poppy sim --threads 1 --cache $(MEMORY_GATE_DIR)/cache \
                  -f $(MEMORY_GATE_DIR)/files.f -v $(BENCH_CELLS) --top ancona_lsq_tb
MEMORY_GATE_TRAIN_SIM = timeout $(GATE_TIMEOUT) poppy sim --threads 1 --cache $(MEMORY_GATE_DIR)/train_cache \
                        -f $(MEMORY_GATE_DIR)/train_files.f -v $(BENCH_CELLS) --top train_disable_tb

CI_TARGETS += memory-gate-check memory-gate-check-bad

.PHONY: memory-gate-check memory-gate-check-bad
memory-gate-check:
	mkdir -p $(MEMORY_GATE_DIR)/logs
	printf '%s\n' $(MEMORY_GATE_RTL) $(BENCH_SOURCES) tests/checks/lsq_memory_gate_check.sv $(MEMORY_GATE_BIND) > $(MEMORY_GATE_DIR)/files.f
	printf '%s\n' $(MEMORY_GATE_RTL) $(TRAIN_BENCH_SOURCES) tests/checks/lsq_memory_gate_check.sv $(MEMORY_GATE_BIND) \
	  > $(MEMORY_GATE_DIR)/train_files.f
	@failed=0; \
	for run in $(BENCH_RUNS) $(TRAIN_BENCH_RUNS:%=train_disable/%); do \
	  case $$run in \
	    train_disable/*) sim="$(MEMORY_GATE_TRAIN_SIM)"; args="+test=$${run#*/}";; \
	    *) sim="$(MEMORY_GATE_SIM)"; name=$${run%%.*}; seed=$${run#*.}; args="+test=$$name $(case_arg)"; \
	       [ "$$seed" != "$$run" ] && args="$$args +seed=$$seed";; \
	  esac; \
	  log=$(MEMORY_GATE_DIR)/logs/$${run/\//.}.log; \
	  $$sim $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  python3 scripts/bench_outcome.py $$log --run $$run --status $$status --checker 'MEMORY GATE CHECK PASS' \
	    --known $(BENCH_KNOWN_MISSES) || failed=1; \
	done; exit $$failed

# The bad input also opens each store-data macro's write clock at a read. The
# macro's own write enable stays as it was, so no port shows it: every bench
# run must still pass and the checker must fail it.
MEMORY_GATE_BAD_DIR := build/tb/memory_gates_bad

memory-gate-check-bad:
	mkdir -p $(MEMORY_GATE_BAD_DIR)/rtl
	cp $(call rtl_sources,$(MEMORY_GATE_RTL)) $(MEMORY_GATE_BAD_DIR)/rtl/
	sed -i -f tests/cases/memory_gate_write_on_read.sed $(MEMORY_GATE_BAD_DIR)/rtl/lsq_sram_2p_32x46.sv
	! cmp -s $(filter %/lsq_sram_2p_32x46.sv,$(MEMORY_GATE_RTL)) $(MEMORY_GATE_BAD_DIR)/rtl/lsq_sram_2p_32x46.sv
	! $(MAKE) --no-print-directory memory-gate-check MEMORY_GATE_DIR=$(MEMORY_GATE_BAD_DIR) \
	    MEMORY_GATE_RTL="$(call rtl_copies,$(MEMORY_GATE_RTL),$(MEMORY_GATE_BAD_DIR))" > $(MEMORY_GATE_BAD_DIR)/make.log 2>&1
	grep -q 'write gate opens' $(MEMORY_GATE_BAD_DIR)/logs/*.log
	test $$(grep -c ' bench \(pass\|known miss\)' $(MEMORY_GATE_BAD_DIR)/make.log) -eq $(words $(BENCH_RUNS) $(TRAIN_BENCH_RUNS))
	grep -E '^[a-z_./0-9]+ +(pass|FAIL) ' $(MEMORY_GATE_BAD_DIR)/make.log
	@echo "memory-gate-check: the bad input was refused"

# The second bad input lets every flush start a training with CONTROL bit 2
# set. The checker must find a training start that no flush asked for.
MEMORY_GATE_TRAIN_BAD_DIR := build/tb/memory_gates_train_bad

CI_TARGETS += memory-gate-check-train-bad

.PHONY: memory-gate-check-train-bad
memory-gate-check-train-bad:
	mkdir -p $(MEMORY_GATE_TRAIN_BAD_DIR)/rtl
	cp $(filter rtl/%,$(BENCH_RTL)) $(MEMORY_GATE_TRAIN_BAD_DIR)/rtl/
	sed -i -f tests/cases/train_off_ignored.sed $(MEMORY_GATE_TRAIN_BAD_DIR)/rtl/lsq_violation_check.sv
	! cmp -s rtl/lsq_violation_check.sv $(MEMORY_GATE_TRAIN_BAD_DIR)/rtl/lsq_violation_check.sv
	printf '%s\n' $(patsubst rtl/%,$(MEMORY_GATE_TRAIN_BAD_DIR)/rtl/%,$(BENCH_RTL)) $(TRAIN_BENCH_SOURCES) \
	  tests/checks/lsq_memory_gate_check.sv $(MEMORY_GATE_BIND) > $(MEMORY_GATE_TRAIN_BAD_DIR)/files.f
	! timeout $(GATE_TIMEOUT) poppy sim --threads 1 --cache $(MEMORY_GATE_TRAIN_BAD_DIR)/cache \
	    -f $(MEMORY_GATE_TRAIN_BAD_DIR)/files.f -v $(BENCH_CELLS) --top train_disable_tb +test=training \
	    +period_ns=$(BENCH_PERIOD_NS) > $(MEMORY_GATE_TRAIN_BAD_DIR)/training.log 2>&1
	grep -q 'a predictor training starts with pending 0' $(MEMORY_GATE_TRAIN_BAD_DIR)/training.log
	grep '^MEMORY GATE CHECK FAIL' $(MEMORY_GATE_TRAIN_BAD_DIR)/training.log
	@echo "memory-gate-check-train-bad: the bad input was refused"
