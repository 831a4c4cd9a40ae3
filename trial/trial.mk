# ============================================================================
# trial.mk  Placement trial of the hand-off views, outside CI
# ============================================================================

TRIAL_DIR     := $(BUILD_DIR)/trial
HANDOFF_DIR   ?= $(BUILD_DIR)/handoff
TRIAL_THREADS := 4

# The bridge distance and a stand-in moved after routing (TRIAL_FAULT) may
# be changed to see the trial's checks fail.
TRIAL_BRIDGE_DISTANCE ?= 150
TRIAL_FAULT           ?=

# Flat timing of the same ports, from the build that wrote the hand-off
TRIAL_FLAT_BUILD      ?= $(BUILD_DIR)
TRIAL_FLAT_DEF        ?= $(TRIAL_FLAT_BUILD)/route/$(TOP).final.def
TRIAL_FLAT_PARASITICS ?= $(TRIAL_FLAT_BUILD)/signoff/$(TOP)/parasitics
TRIAL_FLAT_SDC        ?= $(SDC_FUNC)

TRIAL_CORNERS := ss ff

export TRIAL_DIR HANDOFF_DIR TRIAL_THREADS TRIAL_FAULT
export TRIAL_FLAT_DEF TRIAL_FLAT_PARASITICS TRIAL_FLAT_SDC

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The hand-off and the flat build are taken as they are. Their files are
# stamped by content, never named as prerequisites, because the flow's own
# rules would otherwise rebuild the whole block into them.
TRIAL_HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib skew_schedule.tsv)
TRIAL_FLAT_FILES    := $(TRIAL_FLAT_DEF) $(TRIAL_FLAT_PARASITICS)/SS.spef $(TRIAL_FLAT_PARASITICS)/FF.spef \
                       $(TRIAL_FLAT_SDC)

# input_stamp FILES
define input_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || { rm -f $@.new; echo "missing input of the trial"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(TRIAL_DIR)/handoff.sha256: FORCE
	$(call input_stamp,$(TRIAL_HANDOFF_FILES))

$(TRIAL_DIR)/flat.sha256: FORCE
	$(call input_stamp,$(TRIAL_FLAT_FILES))

# The bridge distance and the moved stand-in are stamped too, since they
# change the parent.
$(TRIAL_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo 'bridge $(TRIAL_BRIDGE_DISTANCE) fault $(TRIAL_FAULT)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# trial_session SETTINGS,SCRIPT,LOG
define trial_session
	$(1) $(PNR) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
	@grep -h "^trial:\|^TRIAL" $(3) || true
endef

.PHONY: trial

# ----------------------------------------------------------------------------
# Parent netlist and layout
# ----------------------------------------------------------------------------
$(TRIAL_DIR)/parent.v $(TRIAL_DIR)/shell.v $(TRIAL_DIR)/standins.tsv $(TRIAL_DIR)/outline.tcl &: \
        trial/parent.py trial/trial.mk $(TRIAL_DIR)/handoff.sha256 $(TRIAL_DIR)/settings.txt
	@mkdir -p $(TRIAL_DIR)
	python3 trial/parent.py --lef $(HANDOFF_DIR)/$(TOP).lef --top $(TOP) --out $(TRIAL_DIR) \
	    --bridge-distance $(TRIAL_BRIDGE_DISTANCE)

$(TRIAL_DIR)/parent.def $(TRIAL_DIR)/parent.spef $(TRIAL_DIR)/layout.rpt $(TRIAL_DIR)/connectivity.tsv &: \
        trial/layout.tcl trial/connectivity.tcl $(TRIAL_DIR)/parent.v $(TRIAL_DIR)/standins.tsv \
        $(TRIAL_DIR)/outline.tcl $(TRIAL_DIR)/settings.txt
	$(call trial_session,,trial/layout.tcl,$(TRIAL_DIR)/layout.log)

# ----------------------------------------------------------------------------
# Timing of each corner
# ----------------------------------------------------------------------------
# corner_rules CORNER
define corner_rules
$(TRIAL_DIR)/timing_$(1).tsv: trial/timing.tcl trial/trial.sdc $(TRIAL_DIR)/parent.def \
        $(TRIAL_DIR)/parent.spef $(TRIAL_DIR)/standins.tsv $(TRIAL_DIR)/handoff.sha256
	$$(call trial_session,TRIAL_CORNER=$(1),trial/timing.tcl,$(TRIAL_DIR)/timing_$(1).log)

$(TRIAL_DIR)/model_$(1).tsv: trial/ports.tcl $(TRIAL_DIR)/shell.v $(TRIAL_DIR)/handoff.sha256
	$$(call trial_session,TRIAL_CORNER=$(1) TRIAL_VIEW=model,trial/ports.tcl,$(TRIAL_DIR)/model_$(1).log)

$(TRIAL_DIR)/flat_$(1).tsv: trial/ports.tcl $(TRIAL_DIR)/flat.sha256
	$$(call trial_session,TRIAL_CORNER=$(1) TRIAL_VIEW=flat,trial/ports.tcl,$(TRIAL_DIR)/flat_$(1).log)

$(TRIAL_DIR)/timing_flat_$(1).tsv: trial/timing.tcl trial/trial.sdc trial/flat.sdc $(TRIAL_DIR)/parent.v \
        $(TRIAL_DIR)/parent.spef $(TRIAL_DIR)/standins.tsv $(TRIAL_DIR)/handoff.sha256 \
        $(TRIAL_DIR)/flat_handoff.sha256
	$$(call trial_session,TRIAL_CORNER=$(1) TRIAL_DESIGN=flat,trial/timing.tcl,$(TRIAL_DIR)/timing_flat_$(1).log)
endef

$(foreach corner,$(TRIAL_CORNERS),$(eval $(call corner_rules,$(corner))))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
TRIAL_RESULTS := $(TRIAL_DIR)/layout.rpt $(TRIAL_DIR)/connectivity.tsv \
                 $(foreach corner,$(TRIAL_CORNERS),$(TRIAL_DIR)/timing_$(corner).tsv \
                     $(TRIAL_DIR)/model_$(corner).tsv $(TRIAL_DIR)/flat_$(corner).tsv)

trial: trial/report.py $(TRIAL_RESULTS)
	python3 trial/report.py --trial $(TRIAL_DIR) --handoff $(HANDOFF_DIR) --top $(TOP) \
	    | tee $(TRIAL_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Flat parent
# ----------------------------------------------------------------------------
# The parent timed flat, with the hand-off netlist and parasitics in place of
# the model, against the model's parent timing and the block timed alone.
.PHONY: trial-flat

TRIAL_FLAT_HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(TOP).v $(TOP).spef)

$(TRIAL_DIR)/flat_handoff.sha256: FORCE
	$(call input_stamp,$(TRIAL_FLAT_HANDOFF_FILES))

trial-flat: trial/compare_flat.py $(TRIAL_RESULTS) \
        $(foreach corner,$(TRIAL_CORNERS),$(TRIAL_DIR)/timing_flat_$(corner).tsv)
	python3 trial/compare_flat.py --trial $(TRIAL_DIR) | tee $(TRIAL_DIR)/flat_summary.txt

