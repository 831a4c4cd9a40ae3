# ============================================================================
# cts.tcl  Clock trees, macro clock pins and repair behind the tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set cts_dir     $::env(BUILD_DIR)/cts
set cts_threads 8

set_thread_count $cts_threads

# ----------------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------------
# The tree is built in the functional mode alone, at both corners. The
# macro has one typical view, which serves at both.
set slow_libraries [list {*}$::env(LIB_FILES_SLOW) $::env(MACRO_LIB)]
set fast_libraries [list {*}$::env(LIB_FILES_FAST) $::env(MACRO_LIB)]
define_corners slow fast
foreach liberty $slow_libraries {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_libraries {
    read_liberty -corner fast $liberty
}
read_db $place_dir/$design.placed.odb
set_mode func
read_constraints $::env(SDC_FUNC)
check_constraints

source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are estimated on M6 and M5, where the trunk runs at 12 to
# 19 ohm/um, in place of the platform's 51 ohm/um.
set clock_rc_layers {M6 M5}
set clock_layers    M5-$max_signal_layer
set_wire_rc -clock -layers $clock_rc_layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc drives_sinks {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Clock arrival at a pin in ps, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------
# Each tree starts at its test mux beside the west clock pins. The tree
# builder would otherwise move the mux to the middle of its sinks and leave
# the port to drive the trunk.
set mux_cells {}
foreach inst [$block getInsts] {
    if {[string match *_clock_mux.* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend mux_cells $inst
    }
}

set roots {}
foreach clock {core_clk csr_clk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[$iterm getInst] in $mux_cells} {
            dict set roots $clock [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {![dict exists $roots $clock]} {
        fail "$clock reaches no clock mux"
    }
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# As plain sinks the macros would get a tree of their own that arrives well
# before the registers. Behind a buffer of their own, beside their clock
# pins, they are balanced with the registers like any branch behind the
# design's own cells.
set macro_buffer BUFx8_ASAP7_75t_SL

set macro_buffers {}
foreach cell [get_cells -filter "ref_name == $macro_master"] {
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        fail "macro [get_full_name $cell] has no clock pin on a clock"
    }

    # In the channel, beside the pin edge
    set iterm     [sta::sta_to_db_pin [lindex $pins 0]]
    set pin_box   [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x         [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y         [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set side      [expr {$x <= ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set location  [list [expr {double($x) / $dbu + $side * 3.0}] [expr {double($y) / $dbu}]]

    set buffer [insert_buffer -buffer_cell $macro_buffer -location $location -load_pins $pins \
                    -buffer_name clkbuf_macro -net_name clknet_macro]
    set_dont_touch $buffer
    lappend macro_buffers $buffer
}
if {[llength $macro_buffers] != $macro_count} {
    fail "[llength $macro_buffers] macros found, $macro_count expected"
}
puts "cts: [llength $macro_buffers] macros behind clock buffers of their own"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# SLVT buffers took about 30 ps off the insertion delay of an LVT tree.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer   BUFx16f_ASAP7_75t_SL

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -apply_ndr none

set ::clock_tree_built 1
estimate_parasitics -placement

set register_arrivals {}
set macro_arrivals    {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [clock_arrival $pin slow]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend macro_arrivals $arrival
    } else {
        lappend register_arrivals $arrival
    }
}
set register_arrivals [lsort -real $register_arrivals]
set core_median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "cts: core_clk registers %.1f to %.1f ps at slow, median %.1f ps" \
          [lindex $register_arrivals 0] [lindex $register_arrivals end] $core_median]
puts [format "cts: macro clock pins %.1f to %.1f ps at slow" \
          [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]

# ----------------------------------------------------------------------------
# csr_clk balanced to core_clk
# ----------------------------------------------------------------------------
# Crossings between the two clocks are timed paths, so the small csr_clk
# tree is delayed at its root by a chain of buffers beside the mux until
# its mean arrival meets that of core_clk.
set delay_buffer BUFx2_ASAP7_75t_SL
set most_delays  24

set csr_root  [dict get $roots csr_clk]
lassign [[[$csr_root getFirstOutput] getInst] getLocation] root_x root_y
set core_mean [mean_clock_arrival core_clk slow]
set csr_mean  [mean_clock_arrival csr_clk slow]
set stage     0.0
set delays    0
while {$core_mean - $csr_mean > $stage / 2 && $delays < $most_delays} {
    insert_buffer -buffer_cell $delay_buffer -net [$csr_root getName] \
        -location [list [expr {double($root_x) / $dbu + 1.0}] [expr {double($root_y) / $dbu}]] \
        -buffer_name clkbuf_csr_delay -net_name clknet_csr_delay
    incr delays
    estimate_parasitics -placement
    set previous $csr_mean
    set csr_mean [mean_clock_arrival csr_clk slow]
    set stage    [expr {$csr_mean - $previous}]
}
puts [format "cts: %d delay buffers put csr_clk at %.1f ps against %.1f ps of core_clk at slow" \
          $delays $csr_mean $core_mean]
puts [format "cts: csr_clk at %.1f ps against %.1f ps of core_clk at fast" \
          [mean_clock_arrival csr_clk fast] [mean_clock_arrival core_clk fast]]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# Nets above the leaves route on the clock layers at twice the spacing.
# The layers allow only their own widths, so the rule keeps the width. The
# leaves keep the default rule to reach the register pins.
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![drives_sinks $net]
        && [$net getFirstOutput] ne "NULL"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets on $clock_layers with the rule clock_trunk"

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------
# The constraints are read again now that ::clock_tree_built is set, so
# that every port delay counts from the mean register arrival. The shift
# mode joins here, so that repair also keeps hold along the scan chains
# and from the tester's pins.
read_constraints $::env(SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries
read_constraints $::env(SDC_SHIFT)
set_mode func
estimate_parasitics -placement

# Inputs that drive nothing (unused address and length bits) are listed as
# endpoints once their delay has a reference pin. Only a loaded port or a
# pin stops the flow.
tee -quiet -variable endpoint_log {check_setup -verbose -unconstrained_endpoints}
set open {}
foreach line [split $endpoint_log \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
        continue
    }
    lappend open $name
}
if {[llength $open] > 0} {
    fail "[llength $open] unconstrained endpoints behind the tree: [lrange $open 0 9]"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set setup_margin 0
set hold_margin  5

# Scan enable is constant in both modes, so the timer leaves its buffer
# tree out of slew repair, while sign-off holds it to the Liberty limits.
# Its case analysis is lifted for repair_design and set again as the
# constraints have it. The margin covers the routed wires to come.
set electrical_margin 20
set scan_enable [get_ports $scan_enable_port]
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

# The kit's hold buffers are barred as small cells everywhere else, but
# one of them gives the 25 ps that a macro input lacks at the fast corner,
# where two plain buffers would be needed.
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_buffers
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use $hold_buffers

detailed_placement
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set cells      0
set cell_area  0.0
set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set area      [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

set lines [list \
    [format "%-28s %10d"       "cells"                    $cells] \
    [format "%-28s %10.1f um2" "cell area"                $cell_area] \
    [format "%-28s %10d"       "hold buffers"             $hold_count] \
    [format "%-28s %10.2f %%"  "hold buffer share"        [expr {100 * $hold_area / $cell_area}]] \
    [format "%-28s %10.1f ps"  "core_clk mean at slow"    [mean_clock_arrival core_clk slow]] \
    [format "%-28s %10.1f ps"  "csr_clk mean at slow"     [mean_clock_arrival csr_clk slow]] \
    [format "%-28s %10.1f ps"  "core_clk mean at fast"    [mean_clock_arrival core_clk fast]] \
    [format "%-28s %10.1f ps"  "csr_clk mean at fast"     [mean_clock_arrival csr_clk fast]] \
    [format "%-28s %10.1f ps"  "setup WNS slow"           [sta::worst_slack -max -scene slow]] \
    [format "%-28s %10.1f ps"  "setup TNS slow"           [sta::total_negative_slack -max -scene slow]] \
    [format "%-28s %10.1f ps"  "hold WNS fast"            [sta::worst_slack -min -scene fast]] \
    [format "%-28s %10.1f ps"  "hold WNS slow"            [sta::worst_slack -min -scene slow]] \
    [format "%-28s %10.1f ps"  "shift hold WNS fast"      [sta::worst_slack -min -scene shift_fast]] \
    [format "%-28s %10.1f ps"  "shift hold WNS slow"      [sta::worst_slack -min -scene shift_slow]]]
set report [open $cts_dir/$design.cts.rpt w]
puts $report [join $lines \n]
close $report
puts "cts: [join $lines "\ncts: "]"

report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} \
    > $cts_dir/$design.setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -fields {slew cap fanout} \
    > $cts_dir/$design.hold.rpt

save_stage $cts_dir cts
