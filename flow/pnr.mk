FLOORPLAN_DIR ?= $(BUILD)/floorplan
PLACE_DIR ?= $(BUILD)/place
PLACE_THREADS ?= 8
OPENROAD ?= openroad -no_init -exit

FLOORPLAN_TCL := flow/config.tcl flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_TCL := flow/config.tcl flow/place.tcl flow/scan.tcl flow/chough_ctx.func.sdc flow/chough_ctx.common.sdc

export FLOORPLAN_DIR PLACE_DIR

.PHONY: floorplan place pictures place-checks ci-flow

# outline, macros, pins, taps and grid
floorplan: $(FLOORPLAN_DIR)/chough_ctx.odb

$(FLOORPLAN_DIR)/chough_ctx.odb: $(SYNTH_DIR)/chough_ctx.synth.v $(KIT_DIR)/kit.sha256 $(FLOORPLAN_TCL)
	@mkdir -p $(@D)
	NETLIST=$< $(OPENROAD) -threads $(THREADS) -log $(@D)/floorplan.log flow/floorplan.tcl

# placement with scan stitching
place: $(PLACE_DIR)/chough_ctx.odb

$(PLACE_DIR)/chough_ctx.odb: $(FLOORPLAN_DIR)/chough_ctx.odb $(PLACE_TCL)
	@mkdir -p $(@D)
	$(OPENROAD) -threads $(PLACE_THREADS) -log $(@D)/place.log flow/place.tcl

# layout picture and one global route for the congestion map
pictures: $(PLACE_DIR)/congestion.png

$(PLACE_DIR)/congestion.png: $(PLACE_DIR)/chough_ctx.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DB=$< OUT=$(@D) CONGESTION=1 FEED_POINTS=$(FLOORPLAN_DIR)/power_sources.toml \
	  $(OPENROAD) -threads $(THREADS) -log $(@D)/picture.log flow/picture.tcl

# floorplan and scan targets on the placed design
place-checks: $(PLACE_DIR)/chough_ctx.odb
	openroad -python -exit flow/checks/floorplan.py $(FLOORPLAN_DIR)/chough_ctx.odb $<
	openroad -python -exit flow/checks/scan.py $<

# synthesis through global placement, for CI
ci-flow: place-checks pictures
include flow/backend.mk
