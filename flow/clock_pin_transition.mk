# ============================================================================
# clock_pin_transition.mk  Slack against the transition at the clock pins
# ============================================================================
# The worst slack of each path class with the clock pins driven as
# constrained and with ideal transitions of 5 to 160 ps, setup at SS and
# hold at FF.

.PHONY: clock-pin-transition clock-pin-transition-bad clock-pin-transition-run

CLOCK_PIN_TRANSITIONS := 5 10 20 40 80 160
CLOCK_PIN_ROWS        := $(words 1 1 $(CLOCK_PIN_TRANSITIONS) $(CLOCK_PIN_TRANSITIONS))

# One layout: TRANSITION_DIR, TRANSITION_DB, TRANSITION_SPEF and, for the
# faulty case, TRANSITION_SDC. The four sessions' rows go to report.txt; the
# run fails if any row fails or is missing.
clock-pin-transition-run:
	@rm -rf $(TRANSITION_DIR) && mkdir -p $(TRANSITION_DIR)
	for corner in slow fast; do \
	    for drive in constrained "$(CLOCK_PIN_TRANSITIONS)"; do \
	        name=$${corner}_$$(echo $$drive | cut -d' ' -f1); \
	        CHECK_DB=$(TRANSITION_DB) CHECK_SPEF=$(TRANSITION_SPEF) SLACK_CORNER=$$corner \
	            CLOCK_DRIVE="$$drive" EXTRA_SDC=$(TRANSITION_SDC) TRANSITION_OUT=$(TRANSITION_DIR)/$$name.txt \
	            $(PNR) scripts/clock_pin_transition.tcl > $(TRANSITION_DIR)/$$name.log 2>&1 \
	            || { tail -n 20 $(TRANSITION_DIR)/$$name.log; exit 1; }; \
	        cat $(TRANSITION_DIR)/$$name.txt >> $(TRANSITION_DIR)/report.txt; \
	    done; \
	done
	test "$$(grep -c -E ' (PASS|FAIL)$$' $(TRANSITION_DIR)/report.txt)" = $(CLOCK_PIN_ROWS)
	! grep -q ' FAIL$$' $(TRANSITION_DIR)/report.txt

clock-pin-transition: $(FINAL_DB) $(EXTRACTED_SPEF)
	$(MAKE) --no-print-directory clock-pin-transition-run TRANSITION_DIR=$(BUILD_DIR)/clock_pin_transition \
	    TRANSITION_DB=$(FINAL_DB) TRANSITION_SPEF=$(EXTRACTED_SPEF) \
	    || { cat $(BUILD_DIR)/clock_pin_transition/report.txt; exit 1; }
	@cat $(BUILD_DIR)/clock_pin_transition/report.txt

# With 12 ps more hold uncertainty inside core_clk, every hold row of the
# released layout must fail, and no setup row.
CLOCK_PIN_BAD_DIR := $(SPARES_BUILD)/clock_pin_transition_bad

clock-pin-transition-bad: $(SPARES_FINAL_DB) $(SPARES_SPEF)
	! $(MAKE) --no-print-directory clock-pin-transition-run TRANSITION_DIR=$(CLOCK_PIN_BAD_DIR) \
	    TRANSITION_DB=$(SPARES_FINAL_DB) TRANSITION_SPEF=$(SPARES_SPEF) \
	    TRANSITION_SDC=tests/cases/clock_pin_transition/hold_uncertainty.sdc
	@cat $(CLOCK_PIN_BAD_DIR)/report.txt
	test "$$(grep -c '^fast hold .* FAIL$$' $(CLOCK_PIN_BAD_DIR)/report.txt)" = $(words 1 $(CLOCK_PIN_TRANSITIONS))
	test "$$(grep -c '^slow setup .* PASS$$' $(CLOCK_PIN_BAD_DIR)/report.txt)" = $(words 1 $(CLOCK_PIN_TRANSITIONS))
	@echo "clock-pin-transition-bad: every hold row failed with 12 ps more hold uncertainty"
