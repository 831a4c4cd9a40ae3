# ============================================================================
# flow.mk  Floorplan and placement stages of the layout
# ============================================================================

FLOOR_DIR := $(BUILD_DIR)/floor
PLACE_DIR := $(BUILD_DIR)/place

FLOW_COMMON := flow/settings.tcl flow/checks.tcl

PLACED_DB       := $(PLACE_DIR)/$(TOP).placed.odb
PLACED_DEF      := $(PLACE_DIR)/$(TOP).placed.def
PLACED_NETLIST  := $(PLACE_DIR)/$(TOP).placed.v
PLACED_PICTURE  := $(PLACE_DIR)/$(TOP).placed.png
SCAN_CHAINS     := $(PLACE_DIR)/scan_chains.tsv
FLOORPLAN_CHECK := CHECK_DEF=$(PLACED_DEF) $(PNR) scripts/check_floorplan.tcl

export SDC_FUNC

# run_stage SCRIPT,LOG
define run_stage
	@mkdir -p $(@D)
	$(PNR) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
	@grep -h "^FLOW\|^floorplan:\|^north:\|^west:\|^macros:\|^taps:\|^supplies:\|^scan:\|^place:" $(2) || true
endef

# ----------------------------------------------------------------------------
# Floorplan stages
# ----------------------------------------------------------------------------
.PHONY: floorplan

floorplan: $(FLOOR_DIR)/$(TOP).scan_swap.odb

$(FLOOR_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call content_stamp,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF))

# Each stage's script joins a content stamp of its own, so that a fresh
# checkout, whose files are newer than the build folder, reruns no stage
# whose script is unchanged.
FLOOR_STAGES        := floorplan pins macros tapcell power scan_swap
FLOOR_SCRIPT_STAMPS := $(patsubst %,$(FLOOR_DIR)/%.script.sha256,$(FLOOR_STAGES))

$(FLOOR_SCRIPT_STAMPS): $(FLOOR_DIR)/%.script.sha256: flow/%.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,)

$(FLOOR_DIR)/$(TOP).%.odb: $(FLOOR_DIR)/%.script.sha256
	$(call run_stage,flow/$*.tcl,$(FLOOR_DIR)/$*.log)

$(FLOOR_DIR)/$(TOP).floorplan.odb: $(FLOOR_DIR)/inputs.sha256
$(FLOOR_DIR)/$(TOP).pins.odb:      $(FLOOR_DIR)/$(TOP).floorplan.odb
$(FLOOR_DIR)/$(TOP).macros.odb:    $(FLOOR_DIR)/$(TOP).pins.odb
$(FLOOR_DIR)/$(TOP).tapcell.odb:   $(FLOOR_DIR)/$(TOP).macros.odb
$(FLOOR_DIR)/$(TOP).power.odb:     $(FLOOR_DIR)/$(TOP).tapcell.odb
$(FLOOR_DIR)/$(TOP).scan_swap.odb: $(FLOOR_DIR)/$(TOP).power.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(PLACED_PICTURE)

$(PLACE_DIR)/script.sha256: flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE
	$(call content_stamp,)

$(PLACED_DB) $(PLACED_DEF) $(PLACED_NETLIST) $(SCAN_CHAINS) &: $(PLACE_DIR)/script.sha256 \
        $(FLOOR_DIR)/$(TOP).scan_swap.odb
	$(call run_stage,flow/place.tcl,$(PLACE_DIR)/place.log)

$(PLACE_DIR)/picture.sha256: flow/picture.tcl FORCE
	$(call content_stamp,)

$(PLACED_PICTURE): $(PLACE_DIR)/picture.sha256 $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }
