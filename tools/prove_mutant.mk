# ============================================================================
# prove_mutant.mk  Proofs of mutants that the bench cannot catch
# ============================================================================
MUTANT_DIR     := $(BUILD_DIR)/mutants
MUTANT_PATCHES := $(sort $(wildcard tests/fixtures/mutant_*.patch))
MUTANT_PROOFS  := $(patsubst tests/fixtures/%.patch,$(MUTANT_DIR)/%/pass,$(MUTANT_PATCHES))
MUTANT_BAD     := $(patsubst tests/cases/%.patch,$(MUTANT_DIR)/%/rejected,\
                      $(sort $(wildcard tests/cases/mutant_proof_bad_*.patch)))

# Modules outside the read path are boxed. Each box is the same RTL in both
# designs and its pins are compared, so a proof of the cut design holds for
# the whole block. A mutant may name a smaller cut of its own.
MUTANT_BOXES := dmc_regfile dmc_event_hold dmc_tag_array dmc_write_intake dmc_drain_engine \
                dmc_ar_intake dmc_command_port

MUTANT_BOXES_mutant_11 := $(MUTANT_BOXES) dmc_read_lookup dmc_return_path dmc_buffer_bank

.PHONY: prove-mutants prove-mutants-bad
prove-mutants: $(MUTANT_PROOFS)

prove-mutants-bad: $(MUTANT_BAD)

# Each proof synthesizes its own mutated copy of the RTL
$(MUTANT_DIR)/%/pass: tests/fixtures/%.patch $(RTL_FILES) tools/prove_mutant.sh tools/prove_mutant.yaml \
        tools/prove_mutant_synth.tcl $(SDC_FUNC)
	MUTANT_BOXES="$(or $(MUTANT_BOXES_$*),$(MUTANT_BOXES))" tools/prove_mutant.sh $< $(@D)
	@touch $@

# A bad input passes only when the checker finds the difference (exit 1)
$(MUTANT_DIR)/%/rejected: tests/cases/%.patch $(RTL_FILES) tools/prove_mutant.sh tools/prove_mutant.yaml \
        tools/prove_mutant_synth.tcl $(SDC_FUNC)
	status=0; MUTANT_BOXES="$(MUTANT_BOXES)" tools/prove_mutant.sh $< $(@D) || status=$$?; \
	test $$status -eq 1
	@touch $@
