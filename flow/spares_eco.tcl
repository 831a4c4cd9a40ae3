# ============================================================================
# spares_eco.tcl  Spare clusters and hold margin on the routed 1.1 layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set flow_dir     [file dirname [info script]]
set spares_dir   $::env(SPARES_BUILD)
set route_dir    $spares_dir/route
set start_db     $::env(SPARES_START_DB)
set cluster_file $::env(SPARES_CLUSTER)
set eco_threads  8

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
remove_fillers

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "spares: start layout holds [dict size $start_cells] cells without fillers"

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Every row is walked from west to east, and each gap between cells is kept
# as a free span. The spans are summed by region for the report, in the
# bands and bank columns of the 1.1 ECO, and serve the cluster check below.
set core      [$block getCoreArea]
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}
set north_band  [expr {[$core yMax] - round(10.0 * $dbu)}]
set column_edge [expr {([$core xMax] - [$core xMin]) / 4.0}]

set row_cells [dict create]
set row_levels {}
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

set free_spans {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y       [$row_box yMin]
    set cursor  [$row_box xMin]
    set taken   [expr {[dict exists $row_cells $y] ? [dict get $row_cells $y] : {}}]
    lappend taken [list [$row_box xMax] [$row_box xMax]]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        set left [expr {min(max($left, [$row_box xMin]), [$row_box xMax])}]
        if {$left > $cursor} {
            lappend free_spans [list $y $cursor $left]
        }
        set cursor [expr {max($cursor, min($right, [$row_box xMax]))}]
    }
}

set free_area [dict create]
foreach span $free_spans {
    lassign $span y left right
    set band [expr {$y < $macro_top ? "macro row" : ($y >= $north_band ? "north band" : "logic")}]
    for {set x $left} {$x < $right} {} {
        set column [expr {min(3, int(($x - [$core xMin]) / $column_edge))}]
        set limit  [expr {min($right, round([$core xMin] + ($column + 1) * $column_edge))}]
        if {$limit <= $x} {
            set limit $right
        }
        dict set free_area "$band $column" [expr {([dict exists $free_area "$band $column"]
                                                    ? [dict get $free_area "$band $column"] : 0.0)
                                                   + double($limit - $x) * $row_height}]
        set x $limit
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
puts "spares: free sites by region in $route_dir/free_sites.rpt"

# ----------------------------------------------------------------------------
# Cluster plan
# ----------------------------------------------------------------------------
# Three rows of twelve clusters over the logic band, at the centres of an
# even grid, leave every point of the band within 25.7 um of a cluster
# centre, which keeps 4.3 um of the 30 um reach for legalization.
set cluster_rows    3
set cluster_columns 12
set reach           [expr {round(30.0 * $dbu)}]

set kinds {}
set input  [open $cluster_file]
foreach line [split [read $input] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] kind master_name count role
    if {[$db findMaster $master_name] eq "NULL"} {
        fail "the cluster table names $master_name, which the kit lacks"
    }
    lappend kinds [list $kind $master_name $count $role]
}
close $input

set band_height [expr {double([$core yMax] - $macro_top)}]
set band_width  [expr {double([$core xMax] - [$core xMin])}]
set targets {}
for {set row 0} {$row < $cluster_rows} {incr row} {
    for {set column 0} {$column < $cluster_columns} {incr column} {
        lappend targets [list [expr {round([$core xMin] + ($column + 0.5) * $band_width / $cluster_columns)}] \
                              [expr {round($macro_top + ($row + 0.5) * $band_height / $cluster_rows)}]]
    }
}

# A cluster needs its area in free sites close to its centre, or
# legalization would spread it. The free area within 3 um is reported.
proc free_near {x y radius} {
    global free_spans row_height
    set area 0
    foreach span $free_spans {
        lassign $span row_y left right
        if {abs($row_y + $row_height / 2 - $y) > $radius} {
            continue
        }
        set overlap [expr {min($right, $x + $radius) - max($left, $x - $radius)}]
        if {$overlap > 0} {
            incr area [expr {$overlap * $row_height}]
        }
    }
    return $area
}

# ----------------------------------------------------------------------------
# Clock leaves of the spare flops
# ----------------------------------------------------------------------------
# Each spare flop is clocked by a net that no clock gate drives, so that a
# fix can use it for any register and put the enable into D. The core_clk
# flops of a cluster share a clock buffer of their own beside the cluster,
# driven from the net that feeds the leaf buffers of ungated registers
# nearest to the cluster, so that they stand one buffer below it as those
# registers do. With the flops themselves on the leaf of the nearest ungated
# register, one leaf took the six flops of two clusters up to 57 um from its
# buffer and broke the 60 ps clock slew limit at TT. A buffer fed from that
# leaf clocked them up to 70 ps late, and one fed from a clock gate's input
# up to 70 ps early. One flop of a cluster within reach
# of a csr_clk register is clocked by csr_clk, on that register's leaf.
proc gated {net} {
    global gated_nets
    if {[dict exists $gated_nets [$net getName]]} {
        return [dict get $gated_nets [$net getName]]
    }
    set result 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set result 1
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set input [[[$driver getInst] findITerm A] getNet]
            set result [expr {$input ne "NULL" && [gated $input]}]
        }
    }
    dict set gated_nets [$net getName] $result
    return $result
}

set gated_nets [dict create]
set leaf_pins  [dict create]
foreach clock {core_clk csr_clk} {
    set pins {}
    set gated_count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        if {[gated [$iterm getNet]]} {
            incr gated_count
            continue
        }
        lappend pins $iterm
    }
    if {[llength $pins] == 0} {
        fail "every register of $clock is behind a clock gate"
    }
    dict set leaf_pins $clock $pins
    puts "spares: [llength $pins] register clock pins of $clock on ungated leaves, $gated_count behind clock gates"
}

# Nets that feed the leaf buffers of ungated core_clk registers, with the
# centres of their pins
set feed_nets [dict create]
foreach iterm [dict get $leaf_pins core_clk] {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set feed [[$driver getInst] findITerm A]
    set net  [$feed getNet]
    if {$net eq "NULL" || [dict exists $feed_nets [$net getName]]} {
        continue
    }
    set centres {}
    foreach pin [$net getITerms] {
        set box [[$pin getInst] getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set feed_nets [$net getName] [list $net $centres]
}
if {[dict size $feed_nets] == 0} {
    fail "no buffered ungated leaf of core_clk"
}
puts "spares: [dict size $feed_nets] nets feed the leaf buffers of ungated core_clk registers"

proc nearest_feed_net {x y} {
    global feed_nets
    set best ""
    dict for {name entry} $feed_nets {
        lassign $entry net centres
        foreach centre $centres {
            lassign $centre pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    return $best
}

set spare_clock_buffer BUFx4_ASAP7_75t_SL

proc nearest_clock_pin {clock x y} {
    global leaf_pins
    set best ""
    foreach iterm [dict get $leaf_pins $clock] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $iterm]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
global_route -start_incremental

set touched [dict create]
set spares  {}
set ties    {}
set clock_buffers {}
set inputs_tied 0

proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

set cluster 0
foreach target $targets {
    lassign $target x y
    set prefix [format "spare_c%02d" $cluster]
    set near   [free_near $x $y [expr {round(3.0 * $dbu)}]]

    # Ties first, each shared by half of the cluster's inputs
    set tie_nets {}
    set tie_index 0
    set members {}
    foreach entry $kinds {
        lassign $entry kind master_name count role
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$role eq "tie"} {
                set net [odb::dbNet_create $block ${prefix}_tie_$tie_index]
                [$inst findITerm L] connect $net
                lappend tie_nets $net
                lappend ties $inst
                incr tie_index
            } else {
                lappend members [list $inst $role]
                lappend spares $inst
            }
        }
    }
    if {[llength $tie_nets] == 0} {
        fail "the cluster table holds no tie cell"
    }

    # Clock buffer of the cluster's core_clk flops
    lassign [nearest_feed_net $x $y] feed_distance feed_net
    set clock_buffer [odb::dbInst_create $block [$db findMaster $spare_clock_buffer] clkbuf_${prefix}]
    $clock_buffer setLocation $x $y
    $clock_buffer setPlacementStatus PLACED
    set cluster_clock [odb::dbNet_create $block clknet_${prefix}]
    $cluster_clock setSigType CLOCK
    [$clock_buffer findITerm A] connect $feed_net
    [$clock_buffer findITerm Y] connect $cluster_clock
    touch $feed_net
    touch $cluster_clock
    lappend clock_buffers $clock_buffer
    puts [format "spares: clkbuf_%s on %s, a pin of it %.1f um away" $prefix [$feed_net getName] \
              [expr {double($feed_distance) / $dbu}]]

    # Inputs tied low, outputs left open
    set tied      {}
    set csr_flop  [expr {[lindex [nearest_clock_pin csr_clk $x $y] 0] <= $reach}]
    foreach member $members {
        lassign $member inst role
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                continue
            }
            if {$role ne "flop" || [$mterm getName] ne "CLK"} {
                lappend tied $iterm
                continue
            }
            if {$csr_flop} {
                set peer [lindex [nearest_clock_pin csr_clk $x $y] 1]
                set leaf [$peer getNet]
                set csr_flop 0
                puts [format "spares: %s clocked by %s (csr_clk) beside %s" [$inst getName] \
                          [$leaf getName] [[$peer getInst] getName]]
            } else {
                set leaf $cluster_clock
                puts [format "spares: %s clocked by %s (core_clk)" [$inst getName] [$leaf getName]]
            }
            $iterm connect $leaf
            touch $leaf
        }
    }
    set pin_index 0
    foreach iterm $tied {
        $iterm connect [lindex $tie_nets [expr {$pin_index * [llength $tie_nets] / [llength $tied]}]]
        incr pin_index
        incr inputs_tied
    }
    foreach net $tie_nets {
        touch $net
    }
    puts [format "spares: %s at %8.3f %8.3f, %3d inputs tied, %6.2f um2 free within 3 um" \
              $prefix [microns $x] [microns $y] $pin_index [expr {$near / double($dbu) / $dbu}]]
    incr cluster
}
global_connect
puts "spares: [llength $spares] spare cells and [llength $ties] ties in $cluster clusters,\
      $inputs_tied inputs tied"

# Only the new cells may move in legalization. Every held cell gets its own
# placement status back afterwards, so the fixed clock muxes stay fixed.
proc hold_cells {names} {
    global held_status
    set held_status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            dict set held_status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
}

proc release_cells {} {
    global held_status
    dict for {name status} $held_status {
        [[ord::get_db_block] findInst $name] setPlacementStatus $status
    }
}

hold_cells $start_cells
detailed_placement
check_placement -verbose
release_cells

foreach inst [concat $spares $ties $clock_buffers] {
    lassign [$inst getLocation] x y
    puts [format "spares: placed %-24s %-22s at %8.3f %8.3f" [$inst getName] \
              [[$inst getMaster] getName] [microns $x] [microns $y]]
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Placement check
# ----------------------------------------------------------------------------
proc placement {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc check_start_cells {} {
    global start_cells
    set moved {}
    dict for {name cell} [placement] {
        if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne $cell} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        fail "[llength $moved] cells of the start layout moved or changed, such as [lindex $moved 0]"
    }
}

check_start_cells
save_stage $route_dir clusters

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

puts "spares: [dict size $touched] nets to route"
reroute $touched

# ----------------------------------------------------------------------------
# Hold rounds
# ----------------------------------------------------------------------------
# Every hold slack at FF must reach the parent's margin in both modes. The
# rounds are timed on the sign-off command's extraction (the open extractor
# run on a DEF of the round), which matched sign-off's hold within 0.1 ps on
# the 1.1 layout. Repair aims past the target, so that one round is usually
# enough. Cells of the start layout and the spares are held.
set hold_target  6.5
set hold_margin  8.0
set setup_margin 0
set hold_rounds  4
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set spef_file    $route_dir/$design.round.spef

set held [dict create]
foreach name [dict keys $start_cells] {
    dict set held $name 1
}
foreach inst [concat $spares $ties $clock_buffers] {
    dict set held [$inst getName] 1
}
set_dont_touch [get_cells [dict keys $held]]

proc extract {} {
    global flow_dir route_dir design spef_file
    set round_def $route_dir/$design.round.def
    write_def $round_def
    set ::env(EXTRACT_DEF)  $round_def
    set ::env(EXTRACT_SPEF) $spef_file
    exec {*}$::env(SPARES_EXTRACTOR) $flow_dir/eco_extract.tcl \
        > $route_dir/eco_extract.log 2>@1
    read_spef $spef_file
}

proc slacks {} {
    return [list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
                [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene shift_fast] \
                [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene shift_slow])}]]
}

extract
set rounds [list [list 0 {*}[slacks] [dict size $touched]]]
report_checks -path_delay min -scene fast -group_path_count 20 -fields {slew cap fanout} \
    > $route_dir/$design.round0_hold.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 20 -fields {slew cap fanout} \
    >> $route_dir/$design.round0_hold.rpt

for {set round 1} {$round <= $hold_rounds} {incr round} {
    lassign [slacks] setup tns hold shift_hold
    if {min($hold, $shift_hold) >= $hold_target && $setup >= $setup_margin} {
        break
    }

    set before [placement]
    global_route -start_incremental
    unset_dont_use $hold_buffers
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
    set_dont_use $hold_buffers
    hold_cells $held
    detailed_placement
    release_cells
    check_placement -verbose
    check_start_cells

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
set lines [list [format "%-6s %12s %12s %12s %12s %12s %8s" round "setup slow" "TNS slow" \
                     "hold func FF" "hold shift FF" "hold SS" nets]]
foreach row $rounds {
    lappend lines [format "%-6d %9.1f ps %9.1f ps %9.1f ps %9.1f ps %9.1f ps %8d" {*}$row]
}
set added_count 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr added_count
    }
}
lappend lines "cells added $added_count: [llength $spares] spares, [llength $ties] ties,\
               [llength $clock_buffers] cluster clock buffers,\
               [expr {$added_count - [llength $spares] - [llength $ties] - [llength $clock_buffers]}] repair\
               buffers; start cells moved 0"
set report [open $route_dir/$design.spares.rpt w]
puts $report [join $lines \n]
close $report
puts "spares: [join $lines "\nspares: "]"

report_checks -path_delay min -scene fast -group_path_count 20 -fields {slew cap fanout} \
    > $route_dir/$design.final_hold.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 20 -fields {slew cap fanout} \
    >> $route_dir/$design.final_hold.rpt
report_checks -path_delay max -scene slow -group_path_count 10 -fields {slew cap fanout} \
    > $route_dir/$design.final_setup.rpt

# The spares keep their don't-touch flag in the database for later stages.
unset_dont_touch [get_cells [dict keys $held]]
foreach inst [concat $spares $ties] {
    $inst setDoNotTouch 1
}
global_connect
save_stage $route_dir eco
