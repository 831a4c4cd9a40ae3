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

# ----------------------------------------------------------------------------
# The whole die in one piece
# ----------------------------------------------------------------------------
# The kit's deck once on the whole GDS, with its two ACTIVE.LUP.1 lines taken
# out of a run-time copy, and that rule in the stricter flat form of
# scripts/drc_latchup.drc beside it. The markers of both are judged together
# against the rules that the sign-off runs' passed windows mark
# (scripts/drc_full.py). The layout is not a prerequisite.
DRC_DIE_GDS    ?= $(SPARES_GDS)
DRC_DIE_JUDGED ?= $(BUILD_DIR)/signoff/$(SIGNOFF_NAME)
DRC_DIE_DIR    ?= $(SPARES_BUILD)/drc_die

.PHONY: drc-die drc-latchup drc-latchup-bad

$(DRC_DIE_DIR)/deck.lydrc: $(DRC_DECK)
	@mkdir -p $(@D)
	grep -v -F '.output("ACTIVE.LUP.1"' $(DRC_DECK) > $@.new
	test "$$(( $$(grep -c '' $(DRC_DECK)) - $$(grep -c '' $@.new) ))" = 2
	mv -f $@.new $@

# The latch-up rule alone, in minutes
drc-latchup:
	@mkdir -p $(DRC_DIE_DIR)
	klayout -b -r scripts/drc_latchup.drc -rd in_gds=$(abspath $(DRC_DIE_GDS)) \
	    -rd report_file=$(abspath $(DRC_DIE_DIR))/latchup.lyrdb > $(DRC_DIE_DIR)/latchup.log 2>&1 \
	    || { tail -n 30 $(DRC_DIE_DIR)/latchup.log; exit 1; }
	@grep -h '^latch-up:' $(DRC_DIE_DIR)/latchup.log
	python3 scripts/drc_full.py --report $(DRC_DIE_DIR)/latchup.lyrdb \
	    --judged $(DRC_DIE_JUDGED) --top $(TOP) | tee $(DRC_DIE_DIR)/latchup.txt

drc-die: $(DRC_DIE_DIR)/deck.lydrc drc-latchup
	klayout -b -r $(DRC_DIE_DIR)/deck.lydrc -rd in_gds=$(abspath $(DRC_DIE_GDS)) \
	    -rd report_file=$(abspath $(DRC_DIE_DIR))/deck.lyrdb > $(DRC_DIE_DIR)/deck.log 2>&1 \
	    || { tail -n 30 $(DRC_DIE_DIR)/deck.log; exit 1; }
	python3 scripts/drc_full.py --report $(DRC_DIE_DIR)/deck.lyrdb $(DRC_DIE_DIR)/latchup.lyrdb \
	    --judged $(DRC_DIE_JUDGED) --top $(TOP) | tee $(DRC_DIE_DIR)/result.txt

# The latch-up script on a die whose second transistor pair lies 55 um from
# any tap must give its two markers and fail, and on the same die with taps
# beside that pair must give none.
DRC_LATCHUP_CASE := $(BUILD_DIR)/drc_latchup_case

drc-latchup-bad:
	@mkdir -p $(DRC_LATCHUP_CASE)
	python3 tests/cases/drc_full/make_latchup_case.py $(DRC_LATCHUP_CASE)/far.gds $(DRC_LATCHUP_CASE)/near.gds
	for case in far near; do \
	    klayout -b -r scripts/drc_latchup.drc -rd in_gds=$(abspath $(DRC_LATCHUP_CASE))/$$case.gds \
	        -rd report_file=$(abspath $(DRC_LATCHUP_CASE))/$$case.lyrdb > $(DRC_LATCHUP_CASE)/$$case.log 2>&1 \
	        || { tail -n 20 $(DRC_LATCHUP_CASE)/$$case.log; exit 1; }; \
	done
	! python3 scripts/drc_full.py --report $(DRC_LATCHUP_CASE)/far.lyrdb --judged tests/cases/drc_full/judged \
	    --top $(TOP) > $(DRC_LATCHUP_CASE)/far.txt
	grep -q "^drc_full: 'ACTIVE.LUP.1' *2 markers  NEW$$" $(DRC_LATCHUP_CASE)/far.txt
	python3 scripts/drc_full.py --report $(DRC_LATCHUP_CASE)/near.lyrdb --judged tests/cases/drc_full/judged \
	    --top $(TOP) > $(DRC_LATCHUP_CASE)/near.txt
	grep -q '^drc_full: 1 rules run, 0 markers in 0 rules' $(DRC_LATCHUP_CASE)/near.txt
	@echo "drc-latchup-bad: 2 markers on the far pair, none with its taps beside it"
