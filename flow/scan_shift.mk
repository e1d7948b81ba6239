SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.txt
SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_CASE_DIR := $(BUILD)/scan_shift_case

.PHONY: scan-shift scan-shift-case

# The netlist is named by path and not as a prerequisite, so that a check run
# on another build's final directory never starts the flow that writes it.

# every chain of the final netlist in shift mode, against the stitch record
scan-shift:
	$(PYTHON) flow/checks/scan_shift.py $(FINAL_DIR)/chough_ctx.v $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)

# a copy of the final netlist with two SI inputs swapped in one chain must fail in simulation
scan-shift-case:
	@mkdir -p $(SCAN_CASE_DIR)
	$(PYTHON) tests/cases/scan_swap.py $(FINAL_DIR)/chough_ctx.v $(SCAN_CHAINS) $(SCAN_CASE_DIR)/chough_ctx.v
	@if $(PYTHON) flow/checks/scan_shift.py $(SCAN_CASE_DIR)/chough_ctx.v $(SCAN_CHAINS) $(SCAN_CASE_DIR) > $(SCAN_CASE_DIR)/check.log 2>&1; then \
	  echo "FAIL scan-shift-case: the swapped chain passed"; exit 1; \
	elif grep -q '^FAIL chain [0-9]* shift' $(SCAN_CASE_DIR)/check.log; then \
	  grep '^FAIL' $(SCAN_CASE_DIR)/check.log; \
	  echo "PASS scan-shift-case: the check fails on a swapped chain"; \
	else \
	  tail -3 $(SCAN_CASE_DIR)/check.log; \
	  echo "FAIL scan-shift-case: the check failed before the shift was simulated"; exit 1; \
	fi
