# ============================================================================
# prove_mutant_open.mk  Mutant proofs at a cut with the open tools
# ============================================================================

OPEN_PROOF_DIR := $(BUILD_DIR)/mutants_open
PROOF_WALL_S   ?= 1500
PROOF_POWER_UP ?= zero

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
# The read cut keeps the read lookup, the queues, the arbiter, the return
# path and the banks. The queue cut keeps the three queues and the arbiter.
PROOF_BOXES_READ   := dmc_regfile dmc_event_hold dmc_tag_array dmc_write_intake dmc_drain_engine \
                      dmc_ar_intake dmc_command_port
PROOF_BOXES_QUEUES := $(PROOF_BOXES_READ) dmc_read_lookup dmc_return_path dmc_buffer_bank

OPEN_PROOFS := $(OPEN_PROOF_DIR)/mutant_08_read/pass $(OPEN_PROOF_DIR)/mutant_11_queues/pass
OPEN_BAD    := $(OPEN_PROOF_DIR)/mutant_proof_bad_issue_id_read/rejected \
               $(OPEN_PROOF_DIR)/mutant_proof_bad_issue_id_queues/rejected \
               $(OPEN_PROOF_DIR)/mutant_open_bad_upper_first_read/rejected \
               $(OPEN_PROOF_DIR)/mutant_open_bad_queue_2_boost_queues/rejected

OPEN_PROOF_SCRIPTS := scripts/prove_mutant_open.sh scripts/proof_read.tcl scripts/proof_miter.tcl \
                      scripts/proof_harness.py flow/prove_mutant_open.mk

.PHONY: prove-mutants-open prove-mutants-open-bad
prove-mutants-open: $(OPEN_PROOFS)

prove-mutants-open-bad: $(OPEN_BAD)

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Only exit status 0 passes. A time-out or an undecided proof fails.
$(OPEN_PROOF_DIR)/%_read/pass: tests/fixtures/%.patch $(RTL_FILES) $(OPEN_PROOF_SCRIPTS)
	PROOF_BOXES="$(PROOF_BOXES_READ)" PROOF_WALL_S=$(PROOF_WALL_S) PROOF_POWER_UP=$(PROOF_POWER_UP) \
	    scripts/prove_mutant_open.sh $< $(@D)
	@touch $@

$(OPEN_PROOF_DIR)/%_queues/pass: tests/fixtures/%.patch $(RTL_FILES) $(OPEN_PROOF_SCRIPTS)
	PROOF_BOXES="$(PROOF_BOXES_QUEUES)" PROOF_WALL_S=$(PROOF_WALL_S) PROOF_POWER_UP=$(PROOF_POWER_UP) \
	    scripts/prove_mutant_open.sh $< $(@D)
	@touch $@

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A bad input passes only on a counterexample (exit status 1)
$(OPEN_PROOF_DIR)/%_read/rejected: tests/cases/%.patch $(RTL_FILES) $(OPEN_PROOF_SCRIPTS)
	status=0; PROOF_BOXES="$(PROOF_BOXES_READ)" PROOF_WALL_S=$(PROOF_WALL_S) PROOF_POWER_UP=$(PROOF_POWER_UP) \
	    scripts/prove_mutant_open.sh $< $(@D) || status=$$?; \
	test $$status -eq 1
	@touch $@

$(OPEN_PROOF_DIR)/%_queues/rejected: tests/cases/%.patch $(RTL_FILES) $(OPEN_PROOF_SCRIPTS)
	status=0; PROOF_BOXES="$(PROOF_BOXES_QUEUES)" PROOF_WALL_S=$(PROOF_WALL_S) PROOF_POWER_UP=$(PROOF_POWER_UP) \
	    scripts/prove_mutant_open.sh $< $(@D) || status=$$?; \
	test $$status -eq 1
	@touch $@
