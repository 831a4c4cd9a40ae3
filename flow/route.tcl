# ============================================================================
# route.tcl  Global route, repair, antenna check and detailed route
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set cts_dir       $::env(BUILD_DIR)/cts
set route_dir     $::env(BUILD_DIR)/route
set route_threads 8

set_thread_count $route_threads
file mkdir $route_dir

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
read_db $cts_dir/$design.cts.odb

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

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set layer_adjustment 0.25
set clock_layers     M5-$max_signal_layer

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

# Overflow stops the run here, before repair and detailed routing. The
# report lists every gcell over its adjusted capacity for the congestion
# map, also when the router still finds free tracks there.
proc route_globally {args} {
    global route_dir
    if {[catch {global_route -congestion_report_file $route_dir/congestion.rpt {*}$args} message]} {
        fail "global routing overflows ($message), see $route_dir/congestion.rpt"
    }
    set congested 0
    set report [open $route_dir/congestion.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr congested
        }
    }
    close $report
    return $congested
}

set first_congested [route_globally -verbose]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
set setup_margin 0
set hold_margin  5
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

estimate_parasitics -global_routing
puts [format "route: before repair, setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps in shift" \
          [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] \
          [sta::worst_slack -min -scene shift_fast]]

# The scan enable tree is repaired with its case analysis lifted, as in
# the clock tree stage, now on global routes.
set electrical_margin 10
set scan_enable [get_ports $scan_enable_port]

global_route -start_incremental
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $scan_enable
}
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_mode shift
set_case_analysis 1 $scan_enable
set_mode func
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
set congested [route_globally -end_incremental]

estimate_parasitics -global_routing
set global_setup [sta::worst_slack -max -scene slow]
set global_tns   [sta::total_negative_slack -max -scene slow]
set global_hold  [sta::worst_slack -min -scene fast]
set global_shift [sta::worst_slack -min -scene shift_fast]
puts [format "route: after repair, setup %.1f ps (TNS %.1f ps) at slow, hold %.1f ps at fast, %.1f ps in shift" \
          $global_setup $global_tns $global_hold $global_shift]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF states no antenna rules, so the check finds nothing here.
# The router cures what a kit with rules would show, and the finishing
# stage stops on anything left.
set antennas [check_antennas -report_file $route_dir/antenna_global.rpt]
puts "route: $antennas antenna violations on global routes"

global_connect
save_stage $route_dir global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Signal wires stay on M2 to M7; M1 carries only the cells' own pins, which
# the router reaches with V1. Router wires on M1 ran beside a cell's M1 pin
# and widened it around its V0, against V0.M1.AUX.3 (V0 as wide as its M1).
detailed_route \
    -output_drc           $route_dir/drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_signal_layer \
    -verbose              1

set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $route_dir/antenna.rpt]
puts "route: $violations routing violations, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The timer takes the extraction through a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/$design.routed.spef
read_spef $route_dir/$design.routed.spef

set lines [list \
    [format "%-28s %10d"      "congested gcells, first"  $first_congested] \
    [format "%-28s %10d"      "congested gcells, final"  $congested] \
    [format "%-28s %10.1f ps" "setup WNS slow, global"   $global_setup] \
    [format "%-28s %10.1f ps" "setup TNS slow, global"   $global_tns] \
    [format "%-28s %10.1f ps" "hold WNS fast, global"    $global_hold] \
    [format "%-28s %10.1f ps" "setup WNS slow, routed"   [sta::worst_slack -max -scene slow]] \
    [format "%-28s %10.1f ps" "setup TNS slow, routed"   [sta::total_negative_slack -max -scene slow]] \
    [format "%-28s %10.1f ps" "hold WNS fast, routed"    [sta::worst_slack -min -scene fast]] \
    [format "%-28s %10.1f ps" "hold WNS slow, routed"    [sta::worst_slack -min -scene slow]] \
    [format "%-28s %10.1f ps" "shift hold WNS fast"      [sta::worst_slack -min -scene shift_fast]] \
    [format "%-28s %10.1f ps" "shift hold WNS slow"      [sta::worst_slack -min -scene shift_slow]] \
    [format "%-28s %10d"      "routing violations"       $violations] \
    [format "%-28s %10d"      "antenna violations"       $antennas]]
set report [open $route_dir/$design.routed.rpt w]
puts $report [join $lines \n]
close $report
puts "route: [join $lines "\nroute: "]"

report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} \
    > $route_dir/$design.setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -fields {slew cap fanout} \
    > $route_dir/$design.hold.rpt

save_stage $route_dir routed
