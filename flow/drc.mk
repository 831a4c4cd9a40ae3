# ============================================================================
# drc.mk  Kit's DRC deck on clips of chosen die windows
# ============================================================================

.PHONY: drc-clips drc-clips-bad

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The default windows are those over the macro row that no sign-off draw
# judged at release 1.0.
DRC_CLIP_GDS     ?= $(ROUTED_GDS)
DRC_CLIP_DEF     ?= $(ROUTED_DEF)
DRC_CLIP_DIR     ?= $(BUILD_DIR)/drc_clips
DRC_CLIP_JUDGED  ?= $(DRC_JUDGED)
DRC_CLIP_DECK    ?= $(DRC_DECK)
DRC_CLIP_TECH    ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
DRC_CLIP_JOBS    ?= 6
DRC_CLIP_TIMEOUT ?= 1200
DRC_CLIP_WINDOWS ?= 0.0 0.1 0.2 2.2 3.1 3.2 4.2 6.2 10.0 13.1 14.0 18.0 21.1 \
                    22.1 22.2 27.1 28.0 28.1 30.0 31.1 31.2

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The layout is not a prerequisite, so this check never starts a new route.
drc-clips:
	@mkdir -p $(DRC_CLIP_DIR)
	python3 scripts/drc_clips.py --gds $(DRC_CLIP_GDS) --top $(TOP) --def $(DRC_CLIP_DEF) \
	    --windows $(DRC_CLIP_WINDOWS) --judged $(DRC_CLIP_JUDGED) --out $(DRC_CLIP_DIR) \
	    --deck $(DRC_CLIP_DECK) --tech $(DRC_CLIP_TECH) --macro-lef $(MACRO_LEF) \
	    --jobs $(DRC_CLIP_JOBS) --timeout $(DRC_CLIP_TIMEOUT) | tee $(DRC_CLIP_DIR)/result.txt

# Window 0.0 of the test die holds an M3 spacing fault and must fail alone.
# Window 1.0 holds only another fault in its halo, which must not count.
drc-clips-bad:
	@mkdir -p $(DRC_CLIP_DIR)/bad
	python3 tests/cases/drc_clips/make_spacing_case.py $(DRC_CLIP_DIR)/bad/spacing.gds
	! python3 scripts/drc_clips.py --gds $(DRC_CLIP_DIR)/bad/spacing.gds --top $(TOP) --die 30 10 \
	    --windows 0.0 1.0 --judged tests/cases/drc_full/judged --out $(DRC_CLIP_DIR)/bad \
	    --deck $(DRC_CLIP_DECK) --jobs 2 --timeout 300 > $(DRC_CLIP_DIR)/bad/result.txt
	cat $(DRC_CLIP_DIR)/bad/result.txt
	grep -qx 'FAIL  drc_clips: windows 0.0' $(DRC_CLIP_DIR)/bad/result.txt
