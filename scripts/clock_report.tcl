# ============================================================================
# clock_report.tcl  Clock tree, threshold and hold-buffer budgets
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set report_def    $::env(CHECK_DEF)
set schedule_file [file join $flow_dir skew_schedule.tsv]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set max_insertion    350.0
set max_skew          80.0
set max_offset       120.0
set max_offset_error  15.0
set max_slvt_share    28.0
set max_hold_share    10.0

set corners {slow fast}

# ----------------------------------------------------------------------------
# Arrivals at one corner
# ----------------------------------------------------------------------------
# Each corner is timed in a session of its own, as sign-off does. The
# session prints the early and late clock arrival of every register and
# macro clock pin, in ps, for the session that started it.
if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
    set corner $::env(CLOCK_REPORT_CORNER)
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

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    # The layout is read with the extraction that sign-off makes of it,
    # which the flow writes for its views. The layout tool's own extraction
    # gives other parasitics. Without that file a routed layout is
    # extracted here.
    set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$spef_file ne ""} {
        if {![file readable $spef_file]} {
            puts "NOSPEF $spef_file"
            exit 1
        }
        read_spef $spef_file
        puts "PARASITICS $spef_file"
    } elseif {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        close [file tempfile spef_file clock_report.spef]
        write_spef $spef_file
        read_spef $spef_file
        file delete $spef_file
        puts "PARASITICS extracted"
    } else {
        estimate_parasitics -placement
        puts "PARASITICS estimated from placement"
    }

    # Arrivals are found on demand, so a full update comes first.
    sta::worst_slack -max
    sta::worst_slack -min
    foreach clock {core_clk csr_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set vertex [lindex [$pin vertices] 0]
            set late   [sta::vertex_worst_arrival_path_rf $vertex rise max]
            set early  [sta::vertex_worst_arrival_path_rf $vertex rise min]
            if {$late eq "NULL" || $early eq "NULL"} {
                puts "NOARRIVAL $clock [get_full_name $pin]"
                continue
            }
            puts [format "ARRIVAL %s %s %.2f %.2f" $clock [get_full_name $pin] \
                      [expr {[$early arrival] * 1e12}] [expr {[$late arrival] * 1e12}]]
        }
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

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {![file readable $report_def]} {
    result design 0 "$report_def cannot be read"
    puts "$passed passed, $failed failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------
# Each line names a group of registers by a pattern on their instance
# names, its offset from the median of the unscheduled registers in ps,
# and the reason. Lines starting with # are comments.
set schedule {}
set schedule_faults {}
if {![file readable $schedule_file]} {
    lappend schedule_faults "$schedule_file cannot be read"
} else {
    set file [open $schedule_file]
    set header 1
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq "" || [string match "#*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {$header} {
            set header 0
            continue
        }
        lassign $fields group offset reason
        if {[llength $fields] != 3 || ![string is double -strict $offset] || [string trim $reason] eq ""} {
            lappend schedule_faults "malformed line: $line"
            continue
        }
        if {abs($offset) > $max_offset} {
            lappend schedule_faults "$group is $offset ps off, more than $max_offset ps"
        }
        lappend schedule [list $group $offset $reason]
    }
    close $file
}
result schedule-file [expr {[llength $schedule_faults] == 0}] \
    [expr {[llength $schedule_faults] ? [lindex $schedule_faults 0] : "[llength $schedule] offsets"}]

proc group_of {pin} {
    global schedule
    set instance [file dirname [string map {\\ {}} $pin]]
    foreach entry $schedule {
        if {[string match [lindex $entry 0] $instance]} {
            return [lindex $entry 0]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Clock figures at each corner
# ----------------------------------------------------------------------------
# Every macro must be reached by the clock as well as every register.
foreach lef $lef_files {
    read_lef $lef
}
read_def $report_def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [string map {\\ {}} [$inst getName]]
    }
}

foreach corner $corners {
    set session_ok [expr {![catch {
        exec env CLOCK_REPORT_CORNER=$corner {*}$::env(PNR) [info script] 2>@1
    } output]}]
    set unscheduled {}
    set latest 0.0
    set groups {}
    set unclocked {}
    set clocked   {}
    set macro_arrivals {}
    foreach line [split $output \n] {
        if {[regexp {^PARASITICS (.*)} $line -> source]} {
            puts "$corner parasitics: $source"
        }
        if {[regexp {^NOARRIVAL (\S+) (\S+)} $line -> clock pin]} {
            lappend unclocked $pin
        } elseif {[regexp {^ARRIVAL (\S+) (\S+) (\S+) (\S+)} $line -> clock pin early late]} {
            set instance [file dirname [string map {\\ {}} $pin]]
            dict set clocked $instance 1
            set middle [expr {($early + $late) / 2}]
            if {$instance in $macros} {
                lappend macro_arrivals $middle
            }
            set latest [expr {max($latest, $late)}]
            set group  [group_of $pin]
            if {$group eq ""} {
                lappend unscheduled $middle
            } else {
                dict lappend groups $group $middle
            }
        }
    }
    if {!$session_ok || [llength $unscheduled] == 0} {
        set reason [lindex [split [string trim $output] \n] end]
        if {[regexp -line {^NOSPEF (.*)$} $output -> missing]} {
            set reason "$missing cannot be read"
        }
        result "arrivals $corner" 0 "the $corner session gave no arrivals: $reason"
        continue
    }
    foreach macro $macros {
        if {![dict exists $clocked $macro]} {
            lappend unclocked "$macro (macro)"
        }
    }
    result "arrivals $corner" [expr {[llength $unclocked] == 0}] \
        [expr {[llength $unclocked] ? "[llength $unclocked] clock pins unclocked, [lindex $unclocked 0]" \
                   : "[llength $unscheduled] unscheduled clock pins, all [llength $macros] macros clocked"}]

    set median_arrival [median $unscheduled]
    set lowest  [tcl::mathfunc::min {*}$unscheduled]
    set highest [tcl::mathfunc::max {*}$unscheduled]

    result "insertion $corner" [expr {$lowest > 0 && $latest <= $max_insertion}] \
        [format "median %.1f ps, latest %.1f ps, limit %.0f ps" $median_arrival $latest $max_insertion]
    result "skew $corner" [expr {$highest - $lowest <= $max_skew}] \
        [format "%.1f ps (%.1f to %.1f), limit %.0f ps" [expr {$highest - $lowest}] $lowest $highest $max_skew]

    # The macro clock pins hang on the register tree with no offset, so
    # their spread against the registers' median is part of the skew.
    if {[llength $macro_arrivals] == 0} {
        result "macro-pins $corner" 0 "no macro clock pin has an arrival"
    } else {
        set macro_low  [expr {[tcl::mathfunc::min {*}$macro_arrivals] - $median_arrival}]
        set macro_high [expr {[tcl::mathfunc::max {*}$macro_arrivals] - $median_arrival}]
        result "macro-pins $corner" [expr {max(abs($macro_low), abs($macro_high)) <= $max_skew}] \
            [format "%d pins at %+.1f to %+.1f ps from the register median, limit %.0f ps" \
                 [llength $macro_arrivals] $macro_low $macro_high $max_skew]
    }

    foreach entry $schedule {
        lassign $entry group offset reason
        if {![dict exists $groups $group]} {
            result "offset $corner" 0 "$group matches no clock pin"
            continue
        }
        set measured [expr {[mean [dict get $groups $group]] - $median_arrival}]
        result "offset $corner" [expr {abs($measured - $offset) <= $max_offset_error}] \
            [format "%s at %+.1f ps for %+.1f ps, limit %.0f ps" $group $measured $offset $max_offset_error]
    }
}

# ----------------------------------------------------------------------------
# Cell shares
# ----------------------------------------------------------------------------

proc area_of {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

# Hold repair names its buffers hold<N>.
proc is_hold_buffer {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

set cells      0
set slvt_cells 0
set cell_area  0.0
foreach inst [$block getInsts] {
    if {![is_cell $inst]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {100.0 * $slvt_cells / max($cells, 1)}]
result slvt-share [expr {$cells > 0 && $slvt_share <= $max_slvt_share}] \
    [format "%.1f %% (%d of %d cells), limit %.0f %%" $slvt_share $slvt_cells $cells $max_slvt_share]

# A chain of hold buffers is charged to what it protects: a macro input,
# a scan input, a port path, or anything else.
proc chain_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_hold_buffer $inst]} {
            lappend sinks {*}[chain_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc from_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc to_port {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [llength [$out getBTerms]] > 0} {
                return 1
            }
        }
    }
    return 0
}

set sources {macro_inputs 0.0 scan_shift 0.0 ports 0.0 other 0.0}
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    set area      [area_of $inst]
    set hold_area [expr {$hold_area + $area}]
    set input_net [[$inst findITerm A] getNet]
    set source    other
    foreach sink [chain_sinks [[$inst findITerm Y] getNet]] {
        set sink_inst [$sink getInst]
        if {[[$sink_inst getMaster] isBlock]} {
            set source macro_inputs
            break
        } elseif {[[$sink getMTerm] getName] eq "SI"} {
            set source scan_shift
        } elseif {$source eq "other" && [to_port [$sink getNet]]} {
            set source ports
        }
    }
    if {$source eq "other" && [from_port $input_net]} {
        set source ports
    }
    dict set sources $source [expr {[dict get $sources $source] + $area}]
}
set hold_share [expr {100.0 * $hold_area / max($cell_area, 1e-9)}]
set by_source {}
dict for {source area} $sources {
    lappend by_source [format "%s %.2f %%" [string map {_ " "} $source] [expr {100.0 * $area / max($cell_area, 1e-9)}]]
}
result hold-share [expr {$cell_area > 0 && $hold_share < $max_hold_share}] \
    [format "%.2f %% of %.0f um2 (%s), limit %.0f %%" $hold_share $cell_area [join $by_source ", "] $max_hold_share]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
