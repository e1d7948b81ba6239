TB_BUILD := $(BUILD)/tb
TB_SOURCES := tb/ctx_tb_pkg.sv tb/chough_ctx_tb.sv
TB_INCLUDES := tb/ctx_tb_tests.svh
TB_THREADS ?= 4

# read from design.json so that the quick runs match the sign-off runs
TB_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_RUNS = $(shell $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' ',')

TB_FLAGS = --binary --timing --timescale 1ns/1ps --top-module chough_ctx_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN \
  --build-jobs $(TB_THREADS) -CFLAGS -O1 --output-split-cfuncs 1000 -Itb

.PHONY: bench bench-quick bench-build bench-case

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(TB_THREADS)

bench-build: $(TB_BUILD)/obj/bench

$(TB_BUILD)/obj/bench: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL) design.json
	@mkdir -p $(TB_BUILD)
	@echo "building the testbench in $(TB_BUILD)"
	@verilator $(TB_FLAGS) -Irtl --Mdir $(TB_BUILD)/obj -o bench \
	  $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 || (grep -m 5 '%Error' $(TB_BUILD)/build.log; exit 1)

# every run of design.json, one after another, with the clk_fab period that signoff adds
bench-quick: $(TB_BUILD)/obj/bench
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr ',=+' '_-_' | sed 's/^_//'); \
	  $(TB_BUILD)/obj/bench $$args +period_ns=1 > $(TB_BUILD)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/$$name.log | tail -1); \
	  cpu=$$(grep -oE 'cpu [0-9.]+ s' $(TB_BUILD)/$$name.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} ($$cpu)"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# copies of the RTL with one fault each, which must fail the named run with the named error
#   retry_group_found: the retry engine's group search always reports a pending group
#   fabric_up_late: host_fabric_up falls one clk_host cycle late after either reset
BENCH_CASE_DIR := $(BUILD)/bench_case
bench_case_run = $(shell $(PYTHON) -c 'import json; print(next(run for run in json.load(open("design.json"))["bench"]["plusargs"] if "$(1)" in run))')

# $(1) patch in tests/cases, $(2) part of the run's plusargs, $(3) part of the expected error
define bench_case
	@rm -rf $(BENCH_CASE_DIR)/$(1)
	@mkdir -p $(BENCH_CASE_DIR)/$(1)
	@cp -r rtl $(BENCH_CASE_DIR)/$(1)/rtl
	patch -s -d $(BENCH_CASE_DIR)/$(1) -p1 < tests/cases/$(1).patch
	@verilator $(TB_FLAGS) -I$(BENCH_CASE_DIR)/$(1)/rtl --Mdir $(BENCH_CASE_DIR)/$(1)/obj -o bench \
	  $(addprefix $(BENCH_CASE_DIR)/$(1)/,$(TB_RTL)) $(TB_SOURCES) > $(BENCH_CASE_DIR)/$(1)/build.log 2>&1 || (grep -m 5 '%Error' $(BENCH_CASE_DIR)/$(1)/build.log; exit 1)
	@$(BENCH_CASE_DIR)/$(1)/obj/bench $(call bench_case_run,$(2)) +period_ns=1 > $(BENCH_CASE_DIR)/$(1)/run.log 2>&1; \
	if grep -q '^BENCH PASS' $(BENCH_CASE_DIR)/$(1)/run.log; then \
	  echo "FAIL bench-case $(1): the bench passed"; exit 1; \
	elif grep -q '$(3)' $(BENCH_CASE_DIR)/$(1)/run.log; then \
	  grep -m 2 '$(3)' $(BENCH_CASE_DIR)/$(1)/run.log; \
	  echo "PASS bench-case $(1): the bench fails with '$(3)'"; \
	else \
	  tail -3 $(BENCH_CASE_DIR)/$(1)/run.log; \
	  echo "FAIL bench-case $(1): the bench failed, but not with '$(3)'"; exit 1; \
	fi
endef

bench-case:
	$(call bench_case,retry_group_found,test=generations,cycles after its NAK)
	$(call bench_case,fabric_up_late,reset=fab,host port open during rst_fab_n)

# the reset control, ingress and response return units alone with a model of the core
XING_BUILD := $(BUILD)/xing
XING_RUNS := throughput fab_reset host_reset overlap split short_init

# $(1) folder holding rtl/, $(2) build folder
define xing_build
	@mkdir -p $(2)
	@verilator $(TB_FLAGS:chough_ctx_tb=ctx_xing_tb) -I$(1)/rtl --Mdir $(2)/obj -o xing \
	  $(addprefix $(1)/,$(TB_RTL)) tb/ctx_xing_tb.sv > $(2)/build.log 2>&1 || (grep -m 5 '%Error' $(2)/build.log; exit 1)
endef

.PHONY: bench-xing bench-xing-case

bench-xing:
	$(call xing_build,.,$(XING_BUILD))
	@failed=0; \
	for run in $(XING_RUNS); do \
	  $(XING_BUILD)/obj/xing +test=$$run > $(XING_BUILD)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(XING_BUILD)/$$run.log | tail -1); \
	  echo "ctx_xing_tb +test=$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	grep -h '^FIGURE' $(XING_BUILD)/*.log; \
	exit $$failed

# pointers cleared by a side that sees its own reset alone must fail the overlapping resets
XING_CASE_DIR := $(BUILD)/xing_case

bench-xing-case:
	@rm -rf $(XING_CASE_DIR)
	@mkdir -p $(XING_CASE_DIR)
	@cp -r rtl $(XING_CASE_DIR)/rtl
	patch -s -d $(XING_CASE_DIR) -p1 < tests/cases/one_side_clear.patch
	$(call xing_build,$(XING_CASE_DIR),$(XING_CASE_DIR))
	@$(XING_CASE_DIR)/obj/xing +test=overlap > $(XING_CASE_DIR)/overlap.log 2>&1; \
	if grep -q '^BENCH PASS' $(XING_CASE_DIR)/overlap.log; then \
	  echo "FAIL bench-xing-case: the overlap run passed with one-sided clears"; exit 1; \
	elif grep -q '^BENCH FAIL at' $(XING_CASE_DIR)/overlap.log; then \
	  grep -m 2 '^BENCH FAIL at' $(XING_CASE_DIR)/overlap.log; \
	  echo "PASS bench-xing-case: the overlap run fails with one-sided clears"; \
	else \
	  tail -3 $(XING_CASE_DIR)/overlap.log; \
	  echo "FAIL bench-xing-case: no verdict from the overlap run"; exit 1; \
	fi
