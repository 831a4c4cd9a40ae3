# ============================================================================
# route.mk  Clock tree, routing, finishing and hand-off stages
# ============================================================================

CTS_DIR    := $(BUILD_DIR)/cts
ROUTE_DIR  := $(BUILD_DIR)/route
FINISH_DIR := $(BUILD_DIR)/finish

ROUTE_COMMON := flow/settings.tcl flow/checks.tcl

CTS_DB        := $(CTS_DIR)/$(TOP).cts.odb
ROUTED_DB     := $(ROUTE_DIR)/$(TOP).routed.odb
ECO_DB        := $(ROUTE_DIR)/$(TOP).eco.odb
FINAL_DB      := $(FINISH_DIR)/$(TOP).final.odb
FINAL_NETLIST := $(FINISH_DIR)/$(TOP).final.v
VIEW_CORNERS  := slow typical fast
TIMING_VIEWS  := $(foreach corner,$(VIEW_CORNERS),$(FINISH_DIR)/$(TOP)_$(corner).lib)
FINAL_PICTURE := $(ROUTE_DIR)/$(TOP).png
FLOOR_PICTURE := $(ROUTE_DIR)/$(TOP).floorplan.png
# The clock report reads the views' extraction, which is sign-off's. An
# empty CLOCK_SPEF extracts the layout in the report itself.
CLOCK_SPEF    ?= $(FINISH_DIR)/$(TOP).extracted.spef
CLOCK_REPORT  := CHECK_DEF=$(ROUTED_DEF) CLOCK_SPEF=$(CLOCK_SPEF) $(PNR) scripts/clock_report.tcl
SCAN_SHIFT    := SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
                 SCAN_BUILD_DIR=$(BUILD_DIR)/scan scripts/scan_shift.sh

# layout_stage SCRIPT,LOG,PREFIX
define layout_stage
	@mkdir -p $(@D)
	$(PNR) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
	@grep -h "^FLOW\|^$(3):" $(2) || true
endef

.PHONY: cts route eco finish views gds picture clock-report

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha256: flow/cts.tcl $(ROUTE_COMMON) $(PLACED_DB) $(SDC_FUNC) FORCE
	$(call content_stamp,$(LIB_FILES_SLOW) $(LIB_FILES_FAST) $(MACRO_LIB) $(DONT_USE_CELLS))

$(CTS_DB) $(CTS_DIR)/$(TOP).cts.def &: $(CTS_DIR)/inputs.sha256
	$(call layout_stage,flow/cts.tcl,$(CTS_DIR)/cts.log,cts)

# ----------------------------------------------------------------------------
# Routing and repair rounds
# ----------------------------------------------------------------------------
route: $(ROUTED_DB)

$(ROUTE_DIR)/inputs.sha256: flow/route.tcl $(ROUTE_COMMON) $(CTS_DB) FORCE
	$(call content_stamp,$(LIB_FILES_SLOW) $(LIB_FILES_FAST) $(MACRO_LIB) $(DONT_USE_CELLS))

$(ROUTED_DB) $(ROUTE_DIR)/$(TOP).routed.def &: $(ROUTE_DIR)/inputs.sha256
	$(call layout_stage,flow/route.tcl,$(ROUTE_DIR)/route.log,route)

eco: $(ECO_DB)

$(ROUTE_DIR)/eco_inputs.sha256: flow/eco.tcl $(ROUTE_COMMON) $(ROUTED_DB) FORCE
	$(call content_stamp,$(LIB_FILES_SLOW) $(LIB_FILES_FAST) $(MACRO_LIB) $(DONT_USE_CELLS))

$(ECO_DB) $(ROUTE_DIR)/$(TOP).eco.def &: $(ROUTE_DIR)/eco_inputs.sha256
	$(call layout_stage,flow/eco.tcl,$(ROUTE_DIR)/eco.log,eco)

# ----------------------------------------------------------------------------
# Finishing and hand-off views
# ----------------------------------------------------------------------------
finish: $(ROUTED_DEF) views

$(FINISH_DIR)/inputs.sha256: flow/finish.tcl $(ROUTE_COMMON) $(ECO_DB) $(SDC_FUNC) FORCE
	$(call content_stamp,$(LIB_FILES_SLOW) $(LIB_FILES_FAST) $(MACRO_LIB))

$(ROUTED_DEF) $(FINAL_DB) $(FINAL_NETLIST) &: $(FINISH_DIR)/inputs.sha256
	$(call layout_stage,flow/finish.tcl,$(FINISH_DIR)/finish.log,finish)

# The views read the open extractor's parasitics, with the kit's via
# resistances as sign-off sets them (tools/README.rst, section 6).
EXTRACTED_SPEF := $(FINISH_DIR)/$(TOP).extracted.spef

$(FINISH_DIR)/extract.sha256: flow/extract.tcl flow/settings.tcl FORCE
	$(call content_stamp,)

$(EXTRACTED_SPEF): $(FINISH_DIR)/extract.sha256 $(ROUTED_DEF)
	$(OPENROAD) flow/extract.tcl > $(FINISH_DIR)/extract.log 2>&1 \
	    || { tail -n 30 $(FINISH_DIR)/extract.log; exit 1; }
	@grep -h "^extract:" $(FINISH_DIR)/extract.log || true

# Each corner's view is written in a session that has only that corner's
# libraries, so that no other corner's delays leak into it.
views: $(TIMING_VIEWS)

$(FINISH_DIR)/views.sha256: flow/finish.tcl $(ROUTE_COMMON) $(SDC_FUNC) FORCE
	$(call content_stamp,)

$(FINISH_DIR)/$(TOP)_%.lib: $(FINISH_DIR)/views.sha256 $(FINAL_DB) $(EXTRACTED_SPEF)
	VIEW_CORNER=$* $(PNR) flow/finish.tcl > $(FINISH_DIR)/view_$*.log 2>&1 \
	    || { tail -n 30 $(FINISH_DIR)/view_$*.log; exit 1; }

gds: $(ROUTED_GDS)

$(ROUTE_DIR)/gds.sha256: flow/gds.py FORCE
	$(call content_stamp,$(PLATFORM_DIR) $(MACRO_NAME))

$(ROUTED_GDS) $(FINAL_PICTURE) &: $(ROUTE_DIR)/gds.sha256 $(ROUTED_DEF)
	klayout -zz -r flow/gds.py \
	    -rd def_file=$(ROUTED_DEF) -rd gds=$(ROUTED_GDS) -rd picture=$(FINAL_PICTURE) \
	    -rd platform=$(PLATFORM_DIR) -rd macro=$(MACRO_NAME) \
	    > $(ROUTE_DIR)/gds.log 2>&1 || { tail -n 30 $(ROUTE_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(ROUTE_DIR)/gds.log || true

# KLayout draws text only with its Qt application loaded, so the floorplan
# runs under -z on the offscreen platform. Under -zz the first label crashes.
picture: $(FLOOR_PICTURE)

$(ROUTE_DIR)/floorplan_picture.sha256: flow/floorplan_picture.py FORCE
	$(call content_stamp,)

$(FLOOR_PICTURE): $(ROUTE_DIR)/floorplan_picture.sha256 $(ROUTED_DEF)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/floorplan_picture.py \
	    -rd def_file=$(ROUTED_DEF) -rd picture=$@ -rd lefs="$(CELL_LEFS) $(MACRO_LEF)" \
	    -rd macro=$(MACRO_NAME) \
	    > $(ROUTE_DIR)/floorplan_picture.log 2>&1 || { tail -n 30 $(ROUTE_DIR)/floorplan_picture.log; exit 1; }
	@grep -h "^picture:" $(ROUTE_DIR)/floorplan_picture.log || true

# ----------------------------------------------------------------------------
# Clock and cell budgets
# ----------------------------------------------------------------------------
clock-report: $(ROUTED_DEF) $(CLOCK_SPEF)
	$(CLOCK_REPORT)
