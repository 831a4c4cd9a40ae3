# ============================================================================
# clock_pin_transition.tcl  Slack against the transition at the clock pins
# ============================================================================
# The functional constraints drive every input, the clock pins too, with a
# BUFx4 cell of the kit. A parent drives the clock pins with its own tree,
# so this report gives the worst slack of each path class with the clock
# pins driven as constrained, and then with an ideal input transition of
# 5 to 160 ps on core_clk and csr_clk while the other inputs keep their
# driver. Setup is read at SS and hold at FF, each corner in a session of
# its own with that corner's libraries alone.
#
# Environment:
#   CHECK_DB         final database of the layout
#   CHECK_SPEF       its parasitics, from the open extractor with sign-off's
#                    settings
#   SLACK_CORNER     slow (setup) or fast (hold)
#   CLOCK_DRIVE      "constrained", or a list of transitions in ps
#   EXTRA_SDC        optional constraints read after the functional ones
#   TRANSITION_OUT   file that receives the rows
#
# Each row ends in PASS if every class has a slack of 0 or more, and in
# FAIL otherwise; a class without a timed path fails.

source [file join [file dirname [info script]] .. flow checks.tcl]

set corner $::env(SLACK_CORNER)
set libraries [dict create slow $::env(LIB_FILES_SLOW) fast $::env(LIB_FILES_FAST)]
if {![dict exists $libraries $corner]} {
    puts "clock pin transition: FAIL no corner $corner"
    exit 1
}
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

set_thread_count $::env(THREADS)
foreach liberty [list {*}[dict get $libraries $corner] $::env(MACRO_LIB)] {
    read_liberty $liberty
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1

# The clock pins lose their driver only for the sweep; the other inputs
# keep the constraints' driver.
set clock_ports [get_ports {core_clk csr_clk}]
if {$::env(CLOCK_DRIVE) eq "constrained"} {
    read_constraints $::env(SDC_FUNC)
} else {
    set build_dir [file dirname $::env(TRANSITION_OUT)]
    set original [open $::env(SDC_FUNC)]
    set stripped [open $build_dir/func_no_driver_$corner.sdc w]
    set drivers {}
    foreach line [split [read $original] \n] {
        if {[string match "set_driving_cell *" [string trim $line]]} {
            lappend drivers $line
        } else {
            puts $stripped $line
        }
    }
    close $original
    close $stripped
    if {[llength $drivers] != 1 || ![regexp {^set_driving_cell (.*) \[all_inputs\]$} [string trim [lindex $drivers 0]] -> driver]} {
        puts "clock pin transition: FAIL the constraints' driver is not one set_driving_cell on all_inputs"
        exit 1
    }
    read_constraints $build_dir/func_no_driver_$corner.sdc
    set_driving_cell {*}$driver [all_inputs -no_clocks]
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
}
read_spef $::env(CHECK_SPEF)

proc worst {args} {
    set paths [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    set slack 1e30
    foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

set core [get_clocks core_clk]
set csr  [get_clocks csr_clk]
set classes [list \
    inputs      [list -from [all_inputs -no_clocks]] \
    outputs     [list -to [all_outputs]] \
    core_clk    [list -from $core -to $core] \
    csr_clk     [list -from $csr -to $csr] \
    core>csr    [list -from $core -to $csr] \
    csr>core    [list -from $csr -to $core]]

set out [open $::env(TRANSITION_OUT) w]
proc row {label} {
    set figures {}
    set verdict PASS
    foreach {name arguments} $::classes {
        set slack [worst {*}$arguments]
        if {$slack eq ""} {
            lappend figures [format "%9s %8s" $name "none"]
            set verdict FAIL
        } else {
            lappend figures [format "%9s %+8.1f" $name $slack]
            if {$slack < 0} {
                set verdict FAIL
            }
        }
    }
    set line [format "%-4s %-5s %-18s %s  %s" $::corner $::check $label [join $figures ""] $verdict]
    puts $line
    puts $::out $line
}

if {$::env(CLOCK_DRIVE) eq "constrained"} {
    set slews {}
    foreach port {core_clk csr_clk} {
        set load [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
        if {[llength $load] != 1} {
            puts "clock pin transition: FAIL $port drives [llength $load] pins, not one"
            exit 1
        }
        lappend slews [format "%s %.1f ps" $port [get_property $load slew_max]]
    }
    puts $out "# transition at the clock pins' loads as constrained: [join $slews {, }]"
    row "as constrained"
} else {
    foreach transition $::env(CLOCK_DRIVE) {
        set_input_transition $transition $clock_ports
        row "transition $transition ps"
    }
}
close $out
exit 0
