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
