# RESET RELEASE TESTBENCH
# Directed runs of a core reset and a configuration reset that each land on
# waiting results. Each run passes when its last line is BENCH PASS.

RESET_BENCH_DIR := build/tb/reset_release
RESET_BENCH_SOURCES := tests/reset_release/reset_release_tb.sv
RESET_BENCH_RUNS := core_reset core_reset_long cfg_reset
RESET_BENCH_RTL ?= $(BENCH_RTL)

CI_TARGETS += reset-release reset-release-bad

$(RESET_BENCH_DIR)/obj/bench: $(RESET_BENCH_RTL) $(RESET_BENCH_SOURCES) tests/reset_release/bench.mk
	mkdir -p $(RESET_BENCH_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) --top reset_release_tb \
	  -Mdir $(RESET_BENCH_DIR)/obj -o bench $(RESET_BENCH_RTL) $(RESET_BENCH_SOURCES) -v $(BENCH_CELLS) \
	  > $(RESET_BENCH_DIR)/build.log 2>&1 || { tail -30 $(RESET_BENCH_DIR)/build.log; exit 1; }

.PHONY: reset-release reset-release-bad
reset-release: $(RESET_BENCH_DIR)/obj/bench
	@mkdir -p $(RESET_BENCH_DIR)/logs; failed=0; \
	for run in $(RESET_BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(RESET_BENCH_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(RESET_BENCH_DIR)/logs/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -v '^- ' $(RESET_BENCH_DIR)/logs/$$run.log | tail -1); \
	  printf '%-16s %6d ms  %s\n' "$$run" "$$milliseconds" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || { grep -m 5 '^ERROR' $(RESET_BENCH_DIR)/logs/$$run.log; failed=1; }; \
	done; exit $$failed

# The bad input is the RTL before the reset release change. Both short-reset
# runs must fail on it with the errors of their own fault. The two-edge core
# reset was already handled before the change, so that run must still pass.
RESET_BAD_DIR := build/tb/reset_release_bad
RESET_BAD_PATCH := eco/reset_release.patch

reset-release-bad:
	rm -rf $(RESET_BAD_DIR)/rtl $(RESET_BAD_DIR)/logs
	mkdir -p $(RESET_BAD_DIR)/rtl
	cp $(filter rtl/%,$(BENCH_RTL)) $(RESET_BAD_DIR)/rtl/
	patch -R -p1 -s --no-backup-if-mismatch -d $(RESET_BAD_DIR) < $(RESET_BAD_PATCH)
	! cmp -s rtl/lsq_output_buffer.sv $(RESET_BAD_DIR)/rtl/lsq_output_buffer.sv
	! cmp -s rtl/lsq_config.sv $(RESET_BAD_DIR)/rtl/lsq_config.sv
	! $(MAKE) --no-print-directory reset-release RESET_BENCH_DIR=$(RESET_BAD_DIR) \
	    RESET_BENCH_RTL="$(patsubst rtl/%,$(RESET_BAD_DIR)/rtl/%,$(BENCH_RTL))" > $(RESET_BAD_DIR)/make.log 2>&1
	grep -E '^[a-z_]+ +[0-9]+ ms ' $(RESET_BAD_DIR)/make.log
	grep -q '^BENCH FAIL' $(RESET_BAD_DIR)/logs/core_reset.log
	grep -q '^BENCH FAIL' $(RESET_BAD_DIR)/logs/cfg_reset.log
	grep -q '^BENCH PASS' $(RESET_BAD_DIR)/logs/core_reset_long.log
	for valid in fwd0_valid fwd1_valid disp_resp_valid flush_valid drain_valid; do \
	  grep -q "^ERROR edge [0-9]*: $$valid high at X+1 " $(RESET_BAD_DIR)/logs/core_reset.log || exit 1; \
	done
	grep -q '^ERROR edge [0-9]*: disp_ready low at X+1' $(RESET_BAD_DIR)/logs/core_reset.log
	grep -q '^ERROR edge [0-9]*: axi_bvalid high at K+1' $(RESET_BAD_DIR)/logs/cfg_reset.log
	grep -q '^ERROR edge [0-9]*: axi_rvalid high at K+1' $(RESET_BAD_DIR)/logs/cfg_reset.log
	@echo "reset-release: the bad input was refused"
