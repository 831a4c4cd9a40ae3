# ============================================================================
# pins.tcl  North and west pins in interface order
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_thread_count $stage_threads
read_db $floor_dir/$design.floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Port bits
# ----------------------------------------------------------------------------
set port_bits [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend port_bits $base [list $index $name]
    } else {
        dict lappend port_bits $name [list 0 $name]
    }
}

# Bits of the ports in the given order, each bus LSB first
proc ordered_bits {ports} {
    global port_bits
    set bits {}
    foreach port $ports {
        if {![dict exists $port_bits $port]} {
            fail "port $port is not in the netlist"
        }
        foreach bit [lsort -integer -index 0 [dict get $port_bits $port]] {
            lappend bits [lindex $bit 1]
        }
    }
    return $bits
}

# Nearest routing track of a layer, in microns
proc snap_to_track {layer axis position} {
    set block  [ord::get_db_block]
    set grid   [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set step   [expr {[lindex $tracks 1] - $origin}]
    set dbu    [expr {round($position * [$block getDbUnitsPerMicron])}]
    set track  [expr {$origin + round(double($dbu - $origin) / $step) * $step}]
    return [microns $track]
}

proc layer_pitch {layer} {
    return [microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
}

# ----------------------------------------------------------------------------
# Pitch against the tracks
# ----------------------------------------------------------------------------
foreach layer [concat $north_layers $west_layers] {
    set tracks [expr {2 * $pin_pitch / [layer_pitch $layer]}]
    if {abs($tracks - round($tracks)) > 1e-6 || round($tracks) < 2} {
        fail "pins every [expr {2 * $pin_pitch}] um on $layer are not a whole number of tracks"
    }
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
set north_groups {}
set north_total  0
foreach {interface ports} $north_interfaces {
    set bits [ordered_bits $ports]
    lappend north_groups $bits
    incr north_total [llength $bits]
}
set spare [expr {[microns [$core dx]] - $north_total * $pin_pitch}]
if {$spare < 0} {
    fail "$north_total north pins at $pin_pitch um do not fit the core width"
}
# Gaps stay whole multiples of the per-layer pitch, so all pins share one grid.
set step [expr {2 * $pin_pitch}]
set gap  [expr {floor($spare / ([llength $north_groups] - 1) / $step) * $step}]
puts [format "north: %d pins at %.3f um, %.3f um on each layer, %.2f um between interfaces" \
          $north_total $pin_pitch [expr {2 * $pin_pitch}] $gap]

set x     [expr {[microns [$core xMin]] + $pin_pitch / 2}]
set index 0
set top   [microns [$die yMax]]
foreach bits $north_groups {
    foreach pin $bits {
        set layer [lindex $north_layers [expr {$index % 2}]]
        set size  [dict get $north_pin_size $layer]
        place_pin -pin_name $pin -layer $layer -pin_size $size \
            -location [list [snap_to_track $layer x $x] [expr {$top - [lindex $size 1] / 2}]]
        set x [expr {$x + $pin_pitch}]
        incr index
    }
    set x [expr {$x + $gap}]
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
set left  [microns [$die xMin]]
set y     [expr {[microns [$core yMin]] + $west_start * [microns [$core dy]]}]
set index 0
foreach {group ports} $west_groups {
    foreach pin [ordered_bits $ports] {
        set layer [lindex $west_layers [expr {$index % 2}]]
        set size  [dict get $west_pin_size $layer]
        place_pin -pin_name $pin -layer $layer -pin_size $size \
            -location [list [expr {$left + [lindex $size 0] / 2}] [snap_to_track $layer y $y]]
        set y [expr {$y + $pin_pitch}]
        incr index
    }
}
if {$y > [microns [$core yMax]]} {
    fail "west pins run past the top of the core"
}
puts [format "west: %d pins at %.3f um, up to y = %.1f um" $index $pin_pitch $y]

# ----------------------------------------------------------------------------
# Every signal port placed
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "port [$bterm getName] has no pin"
    }
}

# ----------------------------------------------------------------------------
# Pin order table
# ----------------------------------------------------------------------------
# Interfaces are counted west to east on the north edge and south to north
# on the west edge, and each pin by its place in its interface.
set table [open $floor_dir/pin_order.tsv w]
puts $table [join {pin edge layer x_um y_um interface interface_order bit_order} \t]
foreach {edge groups} [list north $north_interfaces west $west_groups] {
    set order 0
    foreach {interface ports} $groups {
        incr order
        set bit 0
        foreach pin [ordered_bits $ports] {
            set shape [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
            set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2.0}]]
            set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2.0}]]
            puts $table [join [list $pin $edge [[$shape getTechLayer] getName] \
                [format %.3f $x] [format %.3f $y] $interface $order $bit] \t]
            incr bit
        }
    }
}
close $table

save_stage $floor_dir pins
