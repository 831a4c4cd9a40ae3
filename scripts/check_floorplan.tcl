# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set placed_def $::env(CHECK_DEF)
set scan_def   $floor_dir/$design.scan_swap.def

foreach lef $lef_files {
    read_lef $lef
}
read_def $placed_def

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set passed 0
set failed 0

proc result {name faults detail} {
    global passed failed
    if {[llength $faults] == 0} {
        puts [format "PASS  %-22s %s" $name $detail]
        incr passed
    } else {
        puts [format "FAIL  %-22s %s" $name [lindex $faults 0]]
        foreach fault [lrange $faults 1 4] {
            puts [format "      %-22s %s" "" $fault]
        }
        if {[llength $faults] > 5} {
            puts [format "      %-22s and %d more" "" [expr {[llength $faults] - 5}]]
        }
        incr failed
    }
}

proc area_of {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $macros]

# ----------------------------------------------------------------------------
# Utilization before placement
# ----------------------------------------------------------------------------
# Cells of the scan-swapped netlist, before any placement buffer, with the
# macro footprints, over the core of the placed design.
set faults {}
set cell_area  0.0
set macro_area 0.0
set in_components 0
set file [open $scan_def]
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area_of $master]}]
        } elseif {[$master getType] ne "CORE_WELLTAP"} {
            set cell_area [expr {$cell_area + [area_of $master]}]
        }
    }
}
close $file
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
    lappend faults [format "%.1f %% is outside %.0f to %.0f %%" \
                        [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
if {[$core dx] < $aspect_ratio * [$core dy] * 0.99 || [$core dx] > $aspect_ratio * [$core dy] * 1.01} {
    lappend faults [format "core %.1f x %.1f um is not %.0f:1" \
                        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $aspect_ratio]
}
result utilization $faults [format "%.1f %% (%.0f um2 cells, %.0f um2 macros, %.0f um2 core)" \
                                [expr {100 * $utilization}] $cell_area $macro_area $core_area]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getHalo]
    if {$box eq "NULL"} {
        lappend faults "[$inst getName] has no halo"
        continue
    }
    foreach side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$side < $halo} {
            lappend faults "[$inst getName] has a halo under $macro_halo um"
            break
        }
    }
    set outline [$inst getBBox]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$outline xMax] + $halo && [$outline xMin] - $halo < [$area xMax]
            && [$area yMin] < [$outline yMax] + $halo && [$outline yMin] - $halo < [$area yMax]} {
            lappend faults "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
}

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
set mouth [expr {round($channel_mouth * $dbu)}]
for {set index 0} {$index + 1 < [llength $macros]} {incr index 2} {
    set west [[lindex $macros $index] getBBox]
    set east [[lindex $macros [expr {$index + 1}]] getBBox]
    set covered 0
    foreach box $soft {
        if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin]
            && [$box yMin] <= [$core yMin] && [$box yMax] >= [$west yMax] + $mouth} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults "channel [expr {$index / 2}] and its mouth have no soft blockage"
    }
}
result keep-outs $faults "[llength $macros] halos of $macro_halo um, [llength $soft] soft blockages"

# ----------------------------------------------------------------------------
# Pins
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

# Order, edge and layers of one side; along is the coordinate that must rise
proc check_side {side groups layers along} {
    global block die port_bits
    set faults {}
    set count  0
    set last   ""
    foreach {group ports} $groups {
        foreach port $ports {
            if {![dict exists $port_bits $port]} {
                lappend faults "port $port is missing"
                continue
            }
            foreach bit [lsort -integer -index 0 [dict get $port_bits $port]] {
                set name  [lindex $bit 1]
                set bpins [[$block findBTerm $name] getBPins]
                if {[llength $bpins] != 1} {
                    lappend faults "$name has [llength $bpins] pins"
                    continue
                }
                set shape [lindex [[lindex $bpins 0] getBoxes] 0]
                set layer [[$shape getTechLayer] getName]
                if {$side eq "north"} {
                    set on_edge  [expr {[$shape yMax] == [$die yMax]}]
                    set position [expr {([$shape xMin] + [$shape xMax]) / 2}]
                } else {
                    set on_edge  [expr {[$shape xMin] == [$die xMin]}]
                    set position [expr {([$shape yMin] + [$shape yMax]) / 2}]
                }
                if {!$on_edge} {
                    lappend faults "$name is not on the $side edge"
                }
                if {$layer ni $layers} {
                    lappend faults "$name is on $layer"
                }
                if {$last ne "" && $position <= $last} {
                    lappend faults "$name is out of order"
                }
                set last $position
                incr count
            }
        }
    }
    return [list $count $faults]
}

lassign [check_side north $north_interfaces $north_layers x] north_count faults
result north-pins $faults "$north_count pins on [join $north_layers { and }], in interface order, LSB west"

lassign [check_side west $west_groups $west_layers y] west_count faults
set placed_signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr placed_signals
    }
}
if {$placed_signals != $north_count + $west_count} {
    lappend faults "[expr {$placed_signals - $north_count - $west_count}] ports belong to no edge"
}
result west-pins $faults "$west_count pins on [join $west_layers { and }], in group order"

# Pin order table
set pin_table [file join $flow_dir .. doc pin_order.tsv]
if {[info exists ::env(CHECK_PIN_ORDER)]} {
    set pin_table $::env(CHECK_PIN_ORDER)
}
set table_columns {pin edge layer x_um y_um interface interface_order bit_order}

# Die edge that a pin shape touches
proc edge_of {shape} {
    global die
    if {[$shape yMax] == [$die yMax]} {
        return north
    } elseif {[$shape xMin] == [$die xMin]} {
        return west
    } elseif {[$shape yMin] == [$die yMin]} {
        return south
    } elseif {[$shape xMax] == [$die xMax]} {
        return east
    }
    return inside
}

set faults {}
set listed [dict create]
if {![file readable $pin_table]} {
    lappend faults "pin table $pin_table is missing"
} else {
    set file   [open $pin_table]
    set header 1
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {$header} {
            if {$fields ne $table_columns} {
                lappend faults "line $number of the pin table is not the header: $line"
            }
            set header 0
            continue
        }
        lassign $fields name edge layer x y
        if {[llength $fields] != [llength $table_columns]
            || ![string is double -strict $x] || ![string is double -strict $y]} {
            lappend faults "line $number of the pin table is unparsed: $line"
        } elseif {[dict exists $listed $name]} {
            lappend faults "$name is listed twice in the pin table"
        } else {
            dict set listed $name [list $edge $layer $x $y]
        }
    }
    close $file
    if {$header} {
        lappend faults "the pin table has no header"
    } elseif {[dict size $listed] == 0} {
        lappend faults "the pin table lists no pins"
    }
}

# Positions are compared to within half a database unit.
set matched 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![file readable $pin_table]} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $listed $name]} {
        lappend faults "$name is not in the pin table"
        continue
    }
    lassign [dict get $listed $name] edge layer x y
    dict unset listed $name
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend faults "$name has [llength $bpins] pins"
        continue
    }
    set shape    [lindex [[lindex $bpins 0] getBoxes] 0]
    set placed_x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set placed_y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    set differences {}
    if {[edge_of $shape] ne $edge} {
        lappend differences "edge [edge_of $shape], not $edge"
    }
    if {[[$shape getTechLayer] getName] ne $layer} {
        lappend differences "layer [[$shape getTechLayer] getName], not $layer"
    }
    if {abs($placed_x - $x) > 0.5 / $dbu || abs($placed_y - $y) > 0.5 / $dbu} {
        lappend differences [format "centre (%.3f, %.3f), not (%s, %s)" $placed_x $placed_y $x $y]
    }
    if {[llength $differences] > 0} {
        lappend faults "$name: [join $differences {, }]"
    } else {
        incr matched
    }
}
foreach name [dict keys $listed] {
    lappend faults "$name of the pin table is not in the design"
}
result pin-order $faults "$matched pins on the edge, layer and centre of [file tail $pin_table]"

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
set faults {}
set last_bank -1
for {set index 0} {$index < [llength $macros]} {incr index} {
    set inst   [lindex $macros $index]
    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
        lappend faults "[$inst getName] is [$inst getOrient], $wanted expected"
    }
    if {[[$inst getBBox] yMin] != [$core yMin]} {
        lappend faults "[$inst getName] is not on the south core edge"
    }
    if {[regexp $bank_pattern [$inst getName] -> bank]} {
        if {$bank < $last_bank} {
            lappend faults "bank $bank lies east of bank $last_bank"
        }
        set last_bank $bank
    } else {
        lappend faults "[$inst getName] names no bank"
    }
}
if {[llength $macros] != $macro_count} {
    lappend faults "[llength $macros] macros, $macro_count expected"
}
result macro-pairs $faults "[llength $macros] macros in mirrored pairs, banks west to east"

# ----------------------------------------------------------------------------
# Scan flops and scan enable
# ----------------------------------------------------------------------------
set faults {}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set scan_flops {}
set spare_flops {}
set plain      0
set enable_buffers [dict create]

# A spare flop stays off the chains while its D, SI and SE are tied low. Once
# a fix uses it, it must be stitched and enabled as every other scan flop.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [regexp {^TIELO} [[[$driver getInst] getMaster] getName]]}]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DH|DL)} $master]} {
        if {![regexp $plain_flop $master] || ![regexp $unscanned_flops [$inst getName]]} {
            lappend faults "[$inst getName] ($master) is a plain flop"
        }
        incr plain
        continue
    }
    if {![regexp {^SDF} $master]} {
        continue
    }
    if {[regexp {^spare_c\d+_flop_\d+$} [$inst getName]]
            && [tied_low [$inst findITerm D]] && [tied_low [$inst findITerm SI]] && [tied_low [$inst findITerm SE]]} {
        lappend spare_flops $inst
        continue
    }
    lappend scan_flops $inst
    if {[regexp $unscanned_flops [$inst getName]]} {
        lappend faults "synchronizer stage [$inst getName] is a scan flop"
    }

    # Scan enable through buffers and pairs of inverters only
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne $scan_enable} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set net NULL
            break
        }
        set driver_master [[[$driver getInst] getMaster] getName]
        if {[regexp {^INV} $driver_master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $driver_master]} {
            set net NULL
            break
        }
        dict set enable_buffers [[$driver getInst] getName] 1
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable || $inversions % 2 != 0} {
        lappend faults "[$inst getName] has SE not driven from $scan_enable_port"
    }
}
if {$plain != $unscanned_count} {
    lappend faults "$plain flops kept plain, $unscanned_count synchronizer stages expected"
}
result scan-flops $faults "[llength $scan_flops] scan flops, $plain synchronizer stages plain,\
                           [llength $spare_flops] unused spare flops off the chains"

set faults {}
if {[dict size $enable_buffers] == 0} {
    lappend faults "$scan_enable_port drives [llength $scan_flops] scan enables without a buffer"
}
result scan-enable $faults \
    "[dict size $enable_buffers] buffers and inverters, [$scan_enable getITermCount] loads on the port"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan_in pin through buffers and inverters
# to the next SI pin, until it reaches a scan_out pin. The chain table
# written with the stitch must list the same flops in the same order.
set chain_count         16
set register_file_clock csr_clk
set core_clock          core_clk
set chain_table         [file join [file dirname $placed_def] scan_chains.tsv]
if {[info exists ::env(CHECK_CHAINS)]} {
    set chain_table $::env(CHECK_CHAINS)
}

# Next scan inputs and scan outputs that one net reaches
proc scan_stages {start} {
    set found {}
    set queue [list [list $start 0]]
    set seen  [dict create [$start getName] 1]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop [$inst getName] $inversions]
                continue
            }
            if {[regexp {^(BUF|HB)} $master]} {
                set step 0
            } elseif {[regexp {^INV} $master]} {
                set step 1
            } else {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend queue [list $next [expr {$inversions + $step}]]
            }
        }
    }
    return $found
}

# Functional clock port behind a clock net
# The clock port behind a register's clock net, searched back through the
# tree's buffers, the clock gates (CLK) and the clock muxes (A1 to B2). On a
# routed layout an input buffer can stand between the port and the mux, so
# every clock input of a cell is followed, not only the first.
proc clock_port {net} {
    global port_of_net register_file_clock core_clock
    set name [$net getName]
    if {[info exists port_of_net($name)]} {
        return $port_of_net($name)
    }
    set port  ""
    set seen  [dict create]
    set front [list $net]
    for {set depth 0} {$depth < 32 && $port eq "" && [llength $front] > 0} {incr depth} {
        set next {}
        foreach current $front {
            if {[dict exists $seen [$current getName]]} {
                continue
            }
            dict set seen [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {$port eq "" && [$bterm getName] in [list $register_file_clock $core_clock]} {
                    set port [$bterm getName]
                }
            }
            set driver [$current getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                        && [[$iterm getMTerm] getName] in {CLK A A1 A2 B1 B2}} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    set port_of_net($name) $port
    return $port
}

set faults  {}
set chains  {}
set parity  {}
set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set inversions 0
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL"} {
        set stages [scan_stages $net]
        if {[llength $stages] == 0} {
            lappend faults "chain $chain stops after [llength $members] flops"
            break
        }
        if {[llength $stages] > 1} {
            lappend faults "chain $chain forks after [llength $members] flops"
            break
        }
        lassign [lindex $stages 0] kind name step
        incr inversions $step
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at $name"
            }
            break
        }
        if {[dict exists $visited $name]} {
            lappend faults "$name is reached by chains [dict get $visited $name] and $chain"
            break
        }
        dict set visited $name $chain
        lappend members $name
        set flop   [$block findInst $name]
        set output [$flop findITerm QN]
        if {$output eq "NULL"} {
            set output [$flop findITerm Q]
        } else {
            incr inversions
        }
        set net [$output getNet]
    }
    if {$net eq "NULL"} {
        lappend faults "chain $chain is open after [llength $members] flops"
    }
    lappend chains $members
    lappend parity [expr {$inversions % 2}]
}

# Clocks, synchronizers and balance
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted [expr {$chain == 0 ? $register_file_clock : $core_clock}]
    foreach name [lindex $chains $chain] {
        if {[regexp $unscanned_flops $name]} {
            lappend faults "synchronizer stage $name is in chain $chain"
        }
        set clock [clock_port [[[$block findInst $name] findITerm CLK] getNet]]
        if {$clock ne $wanted} {
            lappend faults "$name in chain $chain is clocked from '$clock', not $wanted"
        }
    }
}
set lengths [lmap members [lrange $chains 1 end] {llength $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    lappend faults "core chains hold $shortest to $longest flops"
}
foreach inst $scan_flops {
    if {![dict exists $visited [$inst getName]]} {
        lappend faults "[$inst getName] is in no chain"
    }
}

# Chain table
if {![file readable $chain_table]} {
    lappend faults "chain table $chain_table is missing"
} else {
    set file [open $chain_table]
    gets $file
    set table_chains [lrepeat $chain_count {}]
    set table_parity [lrepeat $chain_count 0]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] chain position name clock inverting
        lset table_chains $chain [linsert [lindex $table_chains $chain] end $name]
        lset table_parity $chain [expr {[lindex $table_parity $chain] ^ $inverting}]
    }
    close $file
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set listed [lindex $table_chains $chain]
        set found  [lindex $chains $chain]
        if {$listed ne $found} {
            set position 0
            while {[lindex $listed $position] eq [lindex $found $position]} {
                incr position
            }
            lappend faults "chain $chain differs from the table at position $position"
        } elseif {[lindex $table_parity $chain] != [lindex $parity $chain]} {
            lappend faults "chain $chain inverts [lindex $parity $chain], the table says\
                            [lindex $table_parity $chain]"
        }
    }
}
result scan-chains $faults "$chain_count chains, chain 0 of [llength [lindex $chains 0]]\
                           $register_file_clock flops, core chains of $shortest to $longest,\
                           [dict size $visited] scan flops once each, as the table lists"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech  [$db getTech]
set limit [[$tech findLayer $max_signal_layer] getRoutingLevel]
set faults {}
if {$limit > [[$tech findLayer M7] getRoutingLevel]} {
    lappend faults "the flow routes signals up to $max_signal_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
                lappend faults "pin [$bterm getName] is on [[$shape getTechLayer] getName]"
            }
        }
    }
}
set in_nets 0
set file [open $placed_def]
while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer]} {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level > $limit} {
            lappend faults "a signal wire runs on $layer"
        }
    }
}
close $file
result routing-layers $faults "signals on $min_signal_layer to $max_signal_layer"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
