# ============================================================================
# functional_eco.mk  Release 1.1 change as an ECO on the 1.0 layout
# ============================================================================

ECO_BUILD   := $(BUILD_DIR)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF := signoff/$(TOP)_eco.toml

ECO_DESIGN_FILES := $(RTL_FILES) $(wildcard rtl/models/*.sv) model/dmc_ref_model.sv \
                    $(sort $(wildcard tb/*.sv)) design.json
ECO_RTL_FILES    := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth eco-bench eco-bench-four-state

# ----------------------------------------------------------------------------
# Patched copy of the design
# ----------------------------------------------------------------------------
# The frozen sources stay as they are. The patches are applied to a copy,
# and its design description names the copy's files.
eco-sources: $(ECO_SRC)/applied

$(ECO_BUILD)/sources.sha256: $(ECO_DESIGN_FILES) $(ECO_PATCHES) FORCE
	$(call content_stamp,)

$(ECO_SRC)/applied: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_DESIGN_FILES) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1] + "/design.json")); \
	    prefix = sys.argv[1] + "/"; \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["model"] = prefix + design["model"]; \
	    json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC)
	touch $@

eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_BUILD)/bench

# Every bench run of the patched copy again, four-state, so that an X at a
# port that the two-state bench step never sees fails a check
eco-bench-four-state: $(ECO_SRC)/applied
	scripts/bench_four_state.sh $(ECO_SRC)/design.json $(ECO_BUILD)/bench_four_state

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_NETLIST)

# The frozen flow's synthesis rule runs on the copy, in a build folder of its
# own, and reruns only when the copy's content changes.
$(ECO_NETLIST): $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" synth

# ----------------------------------------------------------------------------
# Patch plan
# ----------------------------------------------------------------------------
# The plan compares the routed 1.0 netlist with the new one by the values
# of their nets under random words from the registers and inputs. It lists
# the cells to add, the pins to move and the cells that the change leaves
# dead.
ECO_PLAN      := $(ECO_BUILD)/plan.tsv
ECO_START_DB  := $(FINISH_DIR)/$(TOP).final.odb
ECO_START_DEF := $(ROUTED_DEF)
ECO_LIBERTY   := $(LIB_FILES_SLOW) $(MACRO_LIB)

.PHONY: eco-plan eco-layout eco-finish

eco-plan: $(ECO_PLAN)

# scan_en is held at 0, as the equivalence check holds it. scan_mode stays
# free, because it selects the reset synchronizers' bypass.
ECO_PLAN_OPTIONS := --hold scan_en=0 --inserted 'scan_out*'

$(ECO_BUILD)/plan.sha256: flow/eco_plan.py $(FINAL_NETLIST) $(ECO_NETLIST) FORCE
	$(call content_stamp,$(ECO_LIBERTY) $(ECO_PLAN_OPTIONS))

$(ECO_PLAN): $(ECO_BUILD)/plan.sha256
	python3 flow/eco_plan.py --layout $(FINAL_NETLIST) --netlist $(ECO_NETLIST) \
	    --liberty $(ECO_LIBERTY) $(ECO_PLAN_OPTIONS) --plan $@ | tee $(ECO_BUILD)/plan.log

# ----------------------------------------------------------------------------
# Graft, routing and repair on the 1.0 layout
# ----------------------------------------------------------------------------
ECO_ROUTE_DIR  := $(ECO_BUILD)/route
ECO_DB         := $(ECO_ROUTE_DIR)/$(TOP).eco.odb
ECO_FINAL_DEF  := $(ECO_ROUTE_DIR)/$(TOP).final.def
ECO_FINISH_DIR := $(ECO_BUILD)/finish
ECO_GDS        := $(ECO_ROUTE_DIR)/$(TOP).gds

eco-layout: $(ECO_DB)

$(ECO_ROUTE_DIR)/inputs.sha256: flow/functional_eco.tcl flow/eco_extract.tcl $(ROUTE_COMMON) $(ECO_PLAN) $(ECO_START_DB) \
        $(SCAN_CHAINS) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call content_stamp,$(LIB_FILES_SLOW) $(LIB_FILES_FAST) $(MACRO_LIB) $(DONT_USE_CELLS))

$(ECO_DB) $(ECO_ROUTE_DIR)/scan_chains.tsv &: $(ECO_ROUTE_DIR)/inputs.sha256
	@mkdir -p $(ECO_ROUTE_DIR)
	@md5sum $(ECO_START_DEF) | sed 's/^/eco: start DEF md5 /'
	ECO_BUILD=$(ECO_BUILD) ECO_START_DB=$(ECO_START_DB) ECO_PLAN=$(ECO_PLAN) \
	    ECO_START_CHAINS=$(SCAN_CHAINS) ECO_EXTRACTOR="$(OPENROAD)" \
	    $(PNR) flow/functional_eco.tcl > $(ECO_ROUTE_DIR)/eco.log 2>&1 \
	    || { tail -n 30 $(ECO_ROUTE_DIR)/eco.log; exit 1; }
	@grep -h "^FLOW\|^eco:" $(ECO_ROUTE_DIR)/eco.log || true

# ----------------------------------------------------------------------------
# Finishing, views and GDS of the patched layout
# ----------------------------------------------------------------------------
# The 1.0 finishing scripts run unchanged on the ECO's build folder.
ECO_FINAL_DB      := $(ECO_FINISH_DIR)/$(TOP).final.odb
ECO_FINAL_NETLIST := $(ECO_FINISH_DIR)/$(TOP).final.v
ECO_SPEF          := $(ECO_FINISH_DIR)/$(TOP).extracted.spef
ECO_VIEWS         := $(foreach corner,$(VIEW_CORNERS),$(ECO_FINISH_DIR)/$(TOP)_$(corner).lib)
ECO_CHAINS        := $(ECO_ROUTE_DIR)/scan_chains.tsv

eco-finish: $(ECO_FINAL_DEF) $(ECO_VIEWS) $(ECO_GDS)

$(ECO_FINISH_DIR)/inputs.sha256: $(ECO_DB) flow/finish.tcl $(ROUTE_COMMON) $(SDC_FUNC) FORCE
	$(call content_stamp,$(LIB_FILES_SLOW) $(LIB_FILES_FAST) $(MACRO_LIB))

$(ECO_FINAL_DEF) $(ECO_FINAL_DB) $(ECO_FINAL_NETLIST) &: $(ECO_FINISH_DIR)/inputs.sha256
	@mkdir -p $(ECO_FINISH_DIR)
	BUILD_DIR=$(ECO_BUILD) $(PNR) flow/finish.tcl > $(ECO_FINISH_DIR)/finish.log 2>&1 \
	    || { tail -n 30 $(ECO_FINISH_DIR)/finish.log; exit 1; }
	@grep -h "^FLOW\|^finish:" $(ECO_FINISH_DIR)/finish.log || true

$(ECO_FINISH_DIR)/extract.sha256: $(ECO_FINAL_DEF) flow/extract.tcl flow/settings.tcl FORCE
	$(call content_stamp,)

$(ECO_SPEF): $(ECO_FINISH_DIR)/extract.sha256
	BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/extract.tcl > $(ECO_FINISH_DIR)/extract.log 2>&1 \
	    || { tail -n 30 $(ECO_FINISH_DIR)/extract.log; exit 1; }

$(ECO_FINISH_DIR)/views.sha256: $(ECO_FINAL_DB) $(ECO_SPEF) flow/finish.tcl $(ROUTE_COMMON) $(SDC_FUNC) FORCE
	$(call content_stamp,)

$(ECO_FINISH_DIR)/$(TOP)_%.lib: $(ECO_FINISH_DIR)/views.sha256
	VIEW_CORNER=$* BUILD_DIR=$(ECO_BUILD) $(PNR) flow/finish.tcl > $(ECO_FINISH_DIR)/view_$*.log 2>&1 \
	    || { tail -n 30 $(ECO_FINISH_DIR)/view_$*.log; exit 1; }

$(ECO_ROUTE_DIR)/gds.sha256: $(ECO_FINAL_DEF) flow/gds.py FORCE
	$(call content_stamp,$(PLATFORM_DIR) $(MACRO_NAME))

$(ECO_GDS): $(ECO_ROUTE_DIR)/gds.sha256
	klayout -zz -r flow/gds.py \
	    -rd def_file=$(ECO_FINAL_DEF) -rd gds=$(ECO_GDS) -rd picture=$(ECO_ROUTE_DIR)/$(TOP).png \
	    -rd platform=$(PLATFORM_DIR) -rd macro=$(MACRO_NAME) \
	    > $(ECO_ROUTE_DIR)/gds.log 2>&1 || { tail -n 30 $(ECO_ROUTE_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_ROUTE_DIR)/gds.log || true

# Floorplan picture of the patched layout, with the cells that the ECO added
# to the 1.0 layout ringed. The README's picture is a copy of it.
ECO_PICTURE := $(ECO_ROUTE_DIR)/$(TOP).floorplan.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_ROUTE_DIR)/floorplan_picture.sha256: flow/floorplan_picture.py FORCE
	$(call content_stamp,)

$(ECO_PICTURE): $(ECO_ROUTE_DIR)/floorplan_picture.sha256 $(ECO_FINAL_DEF)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/floorplan_picture.py \
	    -rd def_file=$(ECO_FINAL_DEF) -rd start_def=$(ROUTED_DEF) -rd picture=$@ \
	    -rd lefs="$(CELL_LEFS) $(MACRO_LEF)" -rd macro=$(MACRO_NAME) \
	    > $(ECO_ROUTE_DIR)/floorplan_picture.log 2>&1 || { tail -n 30 $(ECO_ROUTE_DIR)/floorplan_picture.log; exit 1; }
	@grep -h "^picture:" $(ECO_ROUTE_DIR)/floorplan_picture.log || true

# ----------------------------------------------------------------------------
# Project checks of the patched design
# ----------------------------------------------------------------------------
# The 1.0 checks run again on the patched RTL and on the ECO's layout, its
# extraction, netlist and chain table.
ECO_PROJECT_CHECKS := eco-check-floorplan eco-clock-report eco-crossing-report eco-scan-shift \
                      eco-xprop eco-random-start eco-bench-four-state eco-pin-loads \
                      eco-input-registers eco-view-corners eco-clock-pin-transition

.PHONY: eco-project-checks $(ECO_PROJECT_CHECKS)

eco-check-floorplan: $(ECO_FINAL_DEF)
	CHECK_DEF=$(ECO_FINAL_DEF) CHECK_CHAINS=$(ECO_CHAINS) $(PNR) scripts/check_floorplan.tcl

eco-clock-report: $(ECO_FINAL_DEF) $(ECO_SPEF)
	CHECK_DEF=$(ECO_FINAL_DEF) CLOCK_SPEF=$(ECO_SPEF) $(PNR) scripts/clock_report.tcl

eco-crossing-report: $(ECO_FINAL_DEF) $(ECO_SPEF)
	CHECK_DEF=$(ECO_FINAL_DEF) CROSSING_SPEF=$(ECO_SPEF) $(PNR) scripts/crossing_report.tcl

eco-scan-shift: $(ECO_FINAL_NETLIST) $(ECO_CHAINS)
	SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_CHAINS) SCAN_BUILD_DIR=$(ECO_BUILD)/scan \
	    scripts/scan_shift.sh

eco-xprop: $(ECO_SRC)/applied
	RTL_FILES="$(ECO_RTL_FILES)" XPROP_BUILD_DIR=$(ECO_BUILD)/xprop scripts/xprop_reset.sh

eco-random-start: $(ECO_SRC)/applied
	RTL_FILES="$(ECO_RTL_FILES)" DESIGN_JSON=$(ECO_SRC)/design.json \
	    RANDOM_START_BUILD_DIR=$(ECO_BUILD)/random_start scripts/random_start.sh

eco-pin-loads: $(ECO_VIEWS)
	$(MAKE) --no-print-directory pin-loads TIMING_VIEWS="$(ECO_VIEWS)"

eco-input-registers: $(ECO_FINAL_NETLIST) $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory input-registers FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
	    ROUTED_DEF=$(ECO_FINAL_DEF) PORTS_DIR=$(ECO_BUILD)/ports

eco-project-checks:
	@mkdir -p $(ECO_BUILD)/project
	@rm -f $(ECO_BUILD)/project/failed.txt
	@passed=0; failed=0; \
	for step in $(ECO_PROJECT_CHECKS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "$$step failed" >> $(ECO_BUILD)/project/failed.txt; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(ECO_BUILD)/project/summary.txt; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Hand-off and placement trial of the patched layout
# ----------------------------------------------------------------------------
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff

.PHONY: eco-handoff eco-trial

eco-handoff: $(ECO_FINAL_DEF) $(ECO_VIEWS) $(ECO_GDS) $(ECO_SPEF) $(ECO_CHAINS)
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    HANDOFF_WORK=$(ECO_BUILD)/handoff_work HANDOFF_GDS=$(ECO_GDS) \
	    HANDOFF_LEF=$(ECO_FINISH_DIR)/$(TOP).lef HANDOFF_VIEWS=$(ECO_FINISH_DIR) \
	    HANDOFF_NETLIST=$(ECO_FINAL_NETLIST) HANDOFF_SPEF=$(ECO_SPEF) HANDOFF_CHAINS=$(ECO_CHAINS) \
	    HANDOFF_DB=$(ECO_FINAL_DB) HANDOFF_DEF=$(ECO_FINAL_DEF) HANDOFF_CLOCKS=eco-clock-report

# The flat timing of the trial reads the ECO sign-off run's parasitics.
eco-trial:
	$(MAKE) --no-print-directory trial HANDOFF_DIR=$(ECO_HANDOFF_DIR) TRIAL_DIR=$(ECO_BUILD)/trial \
	    TRIAL_FLAT_DEF=$(ECO_FINAL_DEF) TRIAL_FLAT_PARASITICS=$(BUILD_DIR)/signoff/$(TOP)-eco/parasitics
