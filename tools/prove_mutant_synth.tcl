# ============================================================================
# prove_mutant_synth.tcl  Synthesis of a mutant copy, modules boxed
# ============================================================================
# As synth.tcl, except that the modules in MUTANT_BOXES stay black boxes and
# only the netlist and its stages are written.

set top     $::env(TOP)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES_SLOW) $::env(MACRO_LIB)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(MACRO_LEF)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set box_args {}
foreach box $::env(MUTANT_BOXES) {
    lappend box_args -blackbox $box
}
read_rtl -top $top -boxes_by_parameters {*}$box_args {*}$::env(RTL_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells] > 0} {
    set_dont_touch $kit_cells
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages
write_netlist $::env(NETLIST)
