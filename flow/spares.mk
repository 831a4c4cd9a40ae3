# ============================================================================
# spares.mk  Spare clusters and hold margin on the finished layout
# ============================================================================

SPARES_BUILD    := $(BUILD_DIR)/spares
SPARES_CLUSTER  := flow/spare_cluster.tsv
SPARES_START_DB := $(FINAL_DB)

# ----------------------------------------------------------------------------
# Clusters, routing and hold rounds on the finished layout
# ----------------------------------------------------------------------------
SPARES_ROUTE_DIR  := $(SPARES_BUILD)/route
SPARES_DB         := $(SPARES_ROUTE_DIR)/$(TOP).eco.odb
SPARES_FINAL_DEF  := $(SPARES_ROUTE_DIR)/$(TOP).final.def
SPARES_FINISH_DIR := $(SPARES_BUILD)/finish
SPARES_GDS        := $(SPARES_ROUTE_DIR)/$(TOP).gds

.PHONY: spares-layout spares-finish

spares-layout: $(SPARES_DB)

$(SPARES_ROUTE_DIR)/inputs.sha256: flow/spares_eco.tcl flow/eco_extract.tcl $(ROUTE_COMMON) $(SPARES_CLUSTER) \
        $(SPARES_START_DB) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call content_stamp,$(LIB_FILES_SLOW) $(LIB_FILES_FAST) $(MACRO_LIB) $(DONT_USE_CELLS))

$(SPARES_DB): $(SPARES_ROUTE_DIR)/inputs.sha256
	@mkdir -p $(SPARES_ROUTE_DIR)
	@md5sum $(ROUTED_DEF) | sed 's/^/spares: start DEF md5 /'
	SPARES_BUILD=$(SPARES_BUILD) SPARES_START_DB=$(SPARES_START_DB) SPARES_CLUSTER=$(SPARES_CLUSTER) \
	    SPARES_EXTRACTOR="$(OPENROAD)" \
	    $(PNR) flow/spares_eco.tcl > $(SPARES_ROUTE_DIR)/spares.log 2>&1 \
	    || { tail -n 30 $(SPARES_ROUTE_DIR)/spares.log; exit 1; }
	@grep -h "^FLOW\|^spares: round\|^spares: [0-9 ]\|^spares: cells\|^spares: start" $(SPARES_ROUTE_DIR)/spares.log || true

# ----------------------------------------------------------------------------
# Finishing, views and GDS
# ----------------------------------------------------------------------------
# The finishing scripts of the flow run unchanged on this build folder.
SPARES_FINAL_DB      := $(SPARES_FINISH_DIR)/$(TOP).final.odb
SPARES_FINAL_NETLIST := $(SPARES_FINISH_DIR)/$(TOP).final.v
SPARES_SPEF          := $(SPARES_FINISH_DIR)/$(TOP).extracted.spef
SPARES_VIEWS         := $(foreach corner,$(VIEW_CORNERS),$(SPARES_FINISH_DIR)/$(TOP)_$(corner).lib)
SPARES_CHAINS        := $(SCAN_CHAINS)

spares-finish: $(SPARES_FINAL_DEF) $(SPARES_VIEWS) $(SPARES_GDS)

$(SPARES_FINISH_DIR)/inputs.sha256: $(SPARES_DB) flow/finish.tcl $(ROUTE_COMMON) $(SDC_FUNC) FORCE
	$(call content_stamp,$(LIB_FILES_SLOW) $(LIB_FILES_FAST) $(MACRO_LIB))

$(SPARES_FINAL_DEF) $(SPARES_FINAL_DB) $(SPARES_FINAL_NETLIST) &: $(SPARES_FINISH_DIR)/inputs.sha256
	@mkdir -p $(SPARES_FINISH_DIR)
	BUILD_DIR=$(SPARES_BUILD) $(PNR) flow/finish.tcl > $(SPARES_FINISH_DIR)/finish.log 2>&1 \
	    || { tail -n 30 $(SPARES_FINISH_DIR)/finish.log; exit 1; }
	@grep -h "^FLOW\|^finish:" $(SPARES_FINISH_DIR)/finish.log || true

$(SPARES_FINISH_DIR)/extract.sha256: $(SPARES_FINAL_DEF) flow/extract.tcl flow/settings.tcl FORCE
	$(call content_stamp,)

$(SPARES_SPEF): $(SPARES_FINISH_DIR)/extract.sha256
	BUILD_DIR=$(SPARES_BUILD) $(OPENROAD) flow/extract.tcl > $(SPARES_FINISH_DIR)/extract.log 2>&1 \
	    || { tail -n 30 $(SPARES_FINISH_DIR)/extract.log; exit 1; }

$(SPARES_FINISH_DIR)/views.sha256: $(SPARES_FINAL_DB) $(SPARES_SPEF) flow/finish.tcl $(ROUTE_COMMON) $(SDC_FUNC) FORCE
	$(call content_stamp,)

$(SPARES_FINISH_DIR)/$(TOP)_%.lib: $(SPARES_FINISH_DIR)/views.sha256
	VIEW_CORNER=$* BUILD_DIR=$(SPARES_BUILD) $(PNR) flow/finish.tcl > $(SPARES_FINISH_DIR)/view_$*.log 2>&1 \
	    || { tail -n 30 $(SPARES_FINISH_DIR)/view_$*.log; exit 1; }

$(SPARES_ROUTE_DIR)/gds.sha256: $(SPARES_FINAL_DEF) flow/gds.py FORCE
	$(call content_stamp,$(PLATFORM_DIR) $(MACRO_NAME))

$(SPARES_GDS): $(SPARES_ROUTE_DIR)/gds.sha256
	klayout -zz -r flow/gds.py \
	    -rd def_file=$(SPARES_FINAL_DEF) -rd gds=$(SPARES_GDS) -rd picture=$(SPARES_ROUTE_DIR)/$(TOP).png \
	    -rd platform=$(PLATFORM_DIR) -rd macro=$(MACRO_NAME) \
	    > $(SPARES_ROUTE_DIR)/gds.log 2>&1 || { tail -n 30 $(SPARES_ROUTE_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(SPARES_ROUTE_DIR)/gds.log || true

# Floorplan picture with the spare clusters and hold buffers ringed
SPARES_PICTURE := $(SPARES_ROUTE_DIR)/$(TOP).floorplan.png

.PHONY: spares-picture
spares-picture: $(SPARES_PICTURE)

$(SPARES_ROUTE_DIR)/floorplan_picture.sha256: flow/floorplan_picture.py FORCE
	$(call content_stamp,)

$(SPARES_PICTURE): $(SPARES_ROUTE_DIR)/floorplan_picture.sha256 $(SPARES_FINAL_DEF)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/floorplan_picture.py \
	    -rd def_file=$(SPARES_FINAL_DEF) -rd start_def=$(ROUTED_DEF) -rd picture=$@ \
	    -rd lefs="$(CELL_LEFS) $(MACRO_LEF)" -rd macro=$(MACRO_NAME) \
	    > $(SPARES_ROUTE_DIR)/floorplan_picture.log 2>&1 || { tail -n 30 $(SPARES_ROUTE_DIR)/floorplan_picture.log; exit 1; }
	@grep -h "^picture:" $(SPARES_ROUTE_DIR)/floorplan_picture.log || true

# ----------------------------------------------------------------------------
# Layout checks of the released layout
# ----------------------------------------------------------------------------
SPARES_PROJECT_CHECKS := spares-check-floorplan spares-clock-report spares-crossing-report spares-scan-shift \
                         spares-pin-loads spares-input-registers spares-view-corners \
                         spares-clock-pin-transition spare-cells

.PHONY: $(SPARES_PROJECT_CHECKS)

spares-check-floorplan: $(SPARES_FINAL_DEF)
	CHECK_DEF=$(SPARES_FINAL_DEF) CHECK_CHAINS=$(SPARES_CHAINS) $(PNR) scripts/check_floorplan.tcl

spares-clock-report: $(SPARES_FINAL_DEF) $(SPARES_SPEF)
	CHECK_DEF=$(SPARES_FINAL_DEF) CLOCK_SPEF=$(SPARES_SPEF) $(PNR) scripts/clock_report.tcl

spares-crossing-report: $(SPARES_FINAL_DEF) $(SPARES_SPEF)
	CHECK_DEF=$(SPARES_FINAL_DEF) CROSSING_SPEF=$(SPARES_SPEF) $(PNR) scripts/crossing_report.tcl

spares-scan-shift: $(SPARES_FINAL_NETLIST) $(SPARES_CHAINS)
	SCAN_NETLIST=$(SPARES_FINAL_NETLIST) SCAN_CHAINS=$(SPARES_CHAINS) SCAN_BUILD_DIR=$(SPARES_BUILD)/scan \
	    scripts/scan_shift.sh

spares-pin-loads: $(SPARES_VIEWS)
	$(MAKE) --no-print-directory pin-loads TIMING_VIEWS="$(SPARES_VIEWS)"

spares-input-registers: $(SPARES_FINAL_NETLIST) $(SPARES_FINAL_DEF)
	$(MAKE) --no-print-directory input-registers FINAL_NETLIST=$(SPARES_FINAL_NETLIST) \
	    ROUTED_DEF=$(SPARES_FINAL_DEF) PORTS_DIR=$(SPARES_BUILD)/ports

spares-view-corners: $(SPARES_VIEWS)
	$(call view_corners_run,release_1.3,$(SPARES_FINISH_DIR))

spares-clock-pin-transition: $(SPARES_FINAL_DB) $(SPARES_SPEF)
	$(MAKE) --no-print-directory clock-pin-transition-run TRANSITION_DIR=$(SPARES_BUILD)/clock_pin_transition \
	    TRANSITION_DB=$(SPARES_FINAL_DB) TRANSITION_SPEF=$(SPARES_SPEF) \
	    || { cat $(SPARES_BUILD)/clock_pin_transition/report.txt; exit 1; }
	@cat $(SPARES_BUILD)/clock_pin_transition/report.txt

.PHONY: spares-leakage
spares-leakage: $(SPARES_FINAL_DB) $(SPARES_SPEF)
	$(MAKE) --no-print-directory leakage-run LEAKAGE_DIR=$(SPARES_BUILD)/leakage \
	    LEAKAGE_DB=$(SPARES_FINAL_DB) LEAKAGE_SPEF=$(SPARES_SPEF)

# ----------------------------------------------------------------------------
# Hand-off and placement trial of the released layout
# ----------------------------------------------------------------------------
SPARES_HANDOFF_DIR      := $(SPARES_BUILD)/handoff
SPARES_TRIAL_PARASITICS ?= $(BUILD_DIR)/signoff/$(SIGNOFF_NAME)/parasitics

.PHONY: spares-handoff spares-trial spares-trial-flat

spares-handoff: $(SPARES_FINAL_DEF) $(SPARES_VIEWS) $(SPARES_GDS) $(SPARES_SPEF) $(SPARES_CHAINS)
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(SPARES_HANDOFF_DIR) \
	    HANDOFF_WORK=$(SPARES_BUILD)/handoff_work HANDOFF_GDS=$(SPARES_GDS) \
	    HANDOFF_LEF=$(SPARES_FINISH_DIR)/$(TOP).lef HANDOFF_VIEWS=$(SPARES_FINISH_DIR) \
	    HANDOFF_NETLIST=$(SPARES_FINAL_NETLIST) HANDOFF_SPEF=$(SPARES_SPEF) HANDOFF_CHAINS=$(SPARES_CHAINS) \
	    HANDOFF_DB=$(SPARES_FINAL_DB) HANDOFF_DEF=$(SPARES_FINAL_DEF) HANDOFF_CLOCKS=spares-clock-report

spares-trial:
	$(MAKE) --no-print-directory trial HANDOFF_DIR=$(SPARES_HANDOFF_DIR) TRIAL_DIR=$(SPARES_BUILD)/trial \
	    TRIAL_FLAT_DEF=$(SPARES_FINAL_DEF) TRIAL_FLAT_PARASITICS=$(SPARES_TRIAL_PARASITICS)

spares-trial-flat:
	$(MAKE) --no-print-directory trial-flat HANDOFF_DIR=$(SPARES_HANDOFF_DIR) TRIAL_DIR=$(SPARES_BUILD)/trial \
	    TRIAL_FLAT_DEF=$(SPARES_FINAL_DEF) TRIAL_FLAT_PARASITICS=$(SPARES_TRIAL_PARASITICS)

# A spare flop whose D is used must be stitched into a chain: the
# floorplan check of a layout with such a flop left off must fail.
.PHONY: check-floorplan-spare-bad
check-floorplan-spare-bad: $(SPARES_FINAL_DEF)
	@mkdir -p $(SPARES_BUILD)/bad
	python3 tests/cases/check_floorplan/used_spare.py $(SPARES_FINAL_DEF) $(SPARES_BUILD)/bad/used_spare.def
	CHECK_DEF=$(SPARES_BUILD)/bad/used_spare.def CHECK_CHAINS=$(SPARES_CHAINS) $(PNR) scripts/check_floorplan.tcl \
	    > $(SPARES_BUILD)/bad/used_spare.txt && exit 1 || test $$? = 1
	grep '^FAIL  scan-chains .*spare_c00_flop_1 is in no chain' $(SPARES_BUILD)/bad/used_spare.txt

# Differences between the 1.2 and the released hand-off folders
.PHONY: spares-compare-views
spares-compare-views:
	python3 scripts/compare_views.py --old $(REFERENCE_HANDOFF_DIR) --new $(SPARES_HANDOFF_DIR) \
	    > $(SPARES_BUILD)/compare_views.txt || { cat $(SPARES_BUILD)/compare_views.txt; exit 1; }
	@cat $(SPARES_BUILD)/compare_views.txt
