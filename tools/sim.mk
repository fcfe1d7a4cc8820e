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
	cp $(filter rtl/%,$(BENCH_RTL)) $(XCHECK_BAD_DIR)/rtl/
	sed -i "s/port_valid <= 1'b0;/port_valid <= 1'bx;/" $(XCHECK_BAD_DIR)/rtl/lsq_retire.sv
	grep -q "port_valid <= 1'bx;" $(XCHECK_BAD_DIR)/rtl/lsq_retire.sv
	! $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_BAD_DIR) \
	    XCHECK_RTL="$(patsubst rtl/%,$(XCHECK_BAD_DIR)/rtl/%,$(BENCH_RTL))" > $(XCHECK_BAD_DIR)/make.log 2>&1
	grep -v '^make' $(XCHECK_BAD_DIR)/make.log | tail -3
	@echo "xcheck: the bad input was refused"
