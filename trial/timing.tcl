# ============================================================================
# timing.tcl  Interface paths of the parent at one corner
# ============================================================================

set trial_dir   $::env(TRIAL_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set design      $::env(TOP)
set corner      $::env(TRIAL_CORNER)

set_thread_count $::env(TRIAL_THREADS)

proc fail {message} {
    puts "TRIAL FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
set corners {
    ss {kit LIB_FILES_SLOW schedule slow}
    ff {kit LIB_FILES_FAST schedule fast}
}
if {![dict exists $corners $corner]} {
    fail "no corner $corner, only [dict keys $corners]"
}

# The block is its model by default. With TRIAL_DESIGN=flat it is the
# hand-off netlist with the hand-off parasitics, linked into the parent's
# netlist, so that the parent is timed flat; the block's own derates,
# crossing margins and functional mode are then added (flat.sdc).
set design_view model
if {[info exists ::env(TRIAL_DESIGN)] && $::env(TRIAL_DESIGN) ne ""} {
    set design_view $::env(TRIAL_DESIGN)
}
if {$design_view eq "model"} {
    set suffix ""
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $handoff_dir/$design.lef
    foreach liberty $::env([dict get $corners $corner kit]) {
        read_liberty $liberty
    }
    read_liberty $handoff_dir/${design}_$corner.lib
    read_def $trial_dir/parent.def
    read_spef $trial_dir/parent.spef
    read_sdc [file join [file dirname [info script]] trial.sdc]
} elseif {$design_view eq "flat"} {
    set suffix "_flat"
    foreach liberty [list {*}$::env([dict get $corners $corner kit]) $::env(MACRO_LIB)] {
        read_liberty $liberty
    }
    read_verilog $trial_dir/parent.v
    read_verilog $handoff_dir/$design.v
    link_design ${design}_trial
    read_spef $trial_dir/parent.spef
    read_spef -path u_block $handoff_dir/$design.spef
    read_sdc [file join [file dirname [info script]] trial.sdc]
    read_sdc [file join [file dirname [info script]] flat.sdc]
} else {
    fail "no design view $design_view, only model or flat"
}

# ----------------------------------------------------------------------------
# Stand-in clock latency
# ----------------------------------------------------------------------------
# The budgets count from the mean clock arrival at the block's port
# registers, so the stand-ins are clocked at the block's median insertion,
# as the hand-off's skew schedule gives it for the corner. Their clock is
# ideal, so the 5% that the derates would take on a real tree goes onto the
# latency, late for launch and early for capture.
set schedule_corner [dict get $corners $corner schedule]
set median ""
set schedule [open $handoff_dir/skew_schedule.tsv]
foreach line [split [read $schedule] \n] {
    if {[regexp "^#\\s*PASS\\s+insertion\\s+$schedule_corner\\s+median\\s+(\[0-9.\]+) ps" $line -> value]} {
        set median $value
    }
}
close $schedule
if {$median eq ""} {
    fail "the skew schedule gives no median insertion at the $schedule_corner corner"
}
set latency_late  [expr {1.05 * $median}]
set latency_early [expr {0.95 * $median}]

set standin_clocks [get_pins -of_objects [get_cells {bridge_* backend_*}] -filter "name == CLK"]
set_clock_latency -max $latency_late  $standin_clocks
set_clock_latency -min $latency_early $standin_clocks

# ----------------------------------------------------------------------------
# Interface paths
# ----------------------------------------------------------------------------
set period       1250.0
set setup_margin 35.0
set hold_margin  8.0

proc figure {pin property} {
    set value [get_property $pin $property]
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

# worst_slack DELAY ARGS: the smallest slack of the paths that the query
# finds, or "" if it finds none
proc worst_slack {delay args} {
    set slack ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

set output [open $trial_dir/timing${suffix}_$corner.tsv w]
puts $output "# timing${suffix}_$corner.tsv  Interface paths of the parent, $design_view block, median insertion $median ps"
puts $output "net\tinterface\tdirection\tneighbour\tsetup_slack\thold_slack\tparent_max\tparent_min"
set table [open $trial_dir/standins.tsv]
set paths 0
foreach line [split [read $table] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} {
        continue
    }
    lassign [split $line \t] instance pin net interface direction neighbour
    set block_pin [get_pins -quiet u_block/$pin]
    set data_pin  [get_pins -quiet $instance/D]
    if {$block_pin eq "" || $data_pin eq ""} {
        fail "no pin u_block/$pin or $instance/D"
    }

    # A launch ends at the block pin, a capture at the stand-in's D. In
    # the flat parent a launch ends at the block's registers, and its
    # parent delay is not split off.
    if {$design_view eq "flat"} {
        if {$direction eq "in"} {
            set setup_slack [worst_slack max -from [get_pins $instance/CLK] -through $block_pin]
            set hold_slack  [worst_slack min -from [get_pins $instance/CLK] -through $block_pin]
        } else {
            set setup_slack [figure $data_pin slack_max]
            set hold_slack  [figure $data_pin slack_min]
        }
        puts $output [join [list $net $interface $direction $neighbour [shown $setup_slack] [shown $hold_slack] - -] \t]
        incr paths
        continue
    }
    if {$direction eq "in"} {
        set end $block_pin
    } else {
        set end $data_pin
    }
    set setup_slack [figure $end slack_max]
    set hold_slack  [figure $end slack_min]
    set arrival_max [figure $block_pin arrival_max]
    set arrival_min [figure $block_pin arrival_min]
    if {$arrival_max eq "" || $arrival_min eq ""} {
        fail "no arrival at u_block/$pin"
    }

    # Parent delay: clock-to-output and wire up to the block pin, or wire
    # from the block pin and the stand-in's setup or hold.
    if {$direction eq "in"} {
        set parent_max [expr {$arrival_max - $latency_late}]
        set parent_min [expr {$arrival_min - $latency_early}]
    } else {
        if {$setup_slack eq "" || $hold_slack eq ""} {
            fail "no check at $instance/D"
        }
        set parent_max [expr {$period + $latency_early - $setup_margin - $setup_slack - $arrival_max}]
        set parent_min [expr {$latency_late + $hold_margin + $hold_slack - $arrival_min}]
    }
    puts $output [join [list $net $interface $direction $neighbour [shown $setup_slack] [shown $hold_slack] \
        [shown $parent_max] [shown $parent_min]] \t]
    incr paths
}
close $table
close $output

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -through [get_pins u_block/*] -group_path_count 3 \
    -fields {slew cap} -digits 2 > $trial_dir/paths${suffix}_${corner}_setup.rpt
report_checks -path_delay min -through [get_pins u_block/*] -group_path_count 3 \
    -fields {slew cap} -digits 2 > $trial_dir/paths${suffix}_${corner}_hold.rpt

# Paths inside the flat block, from its registers to its registers, with
# the block's own clock tree fed by the parent's clock wires
if {$design_view eq "flat"} {
    set block_clocks {}
    set block_data {}
    foreach pin [all_registers -clock_pins] {
        if {[string match u_block/* [get_full_name $pin]]} {
            lappend block_clocks $pin
        }
    }
    foreach pin [all_registers -data_pins] {
        if {[string match u_block/* [get_full_name $pin]]} {
            lappend block_data $pin
        }
    }
    foreach {label delay} {setup max hold min} {
        set slack [worst_slack $delay -from $block_clocks -to $block_data]
        if {$slack eq ""} {
            fail "no $label path inside the flat block"
        }
        puts [format "trial: worst %s inside the flat block at %s %+.2f ps, %d register clock pins" \
            $label $corner $slack [llength $block_clocks]]
    }
    report_checks -path_delay min -from $block_clocks -to $block_data -digits 2 \
        > $trial_dir/paths_flat_${corner}_inside_hold.rpt
}

puts [format "trial: %d interface paths at %s, stand-in latency %.1f ps late, %.1f ps early" \
    $paths $corner $latency_late $latency_early]
