CTS_DIR ?= $(BUILD)/cts
ROUTE_DIR ?= $(BUILD)/route
ECO_DIR ?= $(BUILD)/eco
HOLD_DIR ?= $(BUILD)/hold_trim
FINAL_DIR ?= $(BUILD)/final
PLACE_DIR ?= $(BUILD)/place
BACKEND_THREADS ?= 8
OPENROAD ?= openroad -no_init -exit
CORNER_NAMES := SS TT FF

BACKEND_TCL := flow/config.tcl flow/backend.tcl flow/chough_ctx.func.sdc flow/chough_ctx.common.sdc

export CTS_DIR ROUTE_DIR ECO_DIR HOLD_DIR FINAL_DIR PLACE_DIR

.PHONY: cts route eco hold-trim final views feeds

# clock trees and timing repair
cts: $(CTS_DIR)/chough_ctx.odb

$(CTS_DIR)/chough_ctx.odb: $(PLACE_DIR)/chough_ctx.odb flow/cts.tcl flow/clock_tree.tcl $(BACKEND_TCL)
	@mkdir -p $(@D)
	$(OPENROAD) -threads $(BACKEND_THREADS) -log $(@D)/cts.log flow/cts.tcl

# global and detailed routing with fill
route: $(ROUTE_DIR)/chough_ctx.odb

$(ROUTE_DIR)/chough_ctx.odb: $(CTS_DIR)/chough_ctx.odb flow/route.tcl $(BACKEND_TCL)
	@mkdir -p $(@D)
	$(OPENROAD) -threads $(BACKEND_THREADS) -log $(@D)/route.log flow/route.tcl

# last repairs on the routed database
eco: $(ECO_DIR)/chough_ctx.odb

$(ECO_DIR)/chough_ctx.odb: $(ROUTE_DIR)/chough_ctx.odb flow/eco.tcl $(BACKEND_TCL)
	@mkdir -p $(@D)
	$(OPENROAD) -threads $(BACKEND_THREADS) -log $(@D)/eco.log flow/eco.tcl

# hold trim by threshold voltage at the fast corner, timed as sign-off times
# it, one mode after the other; no wire moves
hold-trim: $(HOLD_DIR)/chough_ctx.odb

$(HOLD_DIR)/chough_ctx.odb: $(ECO_DIR)/chough_ctx.odb flow/hold_trim.tcl flow/chough_ctx.shift.sdc $(BACKEND_TCL)
	@mkdir -p $(@D)
	MODE=func INPUT_DB=$(ECO_DIR)/chough_ctx.odb SPEF=$(ECO_DIR)/after.spef \
	  $(OPENROAD) -threads $(BACKEND_THREADS) -log $(@D)/func.log flow/hold_trim.tcl
	MODE=shift INPUT_DB=$(@D)/func.odb SPEF=$(ECO_DIR)/after.spef \
	  $(OPENROAD) -threads $(BACKEND_THREADS) -log $(@D)/shift.log flow/hold_trim.tcl
	cp $(@D)/shift.odb $@

# final database, GDS, netlist, constraints and abstract
final: $(FINAL_DIR)/chough_ctx.gds views

$(FINAL_DIR)/chough_ctx.gds: $(HOLD_DIR)/chough_ctx.odb $(FLOORPLAN_DIR)/power_sources.toml flow/final.tcl flow/stream_gds.py $(BACKEND_TCL)
	@mkdir -p $(@D)
	$(OPENROAD) -threads $(BACKEND_THREADS) -log $(@D)/final.log flow/final.tcl

# final layout picture with the upper straps, feed points and units
.PHONY: layout-picture
layout-picture: $(FINAL_DIR)/layout.png

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/chough_ctx.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DB=$(FINAL_DIR)/chough_ctx.odb OUT=$(@D) FEED_POINTS=$(FLOORPLAN_DIR)/power_sources.toml \
	  $(OPENROAD) -threads $(BACKEND_THREADS) -log $(@D)/picture.log flow/picture.tcl

# Liberty and SPEF, one session a corner, then each mode's written SDC
# Each corner has a late model and an early one, which differ only in their
# clock-to-output arcs. Both come from the late model's recipe.
MODE_NAMES := func shift
MODE_SDCS := $(foreach mode,$(MODE_NAMES),$(FINAL_DIR)/chough_ctx.$(mode).sdc)
LATE_MODELS := $(foreach corner,$(CORNER_NAMES),$(FINAL_DIR)/chough_ctx_$(corner).lib)
EARLY_MODELS := $(foreach corner,$(CORNER_NAMES),$(FINAL_DIR)/chough_ctx_$(corner)_early.lib)

views: $(LATE_MODELS) $(EARLY_MODELS) $(MODE_SDCS)

$(LATE_MODELS): $(FINAL_DIR)/chough_ctx_%.lib: $(FINAL_DIR)/chough_ctx.gds flow/model_ocv.py
	CORNER=$* $(OPENROAD) -threads $(BACKEND_THREADS) -log $(FINAL_DIR)/views_$*.log flow/final.tcl
	$(PYTHON) flow/model_ocv.py $(FINAL_DIR)/models/chough_ctx_$*.lib $(FINAL_DIR)/models/chough_ctx_$*.ports.tsv \
	  $@ $(FINAL_DIR)/chough_ctx_$*_early.lib

$(EARLY_MODELS): $(FINAL_DIR)/chough_ctx_%_early.lib: $(FINAL_DIR)/chough_ctx_%.lib
	@test -s $@ || { echo "$@ was not written beside $<"; exit 1; }

$(MODE_SDCS): $(FINAL_DIR)/chough_ctx.%.sdc: $(FINAL_DIR)/chough_ctx_SS.lib flow/chough_ctx.%.sdc
	MODE=$* $(OPENROAD) -threads $(BACKEND_THREADS) -log $(FINAL_DIR)/sdc_$*.log flow/final.tcl

# feed-point currents from sign-off's static IR analysis at the workload's power
SIGNOFF_DIR ?= $(ROOT)/build/signoff/chough_ctx
FEEDS := $(FINAL_DIR)/chough_ctx.feeds.csv

.PHONY: handoff views-check views-check-case
feeds: $(FEEDS)

$(FEEDS): $(FLOORPLAN_DIR)/power_sources.toml $(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv flow/feed_currents.py
	$(PYTHON) flow/feed_currents.py $(FLOORPLAN_DIR)/power_sources.toml $(SIGNOFF_DIR)/ir $@

# the whole hand-off set: GDS, LEF, Liberty, netlist, SPEF, SDC and feed points
handoff: final feeds

# views against the flat block and the interface
VIEWS_CHECK_DIR := $(BUILD)/views_check

views-check: handoff
	$(PYTHON) flow/checks/views.py $(FINAL_DIR) doc/interface.rst $(VIEWS_CHECK_DIR)

# a copy of the views with a pin on the wrong edge and layer, one setup arc
# 60 ps short and one early clock-to-output arc 60 ps long must fail on all
# three findings, and one without the FF model must fail
VIEWS_CASE_DIR := $(BUILD)/views_case

views-check-case: handoff
	$(PYTHON) tests/cases/damaged_views.py $(FINAL_DIR) $(VIEWS_CASE_DIR)/final
	@if $(PYTHON) flow/checks/views.py $(VIEWS_CASE_DIR)/final doc/interface.rst $(VIEWS_CASE_DIR)/check > $(VIEWS_CASE_DIR)/check.log 2>&1; then \
	  echo "FAIL views-check-case: the damaged views passed"; exit 1; \
	elif grep -q '^FAIL lef: host_req_hdr_valid' $(VIEWS_CASE_DIR)/check.log \
	  && grep -q '^FAIL timing SS: setup reads better .* at fab_rsp_hdr_valid (' $(VIEWS_CASE_DIR)/check.log \
	  && grep -q '^FAIL timing SS: clock-to-output min reads better .* at fab_req_hdr_valid (' $(VIEWS_CASE_DIR)/check.log; then \
	  echo "PASS views-check-case: the check fails on the moved pin, the short setup arc and the long early arc"; \
	else echo "FAIL views-check-case: the check failed, but not on every damaged view"; cat $(VIEWS_CASE_DIR)/check.log; exit 1; fi
	rm -rf $(VIEWS_CASE_DIR)/missing && mkdir -p $(VIEWS_CASE_DIR)/missing
	for view in $(FINAL_DIR)/*; do [ "$${view##*/}" = chough_ctx_FF.lib ] || ln -s $$(realpath $$view) $(VIEWS_CASE_DIR)/missing/; done
	@if $(PYTHON) flow/checks/views.py $(VIEWS_CASE_DIR)/missing doc/interface.rst $(VIEWS_CASE_DIR)/check_missing > $(VIEWS_CASE_DIR)/missing.log 2>&1; then \
	  echo "FAIL views-check-case: views without the FF model passed"; exit 1; \
	elif grep -q '^FAIL views: .*chough_ctx_FF.lib is missing' $(VIEWS_CASE_DIR)/missing.log; then \
	  echo "PASS views-check-case: the check fails without the FF model"; \
	else echo "FAIL views-check-case: the check failed, but not on the missing model"; cat $(VIEWS_CASE_DIR)/missing.log; exit 1; fi

# SLVT share and nothing above M7, on the final database and GDS
KIT_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: final-checks final-checks-case
final-checks: $(FINAL_DIR)/chough_ctx.gds
	PYTHONPATH=flow/checks openroad -python -exit flow/checks/final.py $(FINAL_DIR)/chough_ctx.odb $< $(KIT_LAYER_MAP)

# a copy of the final GDS with one M8 rectangle must fail
final-checks-case: $(FINAL_DIR)/chough_ctx.gds
	openroad -python -exit tests/cases/upper_metal.py $< $(FINAL_DIR)/upper_metal.gds
	@if PYTHONPATH=flow/checks openroad -python -exit flow/checks/final.py $(FINAL_DIR)/chough_ctx.odb $(FINAL_DIR)/upper_metal.gds $(KIT_LAYER_MAP); then \
	  echo "FAIL final-checks-case: a shape on M8 passed"; exit 1; \
	else echo "PASS final-checks-case: the check fails on a shape on M8"; fi

# clock-path slew at every tree pin, each corner in each mode, on the final layout
CLOCK_SLEW_DIR := $(BUILD)/clock_slew
CLOCK_SLEW_RUNS := $(foreach mode,$(MODE_NAMES),$(foreach corner,$(CORNER_NAMES),$(mode)_$(corner)))
clock_slew_run = MODE=$(1) CORNER=$(2) DB=$(FINAL_DIR)/chough_ctx.odb PARASITICS=$(FINAL_DIR)/chough_ctx_$(2).spef \
  $(OPENROAD) -threads 1 flow/checks/clock_slew.tcl > $(CLOCK_SLEW_DIR)/$(3).log 2>&1

.PHONY: clock-slew clock-slew-case
clock-slew: $(FINAL_DIR)/chough_ctx.gds views
	@rm -rf $(CLOCK_SLEW_DIR) && mkdir -p $(CLOCK_SLEW_DIR)
	@for run in $(CLOCK_SLEW_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  ( $(call clock_slew_run,$$mode,$$corner,$$run); echo $$? > $(CLOCK_SLEW_DIR)/$$run.rc ) & \
	done; wait
	@status=0; for run in $(CLOCK_SLEW_RUNS); do \
	  verdict=$$(grep -E '^(PASS|FAIL) clock_slew' $(CLOCK_SLEW_DIR)/$$run.log | tail -1); \
	  echo "$${verdict:-FAIL clock_slew $$run: no verdict in $(CLOCK_SLEW_DIR)/$$run.log}"; \
	  grep -E '^(over|no slew):' $(CLOCK_SLEW_DIR)/$$run.log | head -5; \
	  case "$$verdict" in PASS*) [ "$$(cat $(CLOCK_SLEW_DIR)/$$run.rc)" = 0 ] || status=1 ;; *) status=1 ;; esac; \
	done; \
	for mode in $(MODE_NAMES); do \
	  grep -q '^set_max_transition .*-clock_path' $(FINAL_DIR)/chough_ctx.$$mode.sdc \
	    && echo "PASS clock_slew $$mode: the written SDC carries the clock-path limit" \
	    || { echo "FAIL clock_slew $$mode: the written SDC carries no clock-path limit"; status=1; }; \
	done; exit $$status

# a clock-path limit of 10 ps on top of the functional SDC must fail at SS
clock-slew-case: $(FINAL_DIR)/chough_ctx.gds views
	@mkdir -p $(CLOCK_SLEW_DIR)
	@if EXTRA_SDC=tests/cases/tight_clock_slew.sdc $(call clock_slew_run,func,SS,case); then \
	  echo "FAIL clock-slew-case: a 10 ps clock-path limit passed"; exit 1; \
	elif grep -q '^FAIL clock_slew func SS: .* limit 10.0 ps, [1-9][0-9]* over' $(CLOCK_SLEW_DIR)/case.log; then \
	  grep -E '^FAIL clock_slew' $(CLOCK_SLEW_DIR)/case.log; \
	  echo "PASS clock-slew-case: the check fails on a 10 ps clock-path limit"; \
	else echo "FAIL clock-slew-case: the check failed, but not on pins over the limit"; tail -5 $(CLOCK_SLEW_DIR)/case.log; exit 1; fi

# static drop split by layer and via level, for the nets of a sign-off run
# IR_RECORD holds the drop scripts that sign-off ran, and IR_ODB can name
# another database than the one they read. A placed database lacks the clock
# tree and the later buffers, so IR_PARTIAL=1 lets their power drop out, and
# the report says how much.
IR_RECORD ?= $(ROOT)/build/signoff/chough_ctx/ir
IR_ODB ?=
IR_PARTIAL ?=
IR_DIR ?= $(BUILD)/ir
IR_NETS := VDD VSS

.PHONY: ir-report
ir-report: $(foreach net,$(IR_NETS),$(IR_DIR)/$(net).split.txt $(IR_DIR)/$(net).map.png)

$(IR_DIR)/%.split.txt: $(IR_RECORD)/%.tcl flow/checks/ir_grid.tcl flow/checks/ir_split.py
	@mkdir -p $(@D)
	IR_SCRIPT=$< IR_DECK=$(IR_DIR)/$*.sp ODB=$(IR_ODB) \
	  $(OPENROAD) -threads $(THREADS) -log $(IR_DIR)/$*.log flow/checks/ir_grid.tcl
	OPENBLAS_NUM_THREADS=$(THREADS) OMP_NUM_THREADS=$(THREADS) \
	  $(PYTHON) flow/checks/ir_split.py --settings $< --deck $(IR_DIR)/$*.sp \
	  --voltages $(IR_DIR)/$*.sp.voltage.csv --report $@ --nodes $(IR_DIR)/$*.nodes.npz \
	  $(if $(IR_PARTIAL),--partial)

$(IR_DIR)/%.map.png: $(IR_DIR)/%.split.txt flow/checks/ir_map.py
	$(PYTHON) flow/checks/ir_map.py --nodes $(IR_DIR)/$*.nodes.npz --shapes $(IR_DIR)/$*.sp.shapes --out $@

# early drop of a database (global route or later) with a sign-off run's
# powers, the grid of the database or one given as IR_TRIAL_GRID
IR_TRIAL_DB ?= $(ROUTE_DIR)/chough_ctx.global.odb
IR_TRIAL_POWERS ?= $(ROOT)/build/signoff/chough_ctx/ir/VDD.tcl
IR_TRIAL_GRID ?=
IR_TRIAL_DIR ?= $(BUILD)/ir_trial

.PHONY: ir-trial ir-trial-case
ir-trial:
	@mkdir -p $(BUILD)
	DB=$(IR_TRIAL_DB) POWER_SCRIPT=$(IR_TRIAL_POWERS) FEEDS=$(FLOORPLAN_DIR)/power_sources.toml \
	  GRID=$(IR_TRIAL_GRID) OUT=$(IR_TRIAL_DIR) \
	  $(OPENROAD) -threads 1 -log $(IR_TRIAL_DIR).log flow/checks/ir_trial.tcl
	@grep -E 'Net  |Percentage' $(IR_TRIAL_DIR).log

# a copy of a sign-off run's drop script for ir-trial, in which the SRAM
# clock pins of the instances in IR_GATE draw power only in the cycles that
# their enables select, and those in IR_STOP draw none
IR_GATE ?= *
IR_STOP ?=
IR_GATED_POWERS ?= $(BUILD)/ir_gated/VDD.tcl
SRAM_LIBS := $(foreach master,fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

.PHONY: ir-gated-powers
ir-gated-powers:
	@mkdir -p $(dir $(IR_GATED_POWERS))
	$(PYTHON) flow/checks/gated_powers.py $(SIGNOFF_DIR)/ir/VDD.tcl $(SIGNOFF_DIR)/activity/activity.tcl \
	  $(SIGNOFF_DIR)/power/instances.tsv $(IR_GATED_POWERS) --liberty $(SRAM_LIBS) \
	  $(foreach pattern,$(IR_GATE),--gate '$(pattern)') $(foreach pattern,$(IR_STOP),--stop '$(pattern)')

# without its feed points the trial must stop
ir-trial-case:
	@mkdir -p $(BUILD)
	@if DB=$(IR_TRIAL_DB) POWER_SCRIPT=$(IR_TRIAL_POWERS) FEEDS=$(BUILD)/no_such_feeds.toml OUT=$(IR_TRIAL_DIR)_case \
	  $(OPENROAD) -threads 1 flow/checks/ir_trial.tcl > $(IR_TRIAL_DIR)_case.log 2>&1; then \
	  echo "FAIL ir-trial-case: the trial ran without feed points"; exit 1; \
	elif grep -q 'FLW-0150' $(IR_TRIAL_DIR)_case.log; then echo "PASS ir-trial-case: the trial stops without feed points"; \
	else echo "FAIL ir-trial-case: the trial stopped for another reason"; exit 1; fi

# port register arrivals against the clock's mean, one session a corner,
# from a plain global route of the tree stage's database (or from the
# database and SPEF named by PORT_CLOCK_DB and PORT_CLOCK_PARASITICS)
PORT_CLOCK_DIR ?= $(BUILD)/port_clock
PORT_CLOCK_DB ?= $(PORT_CLOCK_DIR)/global.odb
PORT_CLOCK_PARASITICS ?= global
PORT_CLOCK_TRACE ?= u_core.beat_data[38]_reg

.PHONY: port-clock port-clock-case
$(PORT_CLOCK_DIR)/global.odb: $(CTS_DIR)/chough_ctx.odb flow/checks/trial_route.tcl $(BACKEND_TCL)
	@mkdir -p $(@D)
	DB=$< OUT=$@ $(OPENROAD) -threads $(BACKEND_THREADS) -log $(@D)/trial_route.log flow/checks/trial_route.tcl

port-clock: $(PORT_CLOCK_DB)
	@mkdir -p $(PORT_CLOCK_DIR)
	for corner in $(CORNER_NAMES); do \
	  CORNER=$$corner DB=$(PORT_CLOCK_DB) PARASITICS=$(PORT_CLOCK_PARASITICS) REPORT=$(PORT_CLOCK_DIR)/$$corner.txt \
	    TRACE='$(PORT_CLOCK_TRACE)' $(OPENROAD) -threads 1 -log $(PORT_CLOCK_DIR)/$$corner.log flow/checks/port_clock.tcl || exit 1; \
	done

# with a SPEF that does not exist the report must stop
port-clock-case: $(PORT_CLOCK_DB)
	@mkdir -p $(PORT_CLOCK_DIR)
	@if CORNER=SS DB=$(PORT_CLOCK_DB) PARASITICS=$(PORT_CLOCK_DIR)/no_such.spef REPORT=$(PORT_CLOCK_DIR)/case.txt \
	  $(OPENROAD) -threads 1 flow/checks/port_clock.tcl > $(PORT_CLOCK_DIR)/case.log 2>&1; then \
	  echo "FAIL port-clock-case: the report ran without parasitics"; exit 1; \
	elif grep -q 'FLW-0161' $(PORT_CLOCK_DIR)/case.log; then echo "PASS port-clock-case: the report stops without parasitics"; \
	else echo "FAIL port-clock-case: the report stopped for another reason"; exit 1; fi
