# ============================================================================
# ports.mk  Pin loads and first registers of the north inputs
# ============================================================================

PORTS_DIR         := $(BUILD_DIR)/ports
PIN_LOAD_LIMIT_FF ?= 5
PIN_LOAD_CASES    := tests/cases/pin_loads

# The block does not check WLAST, the return tag or the return's last flag
# (Secchiara-DMC Interface, sections Writes and Contract), so these inputs
# have no loads.
UNREAD_INPUTS := s_axi_wlast be_rd_tag be_rd_last

# Both checks read the views, netlist and DEF as the layout left them, and
# never start the layout flow, so they can run beside it on a finished build.

.PHONY: pin-loads pin-loads-bad pin-loads-good input-registers input-registers-bad

# ----------------------------------------------------------------------------
# Pin loads in the timing views
# ----------------------------------------------------------------------------
pin-loads:
	python3 scripts/pin_loads.py --limit $(PIN_LOAD_LIMIT_FF) $(TIMING_VIEWS)

pin-loads-good:
	python3 scripts/pin_loads.py --settings $(PIN_LOAD_CASES)/settings.tcl $(PIN_LOAD_CASES)/good.lib

# The bad case must fail on its pin loads and not on a reading error.
pin-loads-bad:
	@mkdir -p $(PORTS_DIR)
	! python3 scripts/pin_loads.py --settings $(PIN_LOAD_CASES)/settings.tcl \
	    $(PIN_LOAD_CASES)/bad.lib > $(PORTS_DIR)/pin_loads_bad.log
	cat $(PORTS_DIR)/pin_loads_bad.log
	grep -q "north inputs above" $(PORTS_DIR)/pin_loads_bad.log

# ----------------------------------------------------------------------------
# First registers of the north inputs
# ----------------------------------------------------------------------------
input-registers:
	python3 scripts/input_registers.py --netlist $(FINAL_NETLIST) --def $(ROUTED_DEF) \
	    --liberty $(LIB_FILES_TYPICAL) $(MACRO_LIB) --unread $(UNREAD_INPUTS) \
	    --out $(PORTS_DIR)/input_registers.tsv

# Each bad netlist must fail on its own fault, a port net without loads or a
# cell that the kit lacks.
INPUT_TRACE_CASES := tests/cases/input_registers
INPUT_TRACE       := python3 scripts/input_registers.py --settings $(INPUT_TRACE_CASES)/settings.tcl \
                     --def $(INPUT_TRACE_CASES)/places.def --liberty $(LIB_FILES_TYPICAL) $(MACRO_LIB)

input-registers-bad:
	@mkdir -p $(PORTS_DIR)
	$(INPUT_TRACE) --netlist $(INPUT_TRACE_CASES)/good.v --out $(PORTS_DIR)/input_registers_good.tsv
	! $(INPUT_TRACE) --netlist $(INPUT_TRACE_CASES)/dangling.v \
	    --out $(PORTS_DIR)/input_registers_bad.tsv > $(PORTS_DIR)/input_registers_dangling.log
	grep "has no loads" $(PORTS_DIR)/input_registers_dangling.log
	! $(INPUT_TRACE) --netlist $(INPUT_TRACE_CASES)/unknown_cell.v \
	    --out $(PORTS_DIR)/input_registers_bad.tsv > $(PORTS_DIR)/input_registers_unknown.log
	grep "unknown cell" $(PORTS_DIR)/input_registers_unknown.log
