# ============================================================================
# checks.tcl  Stage saving and the checks that stop the flow
# ============================================================================

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc save_stage {folder stage} {
    global design
    file mkdir $folder
    write_db  $folder/$design.$stage.odb
    write_def $folder/$design.$stage.def
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A query that finds nothing only warns in the timer, so the log of reading
# the SDC is searched for those warnings.
proc read_constraints {sdc_file} {
    tee -variable sdc_log [list read_sdc $sdc_file]
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $sdc_log]
    if {[llength $unmatched] > 0} {
        fail "constraints that match nothing in $sdc_file:\n[join $unmatched \n]"
    }
}

# The timer also lists endpoints that only a set_max_delay from an
# unclocked port reaches (the reset pins), so an endpoint counts as open
# only while its slack is infinite.
proc check_constraints {} {
    tee -quiet -variable endpoint_log {check_setup -verbose -unconstrained_endpoints}
    set open {}
    foreach line [split $endpoint_log \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        set slack [get_property $object slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend open $name
        }
    }
    if {[llength $open] > 0} {
        fail "[llength $open] unconstrained endpoints: [lrange $open 0 9]"
    }

    tee -quiet -variable clock_log {check_setup -verbose -no_clock}
    if {[string trim $clock_log] ne ""} {
        fail "unclocked registers:\n$clock_log"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is fixed inside the core, on the manufacturing grid, clear of
# the others, and has its M4 pins on M4 tracks.
proc check_macros {} {
    global macro_count
    set block  [ord::get_db_block]
    set tech   [[ord::get_db] getTech]
    set core   [$block getCoreArea]
    set grid   [expr {[$tech getManufacturingGrid]}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != $macro_count} {
        fail "[llength $macros] macros, $macro_count expected"
    }

    set pin_track [$block findTrackGrid [$tech findLayer M4]]
    set track_y   [$pin_track getGridY]
    set track_origin [lindex $track_y 0]
    set track_step   [expr {[lindex $track_y 1] - [lindex $track_y 0]}]

    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            set center  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {($center - $track_origin) % $track_step != 0} {
                fail "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
            }
        }
    }

    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            }
        }
    }
    puts "macros: [llength $macros] fixed, inside the core, on grid, apart"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {} {
    set block    [ord::get_db_block]
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$floating < 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr floating
            }
        }
    }
    if {$floating > 0} {
        fail "$floating supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "power grid of $net: $message"
        }
    }
    puts "supplies: every supply pin on its net, VDD and VSS grids connected"
}
