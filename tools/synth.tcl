# ============================================================================
# synth.tcl  Flat slow-corner synthesis of the block
# ============================================================================

set top     $::env(TOP)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the time unit to ps, so the macro view (in ns) is
# read last.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES_SLOW) $::env(MACRO_LIB)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(MACRO_LEF)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers keep their RTL names, polarity and duplicates, so that the
# register-by-register checks against the RTL find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

# Wrapper cells
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells] > 0} {
    set_dont_touch $kit_cells
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $::env(NETLIST)
write_register_record -flat $out_dir/registers.tsv

report_results                 > $out_dir/results.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_cell_usage -flat        > $out_dir/cell_usage.txt
report_checks -path_count 4    > $out_dir/paths.txt
report_check_types             > $out_dir/design_rules.txt

# Cell counts
set total   0
set flops   0
set buffers 0
set ties    0
set macros  0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    if {[regexp {^TIE} $master]} {
        incr ties
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        incr by_vt($vt)
    } else {
        incr macros
    }
}
set cells       [expr {$total - $macros}]
set logic_cells [expr {$cells - $buffers - $ties}]

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-22s %12d" cells       $cells]
puts $summary [format "%-22s %12d" macros      $macros]
puts $summary [format "%-22s %12d" flops       $flops]
puts $summary [format "%-22s %12d" buffers     $buffers]
puts $summary [format "%-22s %12d" ties        $ties]
puts $summary [format "%-22s %12d" logic_cells $logic_cells]
foreach vt {L R SL} {
    puts $summary [format "%-22s %12d %6.1f%%" "vt_$vt" $by_vt($vt) [expr {100.0 * $by_vt($vt) / $cells}]]
}

# Slack by ideal clocks and unbuffered nets, far below what layout reaches
puts $summary [format "%-22s %12.1f" wns_before_repair_ps [worst_slack -max]]
puts $summary [format "%-22s %12.1f" tns_before_repair_ps [total_negative_slack -max]]
close $summary
