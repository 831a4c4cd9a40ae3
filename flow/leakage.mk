# ============================================================================
# leakage.mk  Leakage of the block at SS, TT and FF
# ============================================================================
# A report for the integration notes, with no limit of its own: each
# corner's leakage in a session of its own (scripts/leakage_corners.tcl).

.PHONY: leakage leakage-run

LEAKAGE_CORNERS := slow typical fast

# One layout: LEAKAGE_DIR, LEAKAGE_DB and LEAKAGE_SPEF
leakage-run:
	@rm -rf $(LEAKAGE_DIR) && mkdir -p $(LEAKAGE_DIR)
	for corner in $(LEAKAGE_CORNERS); do \
	    CHECK_DB=$(LEAKAGE_DB) CHECK_SPEF=$(LEAKAGE_SPEF) LEAK_CORNER=$$corner \
	        LEAK_OUT=$(LEAKAGE_DIR)/$$corner.txt \
	        $(PNR) scripts/leakage_corners.tcl > $(LEAKAGE_DIR)/$$corner.log 2>&1 \
	        || { tail -n 20 $(LEAKAGE_DIR)/$$corner.log; exit 1; }; \
	    cat $(LEAKAGE_DIR)/$$corner.txt >> $(LEAKAGE_DIR)/report.txt; \
	done
	@cat $(LEAKAGE_DIR)/report.txt

leakage: $(FINAL_DB) $(EXTRACTED_SPEF)
	$(MAKE) --no-print-directory leakage-run LEAKAGE_DIR=$(BUILD_DIR)/leakage \
	    LEAKAGE_DB=$(FINAL_DB) LEAKAGE_SPEF=$(EXTRACTED_SPEF)
