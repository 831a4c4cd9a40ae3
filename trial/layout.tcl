# ============================================================================
# layout.tcl  Parent floorplan, stand-in placement and interface routing
# ============================================================================

set trial_dir    $::env(TRIAL_DIR)
set handoff_dir  $::env(HANDOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set design       $::env(TOP)

source $trial_dir/outline.tcl
source [file join [file dirname [info script]] connectivity.tcl]

set_thread_count $::env(TRIAL_THREADS)

proc fail {message} {
    puts "TRIAL FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Kit and hand-off views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $handoff_dir/$design.lef
read_verilog $trial_dir/parent.v
link_design $parent_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and block
# ----------------------------------------------------------------------------
initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# The block is placed unchanged at R0 from its abstract, as the integration
# notes ask, and fixed before anything else is placed.
place_inst -name u_block -location [list $block_x $block_y] -orientation R0 -status FIRM
set block_inst [$block findInst u_block]
if {[[$block_inst getMaster] getName] ne $design || [$block_inst getOrient] ne "R0"} {
    fail "u_block is not $design at R0"
}

# ----------------------------------------------------------------------------
# Stand-in registers
# ----------------------------------------------------------------------------
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set standins {}
set table [open $trial_dir/standins.tsv]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 8} {
        fail "standins.tsv: unparsed line '$line'"
    }
    lassign $fields instance pin net interface direction neighbour x y
    set y_dbu [expr {round($y * $dbu)}]
    if {![dict exists $row_orient $y_dbu]} {
        fail "no row at y = $y um for $instance"
    }
    place_inst -name $instance -location [list $x $y] -orientation [dict get $row_orient $y_dbu]
    lappend standins [list $instance $pin $net $interface $direction $neighbour $x $y]
}
close $table
if {[llength $standins] == 0} {
    fail "standins.tsv lists no register"
}

detailed_placement
check_placement -verbose

# Largest legalizing move
set displacement 0.0
foreach entry $standins {
    lassign $entry instance pin net interface direction neighbour x y
    lassign [[$block findInst $instance] getLocation] placed_x placed_y
    set distance [expr {abs($placed_x / double($dbu) - $x) + abs($placed_y / double($dbu) - $y)}]
    set displacement [expr {max($displacement, $distance)}]
}

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------
# Each block clock pin gets a port on the west edge, on its own layer and
# track. The stand-ins' clock comes in from the north edge. All three nets
# are routed like the others and get no tree, and the timing gives the
# stand-ins an ideal clock.
foreach clock {core_clk csr_clk} {
    set block_pin [$block_inst findITerm $clock]
    set box   [$block_pin getBBox]
    set layer [lindex [pin_boxes $block_pin] 0 0]
    place_pin -pin_name $clock -layer $layer \
        -location [list 0.12 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -pin_size [list 0.24 [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
}
place_pin -pin_name standin_clk -layer M5 -location [list [expr {$die_width / 2}] [expr {$die_height - 0.12}]] \
    -pin_size {0.024 0.24} -force_to_die_boundary

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M1 is left to the cells' pins, as in the block, and M7 is the top signal
# layer on both sides of the north edge.
set_routing_layers -signal M2-M7
global_route -congestion_report_file $trial_dir/congestion.rpt

detailed_route \
    -output_drc           $trial_dir/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7
set router_markers [detailed_route_num_drvs]

drt::check_drc -output_file $trial_dir/check_drc.rpt
if {![file exists $trial_dir/check_drc.rpt]} {
    fail "the rule check wrote no report"
}
set check_markers 0
set report [open $trial_dir/check_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr check_markers
    }
}
close $report

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# TRIAL_FAULT moves one stand-in by 2.16 um after routing, so that the check
# below can be seen to find the pins that its wires no longer reach.
if {[info exists ::env(TRIAL_FAULT)] && $::env(TRIAL_FAULT) ne ""} {
    set victim [$block findInst $::env(TRIAL_FAULT)]
    if {$victim eq "NULL"} {
        fail "no instance $::env(TRIAL_FAULT) to move"
    }
    lassign [$victim getLocation] x y
    $victim setLocation [expr {$x + round(2.16 * $dbu)}] $y
    puts "trial: moved $::env(TRIAL_FAULT) by 2.16 um after routing"
}

set interface_of {}
foreach entry $standins {
    lassign $entry instance pin net interface direction
    dict set interface_of $net [list $interface $direction $pin]
}

set net_report [open $trial_dir/connectivity.tsv w]
puts $net_report "net\tinterface\tdirection\tpins\tunconnected\tblock_pin_layer\twire_um"
set checked_nets     0
set unconnected_pins 0
set open_nets        0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    lassign [net_connectivity $net] pins unconnected length
    set name [$net getName]
    lassign {- - -} interface direction pin_layer
    if {[dict exists $interface_of $name]} {
        lassign [dict get $interface_of $name] interface direction pin
        set pin_layer [lindex [pin_boxes [$block_inst findITerm $pin]] 0 0]
    }
    puts $net_report [format "%s\t%s\t%s\t%d\t%d\t%s\t%.2f" \
        $name $interface $direction $pins $unconnected $pin_layer $length]
    incr checked_nets
    incr unconnected_pins $unconnected
    if {$unconnected > 0} {
        incr open_nets
    }
}
close $net_report

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set lines [list \
    [format "%-28s %d" "stand-in registers"         [llength $standins]] \
    [format "%-28s %.3f um" "bridge gap"            $bridge_gap] \
    [format "%-28s %.3f um" "largest legalizing move" $displacement] \
    [format "%-28s %d" "router markers"             $router_markers] \
    [format "%-28s %d" "rule check markers"         $check_markers] \
    [format "%-28s %d" "nets checked"               $checked_nets] \
    [format "%-28s %d" "nets with unconnected pins" $open_nets] \
    [format "%-28s %d" "unconnected pins"           $unconnected_pins]]
set summary [open $trial_dir/layout.rpt w]
puts $summary [join $lines \n]
close $summary
puts "trial: [join $lines "\ntrial: "]"

# ----------------------------------------------------------------------------
# Parasitics and layout
# ----------------------------------------------------------------------------
# The kit's cut resistances are set as in the block's own flow, since the
# technology LEF gives none.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $trial_dir/parent.spef
write_def  $trial_dir/parent.def
