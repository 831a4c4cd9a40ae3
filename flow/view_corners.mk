# ============================================================================
# view_corners.mk  Corner order of the timing views
# ============================================================================
# Each corner's view is written in a session that holds that corner's
# libraries alone (route.mk). The check needs every delay and minimum
# period in the order fast <= typical <= slow at a common point, and the
# slow clock-to-output at least 1.2 times the fast one.

.PHONY: view-corners view-corners-test view-corners-session

VIEW_CORNERS_DIR  := $(BUILD_DIR)/view_corners
VIEW_CORNERS_CASE := tests/cases/view_corners

# view_corners_run LABEL FOLDER writes the check of the views in FOLDER
define view_corners_run
	@mkdir -p $(VIEW_CORNERS_DIR)
	python3 scripts/view_corners.py $(addprefix $(2)/$(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
	    > $(VIEW_CORNERS_DIR)/$(1).txt || { cat $(VIEW_CORNERS_DIR)/$(1).txt; exit 1; }
	@sed 's/^/$(1): /' $(VIEW_CORNERS_DIR)/$(1).txt

endef

view-corners: $(TIMING_VIEWS)
	$(call view_corners_run,release_1.0,$(FINISH_DIR))

# view_corners_bad CASE LINE: the check of the good slow and typical views
# with the fast view of CASE must fail with LINE, and not by a crash.
define view_corners_bad
	python3 scripts/view_corners.py $(VIEW_CORNERS_DIR)/test/good/$(TOP)_slow.lib \
	    $(VIEW_CORNERS_DIR)/test/good/$(TOP)_typical.lib $(VIEW_CORNERS_DIR)/test/$(1)/$(TOP)_fast.lib \
	    > $(VIEW_CORNERS_DIR)/test/$(1).txt && exit 1 || test $$? = 1
	grep -q -E '$(2)' $(VIEW_CORNERS_DIR)/test/$(1).txt
	grep -q '^view corners: FAIL$$' $(VIEW_CORNERS_DIR)/test/$(1).txt

endef

# The good set must pass with its figures; each faulty fast view must fail.
view-corners-test:
	@rm -rf $(VIEW_CORNERS_DIR)/test
	python3 $(VIEW_CORNERS_CASE)/views.py $(VIEW_CORNERS_DIR)/test
	python3 scripts/view_corners.py $(addprefix $(VIEW_CORNERS_DIR)/test/good/$(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
	    > $(VIEW_CORNERS_DIR)/test/good.txt
	grep -q '^PASS  8 delay and period arcs (minimum_period, rising_edge) in corner order' $(VIEW_CORNERS_DIR)/test/good.txt
	grep -q '^PASS  median slow-to-fast ratio of 6 clock-to-output arcs 1.80, at least 1.2$$' $(VIEW_CORNERS_DIR)/test/good.txt
	grep -q '^view corners: PASS$$' $(VIEW_CORNERS_DIR)/test/good.txt
	$(call view_corners_bad,two_corners,^        core_clk +core_clk +minimum_period .* fast +1200.50 ps$$)
	$(call view_corners_bad,copied,^FAIL  8 of 8 delay and period arcs are out of corner order)
	grep -q '^FAIL  median slow-to-fast ratio of 6 clock-to-output arcs 1.00, at least 1.2$$' \
	    $(VIEW_CORNERS_DIR)/test/copied.txt
	$(call view_corners_bad,missing,^FAIL  the fast view and the slow view differ in 3 arcs)
	$(call view_corners_bad,cut,^FAIL  group .* is not closed)
	@echo "view-corners-test: the good views passed and 4 of 4 faulty fast views failed"

# The fault itself: a session that holds the slow and the fast libraries
# writes the fast view of the released layout, and the check must fail on
# it beside that layout's own slow and typical views.
VIEW_SESSION_DIR := $(VIEW_CORNERS_DIR)/session

view-corners-session: $(SPARES_VIEWS)
	@mkdir -p $(VIEW_SESSION_DIR)
	BUILD_DIR=$(SPARES_BUILD) VIEW_OUT=$(VIEW_SESSION_DIR)/$(TOP)_fast.lib \
	    $(PNR) $(VIEW_CORNERS_CASE)/two_corners.tcl > $(VIEW_SESSION_DIR)/session.log 2>&1 \
	    || { tail -n 30 $(VIEW_SESSION_DIR)/session.log; exit 1; }
	python3 scripts/view_corners.py $(SPARES_FINISH_DIR)/$(TOP)_slow.lib $(SPARES_FINISH_DIR)/$(TOP)_typical.lib \
	    $(VIEW_SESSION_DIR)/$(TOP)_fast.lib > $(VIEW_SESSION_DIR)/check.txt && exit 1 || test $$? = 1
	grep -q '^view corners: FAIL$$' $(VIEW_SESSION_DIR)/check.txt
	@cat $(VIEW_SESSION_DIR)/check.txt
	@echo "view-corners-session: the fast view of a session with two corners failed the check"
