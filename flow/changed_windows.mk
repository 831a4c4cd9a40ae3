# ============================================================================
# changed_windows.mk  Die windows changed between two layouts
# ============================================================================

.PHONY: changed-windows changed-windows-test

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
CHANGED_OLD_GDS  ?= $(ROUTED_GDS)
CHANGED_NEW_GDS  ?= $(ECO_GDS)
CHANGED_DEF      ?= $(ECO_FINAL_DEF)
CHANGED_HALO     ?= 0
CHANGED_WINDOWS  := $(ECO_BUILD)/changed_windows.txt
CHANGED_TEST_DIR ?= $(ECO_BUILD)/changed_windows_test
CHANGED_CASE     := tests/cases/changed_windows

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The list feeds make drc-clips DRC_CLIP_WINDOWS="$(cat FILE)". The layouts
# are not prerequisites, so this never starts a new route.
changed-windows:
	@mkdir -p $(dir $(CHANGED_WINDOWS))
	rm -f $(CHANGED_WINDOWS)
	python3 scripts/changed_windows.py --old $(CHANGED_OLD_GDS) --new $(CHANGED_NEW_GDS) --top $(TOP) \
	    --def $(CHANGED_DEF) --halo $(CHANGED_HALO) --out $(CHANGED_WINDOWS) \
	    | tee $(basename $(CHANGED_WINDOWS)).log

# The new file of the test pair has one extra M2 wire in window 2.1 of a
# 40 x 20 um die, 0.5 um from window 3.1, which a halo of 1 um adds. A file
# compared with itself must give no window, and a missing top cell must fail.
changed-windows-test:
	@mkdir -p $(CHANGED_TEST_DIR)
	python3 $(CHANGED_CASE)/make_pair.py $(CHANGED_TEST_DIR)
	python3 scripts/changed_windows.py --old $(CHANGED_TEST_DIR)/old.gds --new $(CHANGED_TEST_DIR)/new.gds \
	    --top $(TOP) --die 40 20 --out $(CHANGED_TEST_DIR)/extra.txt
	test "$$(cat $(CHANGED_TEST_DIR)/extra.txt)" = 2.1
	python3 scripts/changed_windows.py --old $(CHANGED_TEST_DIR)/old.gds --new $(CHANGED_TEST_DIR)/new.gds \
	    --top $(TOP) --die 40 20 --halo 1 --out $(CHANGED_TEST_DIR)/halo.txt
	test "$$(cat $(CHANGED_TEST_DIR)/halo.txt)" = "$$(printf '2.1\n3.1')"
	python3 scripts/changed_windows.py --old $(CHANGED_TEST_DIR)/old.gds --new $(CHANGED_TEST_DIR)/old.gds \
	    --top $(TOP) --die 40 20 --out $(CHANGED_TEST_DIR)/same.txt
	test ! -s $(CHANGED_TEST_DIR)/same.txt
	! python3 scripts/changed_windows.py --old $(CHANGED_TEST_DIR)/old.gds --new $(CHANGED_TEST_DIR)/new.gds \
	    --top $(TOP)_missing --die 40 20
