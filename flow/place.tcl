# ============================================================================
# place.tcl  Timing-driven placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_thread_count $place_threads
read_db $floor_dir/$design.scan_swap.odb

foreach liberty $slow_liberty_files {
    read_liberty $liberty
}
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ----------------------------------------------------------------------------
# Entry checks
# ----------------------------------------------------------------------------
check_constraints
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# The input buffers stay at their pins, so that an input sees one cell and a
# short wire. Setup repair otherwise replaced some of them by an inverter far
# inside, which loaded be_rd_data[12] with 21.5 fF against the 5 fF limit.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "place: $port_buffers input buffers held at their pins"

repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en at 0, and repair must still have
# buffered it, since it reaches every scan flop.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set enable_buffers 0
set enable_pins    0
foreach iterm [$scan_enable getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr enable_buffers
    } else {
        incr enable_pins
    }
}
if {$enable_buffers == 0} {
    fail "$scan_enable_port drives $enable_pins pins without a buffer tree"
}
puts "scan: $scan_enable_port drives $enable_buffers buffers and $enable_pins pins directly"

global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core      [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set lines [list \
    [format "%-20s %10d"       "cells"             $cells] \
    [format "%-20s %10.1f um2" "cell area"         $cell_area] \
    [format "%-20s %10.1f um2" "tap area"          $tap_area] \
    [format "%-20s %10.1f um2" "macro area"        $macro_area] \
    [format "%-20s %10.1f %%"  "utilization"       [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    [format "%-20s %10.1f ps"  "setup WNS"         [sta::worst_slack -max]] \
    [format "%-20s %10.1f ps"  "setup TNS"         [sta::total_negative_slack -max]] \
    [format "%-20s %10d"       "failing endpoints" [sta::endpoint_violation_count max]]]
set report [open $place_dir/$design.placed.rpt w]
puts $report [join $lines \n]
close $report
puts "place: [join $lines "\nplace: "]"

report_checks -path_delay max -group_path_count $report_path_count \
    -fields {slew cap fanout} \
    > $place_dir/$design.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $place_dir/$design.limits.rpt

save_stage $place_dir placed
write_verilog $place_dir/$design.placed.v
