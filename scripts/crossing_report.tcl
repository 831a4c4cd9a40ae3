# ============================================================================
# crossing_report.tcl  Slack and skew tolerance of the clock crossings
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set report_def $::env(CHECK_DEF)
set spef_file  [expr {[info exists ::env(CROSSING_SPEF)] ? $::env(CROSSING_SPEF) : ""}]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The csr_clk pin may sit this far either side of core_clk at the block's
# edge, as the specification states.
set required_tolerance 20.0

# The specification's clock uncertainty, without the pin-to-pin allowance
set spec_setup_uncertainty 35
set spec_hold_uncertainty  8

set corners {slow SS fast FF}

# ----------------------------------------------------------------------------
# Crossing paths at one corner
# ----------------------------------------------------------------------------
# Each corner is timed in a session of its own. The session prints the
# worst register-to-register slack of each direction, first under the
# block's constraints and then with the crossings held to the
# specification's uncertainty alone, in the libraries' unit of ps.
if {[info exists ::env(CROSSING_CORNER)]} {
    set corner $::env(CROSSING_CORNER)
    set liberty_files [dict get [list slow $::env(LIB_FILES_SLOW) fast $::env(LIB_FILES_FAST)] $corner]

    foreach lef $lef_files {
        read_lef $lef
    }
    foreach liberty [list {*}$liberty_files $::env(MACRO_LIB)] {
        read_liberty $liberty
    }
    read_def $report_def

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    source $platform_dir/setRC.tcl

    # The layout is read with the extraction that sign-off makes of it,
    # which the flow writes for its views. Without that file the layout is
    # extracted here with the kit's rules.
    if {$spef_file ne ""} {
        if {![file readable $spef_file]} {
            puts "NOSPEF $spef_file"
            exit 1
        }
        read_spef $spef_file
        puts "PARASITICS $spef_file"
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        close [file tempfile own_spef crossing_report.spef]
        write_spef $own_spef
        read_spef $own_spef
        file delete $own_spef
        puts "PARASITICS extracted"
    }

    proc worst {kind from to label} {
        set paths [find_timing_paths -path_delay $kind \
                       -from [all_registers -clock $from] -to [all_registers -clock $to] \
                       -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "NOPATH $label $kind $from $to"
            return
        }
        set path [lindex $paths 0]
        puts [format "WORST %s %s %s %s %.2f %s %s" $label $kind $from $to \
                  [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
    }

    set directions {core_clk csr_clk csr_clk core_clk}

    foreach {from to} $directions {
        worst max $from $to constrained
        worst min $from $to constrained
    }

    foreach {from to} $directions {
        set_clock_uncertainty -setup $spec_setup_uncertainty -from [get_clocks $from] -to [get_clocks $to]
        set_clock_uncertainty -hold  $spec_hold_uncertainty  -from [get_clocks $from] -to [get_clocks $to]
    }
    foreach {from to} $directions {
        worst max $from $to aligned
        worst min $from $to aligned
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    puts [format "%-4s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {$ok} {
        incr passed
    } else {
        incr failed
    }
}

if {![file readable $report_def]} {
    result design 0 "$report_def cannot be read"
    puts "$passed passed, $failed failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Corner sessions
# ----------------------------------------------------------------------------
# slack(LABEL,KIND,FROM,TO,CORNER) in ps, and the path's ends
array set slack {}
array set ends {}
set session_faults {}

foreach {corner name} $corners {
    if {[catch {
        exec env CROSSING_CORNER=$corner {*}$::env(PNR) [info script] 2>@1
    } output]} {
        lappend session_faults "$corner session failed"
    }
    foreach line [split $output \n] {
        switch -glob -- $line {
            "WORST *" {
                lassign $line - label kind from to value start end
                set slack($label,$kind,$from,$to,$name) $value
                set ends($label,$kind,$from,$to,$name) "$start -> $end"
            }
            "NOPATH *" -
            "NOSPEF *" {
                lappend session_faults "$corner: $line"
            }
            "PARASITICS *" {
                puts "$name parasitics: [lindex $line 1]"
            }
        }
    }
}

result sessions [expr {[llength $session_faults] == 0}] \
    [expr {[llength $session_faults] ? [join $session_faults "; "] : "SS and FF timed"}]

# ----------------------------------------------------------------------------
# Slack under the block's constraints
# ----------------------------------------------------------------------------
# Setup is judged at SS and hold at FF, each with the crossing uncertainty
# of the constraints.
set checks {
    max core_clk csr_clk SS
    min core_clk csr_clk FF
    max csr_clk  core_clk SS
    min csr_clk  core_clk FF
}

foreach {kind from to name} $checks {
    set key constrained,$kind,$from,$to,$name
    set label [expr {$kind eq "max" ? "setup" : "hold"}]_${from}_to_$to
    if {![info exists slack($key)]} {
        result $label 0 "no $name figure"
        continue
    }
    result $label [expr {$slack($key) >= 0.0}] \
        [format "%+.1f ps at %s, %s" $slack($key) $name $ends($key)]
}

# ----------------------------------------------------------------------------
# Skew tolerance
# ----------------------------------------------------------------------------
# With the specification's uncertainty alone, a csr_clk pin that is late
# by t takes t from the hold slack of core_clk to csr_clk and from the
# setup slack of csr_clk to core_clk. An early pin takes it from the other
# two.
proc tolerance {first second} {
    global slack
    foreach key [list $first $second] {
        if {![info exists slack($key)]} {
            return ""
        }
    }
    return [expr {min($slack($first), $slack($second))}]
}

set late  [tolerance aligned,min,core_clk,csr_clk,FF aligned,max,csr_clk,core_clk,SS]
set early [tolerance aligned,max,core_clk,csr_clk,SS aligned,min,csr_clk,core_clk,FF]

foreach {label value} [list csr_clk_late $late csr_clk_early $early] {
    if {$value eq ""} {
        result tolerance_$label 0 "no figure"
        continue
    }
    result tolerance_$label [expr {$value >= $required_tolerance}] \
        [format "%.1f ps, at least %.0f ps" $value $required_tolerance]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
