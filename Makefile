# ============================================================================
# Makefile  Build, check and sign off the secchiara_dmc block
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

TOP       := secchiara_dmc
BUILD_DIR := build
THREADS   ?= 4
SIGNOFF      := signoff/$(TOP)_1_3.toml
SIGNOFF_NAME := $(TOP)-1.3

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
RTL_PACKAGE    := rtl/dmc_pkg.sv
RTL_FILES      ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC       := constraints/func.sdc
SDC_SHIFT      := constraints/shift.sdc
SDC            := $(SDC_FUNC)
SDC_HELPER_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

VT_LIST := LVT RVT SLVT

# cell_libs CORNER,VT
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz

$(foreach vt,$(VT_LIST),$(eval LIB_FILES_SLOW_$(vt)    := $(call cell_libs,SS,$(vt))))
$(foreach vt,$(VT_LIST),$(eval LIB_FILES_TYPICAL_$(vt) := $(call cell_libs,TT,$(vt))))
$(foreach vt,$(VT_LIST),$(eval LIB_FILES_FAST_$(vt)    := $(call cell_libs,FF,$(vt))))

LIB_FILES_SLOW    := $(foreach vt,$(VT_LIST),$(LIB_FILES_SLOW_$(vt)))
LIB_FILES_TYPICAL := $(foreach vt,$(VT_LIST),$(LIB_FILES_TYPICAL_$(vt)))
LIB_FILES_FAST    := $(foreach vt,$(VT_LIST),$(LIB_FILES_FAST_$(vt)))

# The macro has one typical view, used at every corner
MACRO_NAME := fakeregfile_64x64
MACRO_LIB  := $(LIB_DIR)/$(MACRO_NAME).lib
MACRO_LEF  := $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef

TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Flops without a scan twin, latches and clock gates stay out of synthesis,
# because the layout swaps every flop for its twin (DFFHQN to SDFH, DFFLQN to
# SDFL). Flops of the other flavours are barred so that all of them are LVT.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* \
                  DFFHQx4* DFFLQx4* DFFASRHQN* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Build folders and products
# ----------------------------------------------------------------------------
SYNTH_DIR      := $(BUILD_DIR)/synth
EQUIV_DIR      := $(BUILD_DIR)/equiv
NETLIST        := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF     ?= $(BUILD_DIR)/place/$(TOP).placed.def
PLACED_NETLIST ?= $(BUILD_DIR)/place/$(TOP).placed.v
ROUTED_DEF     ?= $(BUILD_DIR)/route/$(TOP).final.def
ROUTED_GDS     ?= $(BUILD_DIR)/route/$(TOP).gds

export TOP THREADS RTL_FILES SDC SDC_FUNC SDC_SHIFT SDC_HELPER_DIR
export FLOW_HOME PLATFORM_DIR LIB_DIR VT_LIST
export LIB_FILES_SLOW LIB_FILES_TYPICAL LIB_FILES_FAST
export $(foreach vt,$(VT_LIST),LIB_FILES_SLOW_$(vt) LIB_FILES_TYPICAL_$(vt) LIB_FILES_FAST_$(vt))
export MACRO_NAME MACRO_LIB MACRO_LEF TECH_LEF CELL_LEFS DONT_USE_CELLS
export BUILD_DIR SYNTH_DIR NETLIST

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the sha256 of every prerequisite and the settings given to
# it, and is rewritten only when these change, so a stage reruns on new
# content and never on new dates.
# content_stamp SETTINGS
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Tool command lines and layout stages
# ----------------------------------------------------------------------------
include tools/tools.mk
-include flow/flow.mk
-include flow/route.mk
-include model/model.mk
-include flow/handoff.mk
-include trial/trial.mk
-include flow/ports.mk
-include flow/drc.mk
-include flow/prove_mutant_open.mk
-include flow/view_corners.mk
-include flow/clock_pin_transition.mk
-include flow/leakage.mk
-include flow/spares.mk
-include flow/spare_check.mk
-include flow/reference.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth place equiv equiv-synth equiv-placed early early-synth check-floorplan bench signoff ci clean
.PHONY: xprop random-start scan-shift crossing-report project-checks verify drc-full drc-full-bad bench-four-state

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(call content_stamp,$(TOP) $(LIB_FILES_SLOW) $(MACRO_LIB) $(DONT_USE_CELLS))

synth: $(NETLIST)

place: $(PLACED_DEF) $(PLACED_NETLIST)

equiv: equiv-synth equiv-placed

equiv-synth: $(EQUIV_DIR)/synth/pass

equiv-placed: $(EQUIV_DIR)/placed/pass

early: $(PLACED_DEF)
	signoff run $(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD_DIR)/early

early-synth: $(NETLIST)
	signoff run $(SIGNOFF) --early $(NETLIST) --out $(BUILD_DIR)/early_synth

check-floorplan: $(PLACED_DEF)
	@test -n "$(FLOORPLAN_CHECK)" || { echo "flow/flow.mk sets no FLOORPLAN_CHECK"; exit 1; }
	$(FLOORPLAN_CHECK)

bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD_DIR)/bench

verify:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/verify

xprop:
	scripts/xprop_reset.sh

random-start:
	scripts/random_start.sh

scan-shift: $(FINAL_NETLIST)
	$(SCAN_SHIFT)

# Crossings are timed on the views' extraction, which is sign-off's. An
# empty CROSSING_SPEF extracts the layout in the report itself.
CROSSING_SPEF ?= $(EXTRACTED_SPEF)

crossing-report: $(ROUTED_DEF) $(CROSSING_SPEF)
	CHECK_DEF=$(ROUTED_DEF) CROSSING_SPEF=$(CROSSING_SPEF) $(PNR) scripts/crossing_report.tcl

# The kit's DRC deck on the whole die, beside the sign-off DRC check, which
# runs it on a sample of the die's windows. The markers are judged against
# the rules marked in the windows of the sign-off run (scripts/drc_full.py).
DRC_FULL_DIR := $(BUILD_DIR)/drc_full
DRC_DECK     := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_JUDGED   ?= $(BUILD_DIR)/signoff/$(TOP)

$(DRC_FULL_DIR)/drc.lyrdb: $(ROUTED_GDS)
	@mkdir -p $(@D)
	klayout -b -r $(DRC_DECK) -rd in_gds=$(abspath $(ROUTED_GDS)) -rd report_file=$(abspath $@) \
	    > $(DRC_FULL_DIR)/drc.log 2>&1 || { tail -n 30 $(DRC_FULL_DIR)/drc.log; rm -f $@; exit 1; }

drc-full: $(DRC_FULL_DIR)/drc.lyrdb
	python3 scripts/drc_full.py --report $< --judged $(DRC_JUDGED) --top $(TOP)

# The same check on a marker of a rule that the judged windows lack, which
# must fail
drc-full-bad:
	! python3 scripts/drc_full.py --report tests/cases/drc_full/new_rule.lyrdb \
	    --judged tests/cases/drc_full/judged --top $(TOP)

# The project's own checks of what the sign-off command does not measure:
# the layout checks on the released layout, the reset and random-start
# simulations, and every bench run again in four states.
PROJECT_CHECKS := $(SPARES_PROJECT_CHECKS) xprop random-start bench-four-state

bench-four-state:
	scripts/bench_four_state.sh design.json $(BUILD_DIR)/bench_four_state

project-checks:
	@mkdir -p $(BUILD_DIR)/project
	@rm -f $(BUILD_DIR)/project/failed.txt
	@passed=0; failed=0; \
	for step in $(PROJECT_CHECKS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "$$step failed" >> $(BUILD_DIR)/project/failed.txt; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD_DIR)/project/summary.txt; \
	test $$failed -eq 0

# The whole sign-off run, with the project's checks beside it, whatever
# its verdict. SIGNOFF_FLAGS=--record renews runs/signoff.csv from this
# run's figures.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 6
SIGNOFF_LOGS  := $(BUILD_DIR)/signoff_logs

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory -j 2 $(NETLIST) spares-finish reference
	@date -u +"signoff: layouts built at %H:%M:%S"
	{ $(MAKE) --no-print-directory project-checks > $(SIGNOFF_LOGS)/project-checks.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/project-checks.status; } & \
	{ signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/release.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/release.status; } & \
	wait
	@date -u +"signoff: every run ended at %H:%M:%S"
	status=0; \
	for label in release project-checks; do \
	    echo "=== $$label"; \
	    cat $(SIGNOFF_LOGS)/$$label.log; \
	    test "$$(cat $(SIGNOFF_LOGS)/$$label.status)" = 0 || status=1; \
	done; \
	if [[ " $(SIGNOFF_FLAGS) " == *" --record "* ]]; then \
	    grep -q "^$(SIGNOFF_NAME)," runs/signoff.csv || { echo "signoff: runs/signoff.csv holds no row of $(SIGNOFF_NAME)"; status=1; }; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Steps run in this order and stop at the first failure. The closing line
# is also kept in build/ci for the CI script to repeat last.
CI_STEPS := verify bench-four-state view-corners-test drc-latchup-bad spare-cells-test synth place \
            equiv-placed early check-floorplan

ci:
	@mkdir -p $(BUILD_DIR)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        break; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD_DIR)/ci/summary.txt; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD_DIR)/early $(BUILD_DIR)/early_synth $(BUILD_DIR)/bench
