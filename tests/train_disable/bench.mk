# CONTROL BIT 2 TESTBENCH
# A bench of its own for train_disable, built as the sign-off command builds
# the main bench. Each run passes when its last line is BENCH PASS.

TRAIN_BENCH_DIR := build/tb/train_disable
TRAIN_BENCH_SOURCES := tests/train_disable/train_disable_tb.sv
TRAIN_BENCH_RUNS := apply training reset
TRAIN_BENCH_RTL ?= $(BENCH_RTL)

CI_TARGETS += train-disable train-disable-bad

$(TRAIN_BENCH_DIR)/obj/bench: $(TRAIN_BENCH_RTL) $(TRAIN_BENCH_SOURCES) tests/train_disable/bench.mk
	mkdir -p $(TRAIN_BENCH_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) --top train_disable_tb \
	  -Mdir $(TRAIN_BENCH_DIR)/obj -o bench $(TRAIN_BENCH_RTL) $(TRAIN_BENCH_SOURCES) -v $(BENCH_CELLS) \
	  > $(TRAIN_BENCH_DIR)/build.log 2>&1 || { tail -30 $(TRAIN_BENCH_DIR)/build.log; exit 1; }

.PHONY: train-disable train-disable-bad
train-disable: $(TRAIN_BENCH_DIR)/obj/bench
	@mkdir -p $(TRAIN_BENCH_DIR)/logs; failed=0; \
	for run in $(TRAIN_BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(TRAIN_BENCH_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(TRAIN_BENCH_DIR)/logs/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -v '^- ' $(TRAIN_BENCH_DIR)/logs/$$run.log | tail -1); \
	  printf '%-14s %6d ms  %s\n' "$$run" "$$milliseconds" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || { grep -m 5 '^ERROR' $(TRAIN_BENCH_DIR)/logs/$$run.log; failed=1; }; \
	done; exit $$failed

# The bad input ignores the bit where a flush starts its training, so every
# flush trains. The bench must fail it.
TRAIN_BAD_DIR := build/tb/train_disable_bad

train-disable-bad:
	mkdir -p $(TRAIN_BAD_DIR)/rtl
	cp $(filter rtl/%,$(BENCH_RTL)) $(TRAIN_BAD_DIR)/rtl/
	sed -i -f tests/cases/train_off_ignored.sed $(TRAIN_BAD_DIR)/rtl/lsq_violation_check.sv
	! cmp -s rtl/lsq_violation_check.sv $(TRAIN_BAD_DIR)/rtl/lsq_violation_check.sv
	! $(MAKE) --no-print-directory train-disable TRAIN_BENCH_DIR=$(TRAIN_BAD_DIR) \
	    TRAIN_BENCH_RTL="$(patsubst rtl/%,$(TRAIN_BAD_DIR)/rtl/%,$(BENCH_RTL))" > $(TRAIN_BAD_DIR)/make.log 2>&1
	grep -q 'started a training' $(TRAIN_BAD_DIR)/logs/*.log
	grep -E '^[a-z]+ +[0-9]+ ms ' $(TRAIN_BAD_DIR)/make.log
	@echo "train-disable: the bad input was refused"
