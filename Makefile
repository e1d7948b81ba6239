SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/chough_ctx.toml

export ROOT BUILD

.PHONY: all help ci signoff
all: final

help:
	@echo "targets: kit synth floorplan place cts route final views handoff views-check port-clock clock-slew ci signoff bench model"

include flow/flow.mk
include tb/bench.mk
include model/model.mk
include flow/scan_shift.mk

# four-state reset check on the RTL in Icarus
RTL_LIST = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: four-state
four-state:
	@mkdir -p $(BUILD)/four_state
	iverilog -g2012 -o $(BUILD)/four_state/sim.vvp -s ctx_four_state_tb $(RTL_LIST) tb/ctx_four_state_tb.sv 2> $(BUILD)/four_state/compile.log
	vvp -n $(BUILD)/four_state/sim.vvp $(FOUR_STATE_ARGS) | tee $(BUILD)/four_state/run.log
	@grep -q '^FOUR-STATE PASS' $(BUILD)/four_state/run.log

# the landing checks: bench, coverage and mutants, own checks, flow through placement
# The checks on the RTL and the flow through placement share nothing, so
# they run side by side, each with part of the machine.
CI_JOBS ?= 6

.PHONY: ci-function
ci:
	$(MAKE) -j 2 --output-sync=recurse ci-function ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/chough_ctx.odb

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci
	$(MAKE) bench-case
	$(MAKE) bench-xing
	$(MAKE) bench-xing-case
	$(MAKE) four-state
	$(PYTHON) -m pytest -q tests

# the whole build from the kit to GDS, then sign-off and the project's own checks
# Every own check runs even when one before it fails. The hand-off set and its
# checks come after sign-off, because the feed-point currents are taken from
# its IR analysis.
SIGNOFF_JOBS ?= 8
OWN_CHECKS := four-state place-checks scan-shift scan-shift-case final-checks final-checks-case clock-slew clock-slew-case
HANDOFF_CHECKS := handoff views-check views-check-case

signoff:
	$(MAKE) final
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status
