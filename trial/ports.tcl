# ============================================================================
# ports.tcl  Port checks of the block, flat or from its model
# ============================================================================

set trial_dir $::env(TRIAL_DIR)
set design    $::env(TOP)
set corner    $::env(TRIAL_CORNER)
set view      $::env(TRIAL_VIEW)

set_thread_count $::env(TRIAL_THREADS)

proc fail {message} {
    puts "TRIAL FAIL: $message"
    exit 1
}

set corners {
    ss {kit LIB_FILES_SLOW parasitics SS}
    ff {kit LIB_FILES_FAST parasitics FF}
}
if {![dict exists $corners $corner]} {
    fail "no corner $corner, only [dict keys $corners]"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$view eq "flat"} {
    # The routed block with the sign-off extraction, and the functional
    # constraints less their port drivers, as the views were written.
    read_lef $::env(TECH_LEF)
    foreach lef [list {*}$::env(CELL_LEFS) $::env(MACRO_LEF)] {
        read_lef $lef
    }
    foreach liberty [list {*}$::env([dict get $corners $corner kit]) $::env(MACRO_LIB)] {
        read_liberty $liberty
    }
    read_def $::env(TRIAL_FLAT_DEF)
    read_spef $::env(TRIAL_FLAT_PARASITICS)/[dict get $corners $corner parasitics].spef

    set original [open $::env(TRIAL_FLAT_SDC)]
    set view_sdc [open $trial_dir/flat_$corner.sdc w]
    foreach line [split [read $original] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $view_sdc $line
        }
    }
    close $original
    close $view_sdc
    set ::clock_tree_built 1
    read_sdc $trial_dir/flat_$corner.sdc
} elseif {$view eq "model"} {
    # The model alone, in a shell that passes every port through, with the
    # clocks, margins and loads of the functional constraints. The model
    # holds the block's derates, so none is set here. Its clocks are
    # propagated, as in the parent, so that its clock tree path is not
    # taken off the clock pin.
    read_liberty $::env(HANDOFF_DIR)/${design}_$corner.lib
    read_verilog $trial_dir/shell.v
    link_design ${design}_shell
    create_clock -name core_clk -period 1250 -waveform {0 625}  [get_ports core_clk]
    create_clock -name csr_clk  -period 2500 -waveform {0 1250} [get_ports csr_clk]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 35 [all_clocks]
    set_clock_uncertainty -hold  8  [all_clocks]
    set_load 25 [get_ports s_axi_* -filter "direction == output"]
    set_load 5  [get_ports be_*    -filter "direction == output"]
} else {
    fail "no view $view, only flat or model"
}

# ----------------------------------------------------------------------------
# Port checks
# ----------------------------------------------------------------------------
# With every north port timed against the ideal core_clk edge and no
# outside delay, the slacks give each port's setup and hold requirement
# and its clock-to-output, all counted from the clock pin.
set period       1250.0
set setup_margin 35.0
set hold_margin  8.0

set north_inputs  [get_ports {s_axi_* be_*} -filter "direction == input"]
set north_outputs [get_ports {s_axi_* be_*} -filter "direction == output"]
set_input_delay  0 -clock core_clk $north_inputs
set_output_delay 0 -clock core_clk $north_outputs

proc figure {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc shown {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.2f $value]
}

set output [open $trial_dir/${view}_$corner.tsv w]
puts $output "# ${view}_$corner.tsv  Port checks of the block, $view, in ps"
puts $output "port\tdirection\tsetup\thold\toutput_max\toutput_min"
set ports 0
foreach port [concat $north_inputs $north_outputs] {
    set name      [get_full_name $port]
    set slack_max [figure $port slack_max]
    set slack_min [figure $port slack_min]
    if {[get_property $port direction] eq "input"} {
        set setup [expr {$slack_max eq "" ? "" : $period - $setup_margin - $slack_max}]
        set hold  [expr {$slack_min eq "" ? "" : -$slack_min - $hold_margin}]
        puts $output [join [list $name in [shown $setup] [shown $hold] - -] \t]
    } else {
        set latest   [expr {$slack_max eq "" ? "" : $period - $setup_margin - $slack_max}]
        set earliest [expr {$slack_min eq "" ? "" : $slack_min + $hold_margin}]
        puts $output [join [list $name out - - [shown $latest] [shown $earliest]] \t]
    }
    incr ports
}
close $output

if {$ports != 1293} {
    fail "$ports north ports found, 1293 expected"
}
puts "trial: $ports north ports, $view view at $corner"
