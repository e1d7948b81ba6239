CTS_DIR ?= $(BUILD)/cts
ROUTE_DIR ?= $(BUILD)/route
ECO_DIR ?= $(BUILD)/eco
FINAL_DIR ?= $(BUILD)/final
PLACE_DIR ?= $(BUILD)/place
BACKEND_THREADS ?= 8
OPENROAD ?= openroad -no_init -exit
CORNER_NAMES := SS TT FF

BACKEND_TCL := flow/config.tcl flow/backend.tcl flow/chough_ctx.func.sdc flow/chough_ctx.common.sdc

export CTS_DIR ROUTE_DIR ECO_DIR FINAL_DIR PLACE_DIR

.PHONY: cts route eco final views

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

# final database, GDS, netlist, constraints and abstract
final: $(FINAL_DIR)/chough_ctx.gds views

$(FINAL_DIR)/chough_ctx.gds: $(ECO_DIR)/chough_ctx.odb flow/final.tcl flow/stream_gds.py $(BACKEND_TCL)
	@mkdir -p $(@D)
	$(OPENROAD) -threads $(BACKEND_THREADS) -log $(@D)/final.log flow/final.tcl

# final layout picture with the upper straps, feed points and units
.PHONY: layout-picture
layout-picture: $(FINAL_DIR)/layout.png

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/chough_ctx.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DB=$(FINAL_DIR)/chough_ctx.odb OUT=$(@D) FEED_POINTS=$(FLOORPLAN_DIR)/power_sources.toml \
	  $(OPENROAD) -threads $(BACKEND_THREADS) -log $(@D)/picture.log flow/picture.tcl

# Liberty and SPEF, one session a corner
views: $(foreach corner,$(CORNER_NAMES),$(FINAL_DIR)/chough_ctx_$(corner).lib)

$(FINAL_DIR)/chough_ctx_%.lib: $(FINAL_DIR)/chough_ctx.gds
	CORNER=$* $(OPENROAD) -threads $(BACKEND_THREADS) -log $(FINAL_DIR)/views_$*.log flow/final.tcl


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
