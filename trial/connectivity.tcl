# ============================================================================
# connectivity.tcl  Pins that a net's routed metal reaches
# ============================================================================

# A net's metal is read from its routed wire: segments at the layer's width
# with half a width beyond each end, via boxes and patches. Shapes on one
# layer that overlap or touch are joined, and a via joins its two metals.
# A pin counts as connected when its shapes join the part of the net that
# holds the most pins. Virtual and short connections carry no metal and
# join nothing.

proc boxes_touch {first second} {
    lassign $first  layer x0 y0 x1 y1
    lassign $second other u0 v0 u1 v1
    expr {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}
}

proc segment_box {layer width from to from_ext to_ext} {
    lassign $from x0 y0
    lassign $to   x1 y1
    set half [expr {$width / 2}]
    if {$y0 == $y1} {
        set left  [expr {min($x0, $x1) - ($x0 <= $x1 ? $from_ext : $to_ext)}]
        set right [expr {max($x0, $x1) + ($x0 <= $x1 ? $to_ext : $from_ext)}]
        return [list $layer $left [expr {$y0 - $half}] $right [expr {$y0 + $half}]]
    }
    if {$x0 == $x1} {
        set bottom [expr {min($y0, $y1) - ($y0 <= $y1 ? $from_ext : $to_ext)}]
        set top    [expr {max($y0, $y1) + ($y0 <= $y1 ? $to_ext : $from_ext)}]
        return [list $layer [expr {$x0 - $half}] $bottom [expr {$x0 + $half}] $top]
    }
    error "diagonal segment from $from to $to on $layer"
}

proc via_boxes {via point} {
    lassign $point x y
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Returns the metal of a net as a list of pieces, each a list of boxes,
# and its wire length in database units.
proc wire_pieces {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list {} 0]
    }
    set pieces  {}
    set length  0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer   ""
    set width   0
    set metal   1
    set point   ""
    set ext     0
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 {
                # path, junction
                set layer [[$decoder getLayer] getName]
                set width [[$decoder getLayer] getWidth]
                set metal 1
                set point ""
            }
            2 - 3 {
                # short, virtual wire
                set layer [[$decoder getLayer] getName]
                set width [[$decoder getLayer] getWidth]
                set metal 0
                set point ""
            }
            4 - 5 {
                # point, point with extension
                if {$opcode == 4} {
                    set next [$decoder getPoint]
                    set next_ext [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y next_ext
                    set next [list $x $y]
                }
                if {$point ne "" && $metal} {
                    lappend pieces [list [segment_box $layer $width $point $next $ext $next_ext]]
                    lassign $point x0 y0
                    lassign $next  x1 y1
                    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                }
                set point $next
                set ext   $next_ext
            }
            6 - 7 {
                # block via, technology via
                if {$point eq ""} {
                    error "[$net getName]: via before any point"
                }
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                if {$metal} {
                    lappend pieces [via_boxes $via $point]
                }
                set layer [[$decoder getLayer] getName]
                set width [[$decoder getLayer] getWidth]
                set ext   [expr {$width / 2}]
            }
            8 {
                # patch
                if {$point eq ""} {
                    error "[$net getName]: patch before any point"
                }
                lassign $point x y
                lassign [$decoder getRect] x0 y0 x1 y1
                lappend pieces [list [list $layer [expr {$x + $x0}] [expr {$y + $y0}] \
                                          [expr {$x + $x1}] [expr {$y + $y1}]]]
            }
            9 - 10 {
                # pin marks carry no metal
            }
            11 {
                set width [[$decoder getRule] getWidth]
                set ext   [expr {$width / 2}]
            }
            12 {
                break
            }
            default {
                error "[$net getName]: wire opcode $opcode not read"
            }
        }
    }
    return [list $pieces $length]
}

proc pin_boxes {iterm} {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

proc port_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc find_root {parents_name node} {
    upvar $parents_name parent
    set root $node
    while {$parent($root) != $root} {
        set root $parent($root)
    }
    while {$parent($node) != $root} {
        set next $parent($node)
        set parent($node) $root
        set node $next
    }
    return $root
}

# Returns {pins unconnected wire_um} of a net. Boxes are sorted into
# squares of 2 um per layer, so that a net of a thousand pins is joined
# without comparing every pair.
proc net_connectivity {net} {
    lassign [wire_pieces $net] nodes length
    set pin_nodes {}
    foreach iterm [$net getITerms] {
        lappend pin_nodes [llength $nodes]
        lappend nodes [pin_boxes $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pin_nodes [llength $nodes]
        lappend nodes [port_boxes $bterm]
    }

    set square 2000
    set count  [llength $nodes]
    array set squares {}
    for {set node 0} {$node < $count} {incr node} {
        set parent($node) $node
        foreach box [lindex $nodes $node] {
            lassign $box layer x0 y0 x1 y1
            for {set column [expr {$x0 / $square}]} {$column <= $x1 / $square} {incr column} {
                for {set row [expr {$y0 / $square}]} {$row <= $y1 / $square} {incr row} {
                    lappend squares($layer,$column,$row) [list $node $box]
                }
            }
        }
    }

    # Join pieces that touch
    foreach key [array names squares] {
        set members $squares($key)
        set size [llength $members]
        for {set first 0} {$first < $size} {incr first} {
            lassign [lindex $members $first] node box
            for {set second [expr {$first + 1}]} {$second < $size} {incr second} {
                lassign [lindex $members $second] other other_box
                if {$other == $node || ![boxes_touch $box $other_box]} {
                    continue
                }
                set root       [find_root parent $node]
                set other_root [find_root parent $other]
                if {$root != $other_root} {
                    set parent($other_root) $root
                }
            }
        }
    }

    # Pins per joined part
    set per_part {}
    foreach node $pin_nodes {
        dict incr per_part [find_root parent $node]
    }
    set most 0
    foreach {root pins} $per_part {
        set most [expr {max($most, $pins)}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [llength $pin_nodes] [expr {[llength $pin_nodes] - $most}] [expr {double($length) / $dbu}]]
}
