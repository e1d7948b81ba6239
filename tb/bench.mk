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

# a copy of the RTL whose retry group search always reports a pending group
# must fail the generations run on replay timing
BENCH_CASE_DIR := $(BUILD)/bench_case
BENCH_CASE_RUN = $(shell $(PYTHON) -c 'import json; print(next(run for run in json.load(open("design.json"))["bench"]["plusargs"] if "test=generations" in run))')

bench-case:
	@rm -rf $(BENCH_CASE_DIR)
	@mkdir -p $(BENCH_CASE_DIR)
	@cp -r rtl $(BENCH_CASE_DIR)/rtl
	patch -s -d $(BENCH_CASE_DIR) -p1 < tests/cases/retry_group_found.patch
	@verilator $(TB_FLAGS) -I$(BENCH_CASE_DIR)/rtl --Mdir $(BENCH_CASE_DIR)/obj -o bench \
	  $(addprefix $(BENCH_CASE_DIR)/,$(TB_RTL)) $(TB_SOURCES) > $(BENCH_CASE_DIR)/build.log 2>&1 || (grep -m 5 '%Error' $(BENCH_CASE_DIR)/build.log; exit 1)
	@$(BENCH_CASE_DIR)/obj/bench $(BENCH_CASE_RUN) +period_ns=1 > $(BENCH_CASE_DIR)/run.log 2>&1; \
	if grep -q '^BENCH PASS' $(BENCH_CASE_DIR)/run.log; then \
	  echo "FAIL bench-case: the bench passed with the group search stuck"; exit 1; \
	elif grep -q 'cycles after its NAK' $(BENCH_CASE_DIR)/run.log; then \
	  grep -m 2 'cycles after its NAK' $(BENCH_CASE_DIR)/run.log; \
	  echo "PASS bench-case: the replay timing check fails with the group search stuck"; \
	else \
	  tail -3 $(BENCH_CASE_DIR)/run.log; \
	  echo "FAIL bench-case: the bench failed, but not on replay timing"; exit 1; \
	fi
