# ============================================================================
# functional_eco.tcl  Functional patch grafted onto the routed 1.0 layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set flow_dir   [file dirname [info script]]
set eco_dir    $::env(ECO_BUILD)
set route_dir  $eco_dir/route
set start_db   $::env(ECO_START_DB)
set plan_file  $::env(ECO_PLAN)
set chain_file $::env(ECO_START_CHAINS)
set eco_threads 8

set_thread_count $eco_threads
file mkdir $route_dir

# ----------------------------------------------------------------------------
# Modes, corners and design
# ----------------------------------------------------------------------------
set slow_libraries [list {*}$::env(LIB_FILES_SLOW) $::env(MACRO_LIB)]
set fast_libraries [list {*}$::env(LIB_FILES_FAST) $::env(MACRO_LIB)]
define_corners slow fast
foreach liberty $slow_libraries {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_libraries {
    read_liberty -corner fast $liberty
}
read_db $start_db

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

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------
# Every cell of the start layout is recorded with its master and place, so
# that the graft can be shown to move none of them.
remove_fillers

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco: start layout holds [dict size $start_cells] cells without fillers"

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# The 1.0 layout holds no spare cells, so an ECO places its cells in the
# free sites that the fillers held. They are counted in twelve regions,
# four columns west to east (one bank each) by three bands: the macro row,
# the logic between and the north band of port registers.
set core        [$block getCoreArea]
set macro_top   0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}
set north_band  [expr {[$core yMax] - round(10.0 * $dbu)}]
set column_edge [expr {([$core xMax] - [$core xMin]) / 4.0}]
set free_area   [dict create]
set row_cells   [dict create]
set row_levels  {}
foreach row [$block getRows] {
    lappend row_levels [[$row getBBox] yMin]
}
set row_levels [lsort -integer -unique $row_levels]
set row_bottom [lindex $row_levels 0]
set row_height [expr {[lindex $row_levels 1] - $row_bottom}]
foreach inst [$block getInsts] {
    set box   [$inst getBBox]
    set index [expr {max(0, ([$box yMin] - $row_bottom) / $row_height)}]
    for {set y [expr {$row_bottom + $index * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        if {$y >= [$box yMin]} {
            dict lappend row_cells $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y       [$row_box yMin]
    set band    [expr {$y < $macro_top ? "macro row" : ($y >= $north_band ? "north band" : "logic")}]
    set cursor  [$row_box xMin]
    set taken   [expr {[dict exists $row_cells $y] ? [dict get $row_cells $y] : {}}]
    lappend taken [list [$row_box xMax] [$row_box xMax]]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        set left  [expr {min(max($left, [$row_box xMin]), [$row_box xMax])}]
        set right [expr {min(max($right, [$row_box xMin]), [$row_box xMax])}]
        for {set x $cursor} {$x < $left} {} {
            set column [expr {min(3, int(($x - [$core xMin]) / $column_edge))}]
            set limit  [expr {min($left, round([$core xMin] + ($column + 1) * $column_edge))}]
            if {$limit <= $x} {
                set limit $left
            }
            if {![dict exists $free_area "$band $column"]} {
                dict set free_area "$band $column" 0.0
            }
            dict set free_area "$band $column" [expr {[dict get $free_area "$band $column"]
                                                      + double($limit - $x) * ([$row_box yMax] - $y)}]
            set x $limit
        }
        set cursor [expr {max($cursor, $right)}]
    }
}
set free_report [open $route_dir/free_sites.rpt w]
puts $free_report [format "%-12s %12s %12s %12s %12s" region "column 0" "column 1" "column 2" "column 3"]
foreach band {"north band" logic "macro row"} {
    set figures {}
    foreach column {0 1 2 3} {
        set area [expr {[dict exists $free_area "$band $column"] ? [dict get $free_area "$band $column"] : 0.0}]
        lappend figures [format "%9.1f um2" [expr {$area / $dbu / $dbu}]]
    }
    puts $free_report [format "%-12s %12s %12s %12s %12s" $band {*}$figures]
}
close $free_report
puts "eco: free sites by region in $route_dir/free_sites.rpt"

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Layout names keep the brackets of a register's RTL name escaped, as the
# netlist reader wrote them for the 1.0 registers.
proc layout_name {name} {
    if {[string first . $name] >= 0} {
        return [string map {[ \\[ ] \\]} $name]
    }
    return $name
}

# ----------------------------------------------------------------------------
# Graft
# ----------------------------------------------------------------------------
global_route -start_incremental

set plan [open $plan_file]
set rows [split [string trim [read $plan]] \n]
close $plan

set added       {}
set registers   {}
set clock_peers [dict create]
set touched    [dict create]
set removed    {}
set moved_pins 0

proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

proc plan_net {name} {
    global block
    set net [find_net $name]
    if {$net eq "NULL"} {
        if {![string match eco_net_* $name]} {
            fail "the plan names net $name, which the layout lacks"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

foreach row $rows {
    set fields [split $row \t]
    switch -- [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                fail "no master $master_name"
            }
            lappend added [odb::dbInst_create $block $master $name]
        }
        register {
            lassign $fields - name master_name
            if {![regexp $plain_flop $master_name]} {
                fail "register $name is a $master_name, which has no scan twin"
            }
            set master [$db findMaster [regsub $plain_flop $master_name $scan_flop]]
            set flop [odb::dbInst_create $block $master [layout_name $name]]
            lappend added $flop
            lappend registers $flop
        }
        pin {
            lassign $fields - name pin net_name
            set inst [find_inst $name]
            set net  [plan_net $net_name]
            [$inst findITerm $pin] connect $net
            touch $net
        }
        clock {
            lassign $fields - name peer
            dict lappend clock_peers [layout_name $name] [find_inst $peer]
        }
        move {
            lassign $fields - name pin net_name
            set iterm [[find_inst $name] findITerm $pin]
            touch [$iterm getNet]
            $iterm disconnect
            set net [plan_net $net_name]
            $iterm connect $net
            touch $net
            incr moved_pins
        }
        remove {
            lassign $fields - name master_name
            set inst [find_inst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
                fail "the plan removes $name ($master_name), which the layout does not hold"
            }
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        port {
            fail "the plan changes output [lindex $fields 1], which this script does not graft"
        }
        default {
            fail "unknown plan row: $row"
        }
    }
}

# Nets left without a driver or a load by the removed cells go too.
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added] cells added ([llength $registers] registers), $moved_pins pins moved,\
      [llength $removed] dead cells removed"
foreach name $removed {
    puts "eco: removed $name"
}

# ----------------------------------------------------------------------------
# Scan-enable and supplies of the new registers
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell goes to the mean position of what it joins: the driver of
# each input net, where it taps an existing signal, and the loads of its
# output. A tap far from its driver would lengthen a net that may be
# critical, so the loads of an input net do not count. Clock and scan-enable
# nets take no part. The logic is placed first from the existing cells
# alone, then the new registers, then the logic again with every new cell.
proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbours {inst with_new} {
    global added scan_enable
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend found [$driver getInst]
            }
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    set kept {}
    foreach neighbour $found {
        if {$with_new || $neighbour ni $added} {
            lappend kept $neighbour
        }
    }
    return $kept
}

proc place_at_mean {inst with_new} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach neighbour [neighbours $inst $with_new] {
        lassign [cell_center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    $inst setPlacementStatus PLACED
}

set core [$block getCoreArea]
foreach inst $added {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
}
foreach pass {0 1} {
    foreach inst $added {
        if {$inst ni $registers} {
            place_at_mean $inst $pass
        }
    }
}
foreach flop $registers {
    place_at_mean $flop 1
}

# A new register takes the clock leaf of the nearest register behind the
# same clock gate or mux and stands beside it, so that no leaf net grows
# and the tree's skew stays as it was.
foreach flop $registers {
    lassign [cell_center $flop] flop_x flop_y
    set best ""
    foreach peer [dict get $clock_peers [$flop getName]] {
        if {$peer eq "NULL"} {
            fail "a clock peer of [$flop getName] is missing from the layout"
        }
        lassign [cell_center $peer] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $peer]
        }
    }
    set peer [lindex $best 1]
    set leaf [[$peer findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    touch $leaf
    $flop setLocation {*}[$peer getLocation]
    puts [format "eco: %s clocked by %s beside %s" [$flop getName] [$leaf getName] [$peer getName]]
}
foreach pass {0 1} {
    foreach inst $added {
        if {$inst ni $registers} {
            place_at_mean $inst 1
        }
    }
}

# A new cell far from the driver of a net that it taps would lengthen that
# net, and the nets of the arbiter that the change taps are on its
# critical paths. Such a tap is taken through one buffer beside the
# driver, shared by every far tap of the net, which adds a single small
# input to the existing net.
set tap_master   [$db findMaster BUFx2_ASAP7_75t_R]
set tap_distance [expr {round(10.0 * $dbu)}]
set taps         [dict create]
foreach inst $added {
    if {$inst in $registers} {
        continue
    }
    lassign [cell_center $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [string match eco_* [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] in $added} {
            continue
        }
        lassign [cell_center [$driver getInst]] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $tap_distance} {
            continue
        }
        if {![dict exists $taps [$net getName]]} {
            set index  [dict size $taps]
            set buffer [odb::dbInst_create $block $tap_master "eco_tap_$index"]
            set output [odb::dbNet_create $block "eco_tap_net_$index"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation {*}[[$driver getInst] getLocation]
            $buffer setPlacementStatus PLACED
            lappend added $buffer
            touch $output
            dict set taps [$net getName] $output
        }
        $iterm disconnect
        $iterm connect [dict get $taps [$net getName]]
    }
}
puts "eco: [dict size $taps] far taps taken through a buffer beside their driver"

# Only the new cells may move in legalization.
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %-48s %-24s at %8.3f %8.3f" [$inst getName] \
              [[$inst getMaster] getName] [microns $x] [microns $y]]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each new register joins a chain of its own clock after the nearest scan
# flop on its own clock leaf, so the chain stays in one clock tree and the
# new link sees no skew. Only the shortest chains of that clock are
# offered, which keeps the core chains within one flop of each other.
set joins     {}
set chain_in  [open $chain_file]
set header    [gets $chain_in]
set chain_rows {}
while {[gets $chain_in line] >= 0} {
    lappend chain_rows [split $line \t]
}
close $chain_in

set chain_length [dict create]
foreach row $chain_rows {
    dict incr chain_length [lindex $row 0]
}

foreach flop $registers {
    set domain [expr {[string match "u_regfile.*" [$flop getName]] ? "csr_clk" : "core_clk"}]
    set shortest ""
    foreach row $chain_rows {
        lassign $row chain position name clock
        if {$clock eq $domain && ($shortest eq "" || [dict get $chain_length $chain] < $shortest)} {
            set shortest [dict get $chain_length $chain]
        }
    }
    lassign [cell_center $flop] flop_x flop_y
    set leaf [[$flop findITerm CLK] getNet]
    set best ""
    set rows_by_place [dict create]
    foreach row $chain_rows {
        dict set rows_by_place "[lindex $row 0] [lindex $row 1]" [lindex $row 2]
    }
    foreach row $chain_rows {
        lassign $row chain position name clock
        if {$clock ne $domain || [dict get $chain_length $chain] != $shortest} {
            continue
        }
        set member [$block findInst $name]
        lassign [cell_center $member] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]

        # Both new links should stay on the new register's leaf.
        set other_leaf [expr {[[$member findITerm CLK] getNet] ne $leaf}]
        set next_place "$chain [expr {$position + 1}]"
        if {[dict exists $rows_by_place $next_place]} {
            set next [$block findInst [dict get $rows_by_place $next_place]]
            incr other_leaf [expr {[[$next findITerm CLK] getNet] ne $leaf}]
        }
        if {$best eq "" || $other_leaf < [lindex $best 0]
                || ($other_leaf == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $other_leaf $distance $chain $position $member]
        }
    }
    lassign $best other_leaf distance chain position previous

    set link [[$previous findITerm QN] getNet]
    set successor ""
    foreach iterm [$link getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
            set successor $iterm
        }
    }
    if {$successor eq ""} {
        fail "no chain link leaves [$previous getName]"
    }

    # The new flop's own output carries the chain on, as every link does.
    set output [[$flop findITerm QN] getNet]
    $successor disconnect
    $successor connect $output
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
    touch $link
    touch $output
    touch [[$previous findITerm SE] getNet]
    puts [format "eco: %s joins chain %d after position %d, %.1f um from it" \
              [$flop getName] $chain $position [microns $distance]]
    lappend joins [list $chain $position [$flop getName] $domain]
    dict incr chain_length $chain
}

# Chain table of the patched layout
set chain_out [open $route_dir/scan_chains.tsv w]
puts $chain_out $header
set shift [dict create]
foreach row $chain_rows {
    lassign $row chain position name clock inverting
    set offset [expr {[dict exists $shift $chain] ? [dict get $shift $chain] : 0}]
    puts $chain_out [join [list $chain [expr {$position + $offset}] $name $clock $inverting] \t]
    foreach join $joins {
        lassign $join join_chain join_position join_name join_clock
        if {$join_chain == $chain && $join_position == $position} {
            dict incr shift $chain
            puts $chain_out [join [list $chain [expr {$position + $offset + 1}] $join_name $join_clock 1] \t]
        }
    }
}
close $chain_out

# ----------------------------------------------------------------------------
# Placement check
# ----------------------------------------------------------------------------
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    fail "[llength $moved] cells of the start layout moved or changed, such as [lindex $moved 0]"
}
save_stage $route_dir graft

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
proc reroute {nets} {
    global min_signal_layer max_signal_layer route_dir
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $route_dir/eco_drc.rpt -verbose 1 \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
}

puts "eco: [dict size $touched] nets to route"
reroute $touched

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Cells of the start layout are held, so repair may only add buffers and
# resize the new cells.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend held [$inst getName]
    }
}
set_dont_touch [get_cells $held]

set eco_rounds   3
set setup_margin 0
set hold_margin  2
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set spef_file    $route_dir/$design.eco.spef

# Each round is timed on the sign-off command's extraction: the layout goes
# out as a DEF to the open extractor (flow/eco_extract.tcl) and its SPEF
# comes back.
proc extract {} {
    global flow_dir route_dir design spef_file
    set round_def $route_dir/$design.round.def
    write_def $round_def
    set ::env(EXTRACT_DEF)  $round_def
    set ::env(EXTRACT_SPEF) $spef_file
    exec {*}$::env(ECO_EXTRACTOR) $flow_dir/eco_extract.tcl \
        > $route_dir/eco_extract.log 2>@1
    read_spef $spef_file
}

proc placement {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc slacks {} {
    return [list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
                [expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene slow])}] \
                [expr {min([sta::worst_slack -min -scene shift_fast], [sta::worst_slack -min -scene shift_slow])}]]
}

extract
set rounds [list [list 0 {*}[slacks] [dict size $touched]]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $route_dir/$design.round0_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $route_dir/$design.round0_hold.rpt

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
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    set after   [placement]
    set changed [dict create]
    dict for {name cell} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $cell} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    reroute $changed

    extract
    lappend rounds [list $round {*}[slacks] [dict size $changed]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines [list [format "%-6s %12s %12s %12s %12s %8s" round "setup slow" "TNS slow" "hold func" "hold shift" nets]]
foreach row $rounds {
    lappend lines [format "%-6d %9.1f ps %9.1f ps %9.1f ps %9.1f ps %8d" {*}$row]
}
set added_count 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr added_count
    }
}
lappend lines "cells added [expr {$added_count}], removed [llength $removed], start cells moved 0"
set report [open $route_dir/$design.eco.rpt w]
puts $report [join $lines \n]
close $report
puts "eco: [join $lines "\neco: "]"

set paths_file $route_dir/$design.eco_paths.rpt
file delete $paths_file
foreach flop $registers {
    foreach check {max min} {
        report_checks -path_delay $check -to [get_pins -quiet "[$flop getName]/D"] \
            -fields {slew cap fanout} >> $paths_file
    }
}

unset_dont_touch [get_cells $held]
global_connect
save_stage $route_dir eco
