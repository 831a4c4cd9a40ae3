# ============================================================================
# compare_views.mk  Differences between two hand-off folders
# ============================================================================

.PHONY: compare-views compare-views-test

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
COMPARE_OLD      ?= $(BUILD_DIR)/handoff
COMPARE_NEW      ?= $(ECO_HANDOFF_DIR)
COMPARE_OUT      := $(ECO_BUILD)/compare_views.txt
COMPARE_TEST_DIR ?= $(ECO_BUILD)/compare_views_test
COMPARE_CASE     := tests/cases/compare_views

# compare_changes REPORT gives the lines of a report that name a difference
compare_changes = grep -E '(old|new) only|index differs|differ($$| )|[0-9]\.[0-9]{3} (ps|fF)' $(1) \
    | grep -v -E ' 0\.000 (ps|fF) .* 0 +0 +0$$'

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The folders are not prerequisites, so this never writes a hand-off. A
# report of a comparison that could not run is kept beside the last good one.
compare-views:
	@mkdir -p $(dir $(COMPARE_OUT))
	python3 scripts/compare_views.py --old $(COMPARE_OLD) --new $(COMPARE_NEW) > $(COMPARE_OUT).new \
	    || { cat $(COMPARE_OUT).new; mv -f $(COMPARE_OUT).new $(COMPARE_OUT).failed; exit 1; }
	@mv -f $(COMPARE_OUT).new $(COMPARE_OUT)
	@cat $(COMPARE_OUT)

# The new view of the test pair moves pin be_rd_data[1] by 0.2 um in the LEF
# and the pin order table, adds an M2 obstruction, raises one hold value by
# 1.5 ps, adds one clock-to-output arc and gives one setup table another
# index. It also renumbers a template and rewrites comments and a number,
# which must not count as differences. A folder compared with itself must
# give no difference, and a missing view must fail.
compare-views-test:
	@mkdir -p $(COMPARE_TEST_DIR)
	python3 scripts/compare_views.py --old $(COMPARE_CASE)/old --new $(COMPARE_CASE)/new \
	    --settings $(COMPARE_CASE)/settings.tcl --corners tt > $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  PIN be_rd_data\[1\] +old only M7 +RECT 1.184 19.76 1.216 20$$' $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  PIN be_rd_data\[1\] +new only M7 +RECT 1.384 19.76 1.416 20$$' $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  secchiara_dmc: 1 of 2 pins differ$$' $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  M1 +1 +1 .* identical$$' $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  M2 +1 +2 .* differ$$' $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  be_rd_data\[1\] +new  be_rd_data\[1\]	north	M7	1.400	' $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  1 of 5 pins differ$$' $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  backend_read +hold +1 +1.500 ps be_rd_data\[1\] ' $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  backend_read +setup +0 +0.000 ps - .* 0 +0 +1$$' $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  new only +be_rd_ready from core_clk rising_edge sdf_cond 1.b1 cell_rise$$' $(COMPARE_TEST_DIR)/pair.txt
	grep -q -E '^  secchiara_dmc_func.sdc +equal ' $(COMPARE_TEST_DIR)/pair.txt
	test "$$($(call compare_changes,$(COMPARE_TEST_DIR)/pair.txt) | wc -l)" = 13
	python3 scripts/compare_views.py --old $(COMPARE_CASE)/old --new $(COMPARE_CASE)/old \
	    --settings $(COMPARE_CASE)/settings.tcl --corners tt > $(COMPARE_TEST_DIR)/same.txt
	test -z "$$($(call compare_changes,$(COMPARE_TEST_DIR)/same.txt))"
	grep -q '^  identical apart from comments$$' $(COMPARE_TEST_DIR)/same.txt
	! python3 scripts/compare_views.py --old $(COMPARE_CASE)/old --new $(COMPARE_CASE)/new \
	    --settings $(COMPARE_CASE)/settings.tcl --corners tt,ss > $(COMPARE_TEST_DIR)/missing.txt
	grep -q '^  FAIL  .*secchiara_dmc_ss.lib' $(COMPARE_TEST_DIR)/missing.txt
	@echo "compare-views-test: the test pair gave exactly its differences"
