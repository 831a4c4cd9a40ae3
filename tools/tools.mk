# ============================================================================
# tools.mk  Command lines of the synthesis, layout and proof tools
# ============================================================================

# ----------------------------------------------------------------------------
# Layout and simulation
# ----------------------------------------------------------------------------
PNR            := laypnr -exit -no_init -no_splash -threads $(THREADS)
OPENROAD       := openroad -exit -no_init -no_splash -threads $(THREADS)
SIM            := poppy
SIM_FOUR_STATE := tools/sim_four_state.sh

export PNR OPENROAD SIM SIM_FOUR_STATE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses inputs in its own folder and paths through links, so
# each proof runs in the real folder with its inputs in in/ below it. Where
# the RTL leaves a value open (the reference's findings name x, undriven or
# full and parallel cases), the netlist may hold any value there.
EQUIV_LIBS   := $(LIB_FILES_SLOW) $(MACRO_LIB)
EQUIV_CLOCKS := 'core_clk', 'csr_clk', 'scan_clk'

# Each proof of the block ends in under a minute at 4 threads. A proof
# that finds no answer is stopped after 5 minutes and fails, so that CI
# does not wait out a search of 20 minutes.
EQUIV_WALL_S := 300

# The reference is written from a copy of the RTL, and the copy must match
# the text that synthesis read. An RTL file saved between synthesis and the
# proof would otherwise give a reference of another design, and the proof
# would end without an answer after its whole budget.
# prove CHECK,NETLIST,CONSTANTS,REMOVED_OUTPUT
define prove
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	@cp --parents $(RTL_FILES) $(EQUIV_DIR)/$(1)/in
	@awk 'NR == FNR { source[$$1]; next } $$2 in source' <(printf '%s\n' $(RTL_FILES)) \
	    $(SYNTH_DIR)/inputs.sha256 > $(EQUIV_DIR)/$(1)/in/rtl.sha256
	@test $$(wc -l < $(EQUIV_DIR)/$(1)/in/rtl.sha256) -eq $(words $(RTL_FILES)) \
	    && (cd $(EQUIV_DIR)/$(1)/in && sha256sum --check --quiet rtl.sha256) \
	    || { echo "the RTL differs from the text that $(NETLIST) was synthesized from"; exit 1; }
	@echo "reference of the RTL"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(4)) \
	    --findings $(EQUIV_DIR)/$(1)/in/reference.findings \
	    -o $(EQUIV_DIR)/$(1)/in/reference.v $(addprefix $(EQUIV_DIR)/$(1)/in/,$(RTL_FILES)) \
	    > $(EQUIV_DIR)/$(1)/reference.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/$(1)/reference.log; exit 1; }
	$(if $(4),python3 tools/remove_output.py $(2) $(4) $(EQUIV_DIR)/$(1)/in/netlist.v,cp $(2) $(EQUIV_DIR)/$(1)/in/netlist.v)
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	@golden_x=free; \
	if grep -qE "^(x|undriven|full_case|parallel_case) " $(EQUIV_DIR)/$(1)/in/reference.findings; then \
	    golden_x=dont_care; \
	fi; \
	sed -e "s|@TOP@|$(TOP)|g" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
	    -e "s|@CONSTANTS@|$(3)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    tools/equivalence.yaml > $(EQUIV_DIR)/$(1)/job.yaml
	@echo "equivalence of $(2) and the RTL"
	@cd $(realpath $(EQUIV_DIR))/$(1) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -n 30 eqcheck.out; exit 1; }
	@grep -h -m 1 "Verdict" $(EQUIV_DIR)/$(1)/eqcheck.out
	@touch $(EQUIV_DIR)/$(1)/pass
endef

$(EQUIV_DIR)/synth.sha256: $(RTL_FILES) $(NETLIST) tools/equivalence.yaml tools/tools.mk FORCE
	$(call content_stamp,$(TOP) $(EQUIV_LIBS))

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth.sha256
	$(call prove,synth,$(NETLIST),,)

$(EQUIV_DIR)/placed.sha256: $(RTL_FILES) $(NETLIST) $(PLACED_NETLIST) tools/equivalence.yaml \
        tools/remove_output.py tools/tools.mk FORCE
	$(call content_stamp,$(TOP) $(EQUIV_LIBS))

# Scan is compared in functional mode: scan_en is held low and the chain
# outputs, which the RTL ties low, are taken off both designs.
$(EQUIV_DIR)/placed/pass: $(EQUIV_DIR)/placed.sha256
	@grep -F " $(NETLIST)" $(FLOOR_DIR)/inputs.sha256 | sha256sum --check --quiet \
	    || { echo "$(PLACED_NETLIST) was not laid out from $(NETLIST)"; exit 1; }
	$(call prove,placed,$(PLACED_NETLIST),scan_en: 0,scan_out)

# ----------------------------------------------------------------------------
# Further tool rules
# ----------------------------------------------------------------------------
-include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
