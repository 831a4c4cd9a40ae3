# ============================================================================
# trace_path.mk  Stage trace of one setup path on two layouts
# ============================================================================

TRACE_DIR    := $(BUILD_DIR)/trace
TRACE_BEFORE ?= $(BUILD_DIR)/finish
TRACE_AFTER  ?= $(BUILD_DIR)/eco/finish
TRACE_LABELS ?= 1.0 1.1

# The finishing stage writes the final DEF into the route folder beside
# its finish folder.
TRACE_BEFORE_DEF  ?= $(patsubst %/finish,%/route,$(TRACE_BEFORE:/=))/$(TOP).final.def
TRACE_AFTER_DEF   ?= $(patsubst %/finish,%/route,$(TRACE_AFTER:/=))/$(TOP).final.def
TRACE_BEFORE_SPEF ?= $(TRACE_BEFORE)/$(TOP).extracted.spef
TRACE_AFTER_SPEF  ?= $(TRACE_AFTER)/$(TOP).extracted.spef

.PHONY: trace-path trace-path-bad

# ----------------------------------------------------------------------------
# Extraction of a layout without views
# ----------------------------------------------------------------------------
# A layout folder whose views were never built has no extraction. Such a
# layout is extracted here by the flow's own script, on a link to its final
# DEF, and TRACE_BEFORE_SPEF=$(TRACE_DIR)/before/finish/$(TOP).extracted.spef
# (or the same for after) points the trace at it.
# trace_extract SIDE,DEF
define trace_extract
$(TRACE_DIR)/$(1)/finish/$(TOP).extracted.spef: $(2)
	@mkdir -p $(TRACE_DIR)/$(1)/route $(TRACE_DIR)/$(1)/finish
	ln -sfn $(abspath $(2)) $(TRACE_DIR)/$(1)/route/$(TOP).final.def
	BUILD_DIR=$(TRACE_DIR)/$(1) $(OPENROAD) flow/extract.tcl > $(TRACE_DIR)/$(1)/finish/extract.log 2>&1 \
	    || { tail -n 30 $(TRACE_DIR)/$(1)/finish/extract.log; exit 1; }
endef

$(eval $(call trace_extract,before,$(TRACE_BEFORE_DEF)))
$(eval $(call trace_extract,after,$(TRACE_AFTER_DEF)))

# ----------------------------------------------------------------------------
# Trace and comparison
# ----------------------------------------------------------------------------
# trace_layout SIDE,DEF,SPEF
define trace_layout
	TRACE_DEF=$(2) TRACE_SPEF=$(3) TRACE_OUT=$(TRACE_DIR)/$(1) $(PNR) scripts/trace_path.tcl \
	    > $(TRACE_DIR)/$(1).log 2>&1 || { tail -n 30 $(TRACE_DIR)/$(1).log; exit 1; }
	@grep -h "^trace:" $(TRACE_DIR)/$(1).log
endef

# FROM and TO, which name the pins of another path, reach the script only
# through the environment, because make would expand the $ in a pin name.
trace-path: $(TRACE_BEFORE_DEF) $(TRACE_BEFORE_SPEF) $(TRACE_AFTER_DEF) $(TRACE_AFTER_SPEF)
	@mkdir -p $(TRACE_DIR)
	@rm -f $(TRACE_DIR)/before.path $(TRACE_DIR)/after.path $(TRACE_DIR)/compare.txt
	@md5sum $(TRACE_BEFORE_DEF) $(TRACE_AFTER_DEF) | tee $(TRACE_DIR)/def.md5
	$(call trace_layout,before,$(TRACE_BEFORE_DEF),$(TRACE_BEFORE_SPEF))
	$(call trace_layout,after,$(TRACE_AFTER_DEF),$(TRACE_AFTER_SPEF))
	python3 scripts/compare_paths.py --labels $(TRACE_LABELS) $(TRACE_DIR)/before.path $(TRACE_DIR)/after.path \
	    | tee $(TRACE_DIR)/compare.txt

# The comparer on the data stages of the v12 tables, which must pass, then
# on the after table cut short within a stage line and on a layout that
# left no table, which must both fail
TRACE_CASES := tests/cases/trace_path

trace-path-bad:
	python3 scripts/compare_paths.py $(TRACE_CASES)/before.path $(TRACE_CASES)/after.path > /dev/null
	python3 scripts/compare_paths.py $(TRACE_CASES)/before.path $(TRACE_CASES)/after_cut.path \
	    && exit 1 || test $$? = 1
	python3 scripts/compare_paths.py $(TRACE_CASES)/before.path $(TRACE_CASES)/after_missing.path \
	    && exit 1 || test $$? = 1
