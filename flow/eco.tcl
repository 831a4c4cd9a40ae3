# ============================================================================
# eco.tcl  Setup and hold repair rounds on the routed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set route_dir   $::env(BUILD_DIR)/route
set eco_threads 8

set_thread_count $eco_threads

# ----------------------------------------------------------------------------
# Modes, corners and design
# ----------------------------------------------------------------------------
# Both modes are timed at both corners. The macro has one typical view,
# which serves at both.
set slow_libraries [list {*}$::env(LIB_FILES_SLOW) $::env(MACRO_LIB)]
set fast_libraries [list {*}$::env(LIB_FILES_FAST) $::env(MACRO_LIB)]
define_corners slow fast
foreach liberty $slow_libraries {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_libraries {
    read_liberty -corner fast $liberty
}
read_db $route_dir/$design.routed.odb

set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries
read_constraints $::env(SDC_SHIFT)
set_mode func

source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M5-$max_signal_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set eco_rounds   3
set setup_margin 0
set hold_margin  2
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set spef_file    $route_dir/$design.eco.spef

proc extract {} {
    global platform_dir spef_file
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
}

proc placement {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Worst setup at slow and TNS there, then the worst hold of each mode
proc slacks {} {
    return [list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
                [expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene slow])}] \
                [expr {min([sta::worst_slack -min -scene shift_fast], [sta::worst_slack -min -scene shift_slow])}]]
}

extract
set rows [list [list 0 {*}[slacks] 0]]

for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign [slacks] setup tns hold shift_hold
    set hold [expr {min($hold, $shift_hold)}]
    if {$setup >= $setup_margin && $hold >= 0} {
        break
    }

    set before [placement]
    global_route -start_incremental
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold < 0} {
        unset_dont_use $hold_buffers
        repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
        set_dont_use $hold_buffers
    }
    detailed_placement
    check_placement -verbose

    # Wires of every net whose pins are new, resized or moved are removed,
    # so that incremental global routing and the router lay them again.
    set after   [placement]
    set touched {}
    dict for {name cell} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $cell} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $route_dir/eco_drc.rpt -verbose 1 \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer

    extract
    lappend rows [list $round {*}[slacks] [dict size $touched]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines [list [format "%-6s %12s %12s %12s %12s %8s" round "setup slow" "TNS slow" "hold func" "hold shift" nets]]
foreach row $rows {
    lappend lines [format "%-6d %9.1f ps %9.1f ps %9.1f ps %9.1f ps %8d" {*}$row]
}
set report [open $route_dir/$design.eco.rpt w]
puts $report [join $lines \n]
close $report
puts "eco: [join $lines "\neco: "]"

global_connect
save_stage $route_dir eco
