# ============================================================================
# spare_check.mk  Spare-cell clusters of the released layout
# ============================================================================

.PHONY: spare-cells spare-cells-bad spare-cells-test

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
SPARE_DEF      ?= $(BUILD_DIR)/spares/route/$(TOP).final.def
SPARE_PLAN     := flow/spare_cluster.tsv
SPARE_REPORT   := $(BUILD_DIR)/spares/spare_cells.txt
SPARE_LIMITS   := --reference-area 13764 --max-area-pct 3 --reach-um 30 --expect-clusters 36 --expect-cells 900
SPARE_CHECK     = python3 scripts/spare_cells.py --lef $(CELL_LEFS) $(MACRO_LEF)
SPARE_TEST_DIR ?= $(BUILD_DIR)/spare_cells_test
SPARE_CASE     := tests/cases/spare_cells

# The test layouts hold two clusters, and 400 um2 stands for their
# standard-cell area.
SPARE_CASE_LIMITS := --reference-area 400 --expect-clusters 2 --expect-cells 50

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The layout is not a prerequisite, so this never starts a route. A missing
# layout fails in the check itself.
spare-cells:
	@mkdir -p $(dir $(SPARE_REPORT))
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --def $(SPARE_DEF) $(SPARE_LIMITS) | tee $(SPARE_REPORT)

$(SPARE_TEST_DIR)/good.def: $(SPARE_CASE)/make_case.py $(SPARE_PLAN)
	python3 $(SPARE_CASE)/make_case.py $(SPARE_PLAN) $(SPARE_TEST_DIR)

# spare_cells_fails CASE FAILS LINE: the check of CASE must fail with LINE
# among exactly FAILS failing lines, and not by a crash
define spare_cells_fails
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --def $(SPARE_TEST_DIR)/$(1).def $(SPARE_CASE_LIMITS) \
	    > $(SPARE_TEST_DIR)/$(1).txt && exit 1 || test $$? = 1
	grep -q -E '$(3)' $(SPARE_TEST_DIR)/$(1).txt
	test "$$(grep -c '^FAIL  ' $(SPARE_TEST_DIR)/$(1).txt)" = $(2)
	grep -q '^spare cells: FAIL$$' $(SPARE_TEST_DIR)/$(1).txt

endef

# Each faulty layout is the good one with one change. Removing a cell of
# cluster 01 also leaves the east half of the logic without a complete
# cluster in reach, so that layout fails three lines.
spare-cells-bad: $(SPARE_TEST_DIR)/good.def
	$(call spare_cells_fails,missing_cell,3,^      c01  spare_c01_nand2_2 missing$$)
	grep -q '^FAIL  count: 49 spare cells and 4 ties' $(SPARE_TEST_DIR)/missing_cell.txt
	grep -q '^FAIL  mix: 1 of 2 clusters complete$$' $(SPARE_TEST_DIR)/missing_cell.txt
	$(call spare_cells_fails,far_cell,1,^      worst u_far/inv .* nearest complete cluster c01 )
	grep -q -E '^FAIL  reach: .* 43.81 um from c01' $(SPARE_TEST_DIR)/far_cell.txt
	$(call spare_cells_fails,floating_input,1,^      spare_c00_nand2_1 B is floating$$)
	$(call spare_cells_fails,loaded_output,1,^      spare_c00_nand2_0 Y drives net eco_fix of 2 pins$$)
	$(call spare_cells_fails,root_clock,1,^      spare_c01_flop_0 CLK is on net clk. which reaches no)
	$(call spare_cells_fails,stray_names,1,^      spare_hold_buf .*not named)
	grep -q '^      spare_c02_inv_0 .*cluster 02 is not listed$$' $(SPARE_TEST_DIR)/stray_names.txt
	$(call spare_cells_fails,gated_clock,1,^      spare_c01_flop_0 CLK is on net clknet_leaf_1 behind clock gate u_clock/gate_1$$)
	$(call spare_cells_fails,data_buffer,1,^      spare_c01_flop_0 CLK is on net clknet_spare_c01, which reaches no other flop.s clock pin and no buffer drives from the clock tree$$)
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --def $(SPARE_TEST_DIR)/good.def $(SPARE_CASE_LIMITS) \
	    --reference-area 200 > $(SPARE_TEST_DIR)/small_area.txt && exit 1 || test $$? = 1
	grep -q '^FAIL  area: spares and ties 6.39 um2, 3.193% of 200 um2' $(SPARE_TEST_DIR)/small_area.txt
	test "$$(grep -c '^FAIL  ' $(SPARE_TEST_DIR)/small_area.txt)" = 1
	@echo "spare-cells-bad: 9 of 9 faulty cases failed on their own lines"

# The good layout must pass every line, and a check that cannot read its
# inputs must fail.
spare-cells-test: spare-cells-bad
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --def $(SPARE_TEST_DIR)/tree_buffer.def $(SPARE_CASE_LIMITS) \
	    > $(SPARE_TEST_DIR)/tree_buffer.txt
	grep -q '^PASS  flop clocks: 6 of 6 spare flops on 3 ungated clock nets$$' $(SPARE_TEST_DIR)/tree_buffer.txt
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --def $(SPARE_TEST_DIR)/leaf_buffer.def $(SPARE_CASE_LIMITS) \
	    > $(SPARE_TEST_DIR)/leaf_buffer.txt
	grep -q '^PASS  flop clocks: 6 of 6 spare flops on 3 ungated clock nets$$' $(SPARE_TEST_DIR)/leaf_buffer.txt
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --def $(SPARE_TEST_DIR)/good.def $(SPARE_CASE_LIMITS) \
	    > $(SPARE_TEST_DIR)/good.txt
	grep -q -E '^00 +25 +2  yes ' $(SPARE_TEST_DIR)/good.txt
	grep -q -E '^01 +25 +2  yes ' $(SPARE_TEST_DIR)/good.txt
	grep -q -E '^PASS  reach: worst of 182 standard cells above the macro row .* 28.42 um' $(SPARE_TEST_DIR)/good.txt
	grep -q -F '      worst u_core/count_reg[82] (SDFHx1_ASAP7_75t_L)' $(SPARE_TEST_DIR)/good.txt
	test "$$(grep -c '^PASS  ' $(SPARE_TEST_DIR)/good.txt)" = 8
	grep -q '^spare cells: PASS$$' $(SPARE_TEST_DIR)/good.txt
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --def $(SPARE_TEST_DIR)/absent.def $(SPARE_CASE_LIMITS) \
	    > $(SPARE_TEST_DIR)/absent.txt && exit 1 || test $$? = 1
	grep -q '^FAIL  .*No such file' $(SPARE_TEST_DIR)/absent.txt
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --def $(SPARE_TEST_DIR)/no_components.def $(SPARE_CASE_LIMITS) \
	    > $(SPARE_TEST_DIR)/no_components.txt && exit 1 || test $$? = 1
	grep -q '^FAIL  .* has no COMPONENTS section$$' $(SPARE_TEST_DIR)/no_components.txt
	$(SPARE_CHECK) --plan $(SPARE_TEST_DIR)/unknown_master.tsv --def $(SPARE_TEST_DIR)/good.def \
	    $(SPARE_CASE_LIMITS) > $(SPARE_TEST_DIR)/unknown_master.txt && exit 1 || test $$? = 1
	grep -q '^FAIL  .* master NAND2x7_ASAP7_75t_R is in no LEF read$$' $(SPARE_TEST_DIR)/unknown_master.txt
	@echo "spare-cells-test: the good layout passed, and 3 of 3 unreadable inputs failed"
