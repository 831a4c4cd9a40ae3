# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
# Chain 0 holds every flop of the register-file tree. The core flops are
# shared out between the other chains to within one flop.
set chain_count          16
set register_file_clock  csr_clk
set core_clock           core_clk
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_out_master      BUFx2_ASAP7_75t_R
set chain_table          $place_dir/scan_chains.tsv

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree of each scan flop
# ----------------------------------------------------------------------------
# A clock net is followed back through clock gates, buffers and inverters
# to the clock mux, whose functional input is the tree's own clock port.
proc clock_tree {net} {
    global tree_of_net register_file_clock core_clock
    set name [$net getName]
    if {[info exists tree_of_net($name)]} {
        return $tree_of_net($name)
    }
    set tree ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in [list $register_file_clock $core_clock]} {
            set tree [$bterm getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$tree eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {![$iterm isInputSignal] || $input eq "NULL"} {
                continue
            }
            foreach bterm [$input getBTerms] {
                if {[$bterm getName] in [list $register_file_clock $core_clock]} {
                    set tree [$bterm getName]
                }
            }
        }
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$tree eq "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set tree [clock_tree [$iterm getNet]]
            }
        }
    }
    set tree_of_net($name) $tree
    return $tree
}

set flops [dict create $register_file_clock {} $core_clock {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF} $master]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^SDFH} $master]} {
        fail "$name ($master) samples on the falling edge and needs its own place in a chain"
    }
    if {[regexp $unscanned_flops $name]} {
        fail "synchronizer stage $name is a scan flop"
    }
    set tree [clock_tree [[$inst findITerm CLK] getNet]]
    if {$tree eq ""} {
        fail "no functional clock reaches $name"
    }
    set box [$inst getBBox]
    dict lappend flops $tree [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A chain runs east and west along an even number of bands, so that it
# starts and ends on the west side, where the scan pins are. More bands
# add runs across the chain, fewer make longer steps between neighbours;
# about sqrt(N H / 3 W) bands balance the two for N flops in H by W.
proc serpentine {flops} {
    set flops  [lsort -integer -index 2 $flops]
    set count  [llength $flops]
    set xs     [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {[lindex $flops end 2] - [lindex $flops 0 2]}]
    set pairs  [expr {max(1, round(sqrt(double($count) * $height / (3.0 * $width)) / 2))}]
    set bands  [expr {min(2 * $pairs, max(1, $count))}]
    set order  {}
    for {set band 0} {$band < $bands} {incr band} {
        set first   [expr {$band * $count / $bands}]
        set last    [expr {($band + 1) * $count / $bands - 1}]
        set members [lsort -integer -index 1 [lrange $flops $first $last]]
        if {$band % 2 == 1} {
            set members [lreverse $members]
        }
        lappend order {*}$members
    }
    return $order
}

# Core chains are slices of equal count from south to north
set chains [list [serpentine [dict get $flops $register_file_clock]]]
set core_flops [lsort -integer -index 2 [dict get $flops $core_clock]]
set core_count [llength $core_flops]
set core_chains [expr {$chain_count - 1}]
for {set slice 0} {$slice < $core_chains} {incr slice} {
    set first [expr {$slice * $core_count / $core_chains}]
    set last  [expr {($slice + 1) * $core_count / $core_chains - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Every chain stays on one clock tree, and in shift mode each tree takes
# scan_clk through its own mux, so flop-to-flop shift paths see only the
# skew inside one tree. Hold repair covers that, and no lockup latch is
# needed.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster $scan_out_master]
set dbu   [$block getDbUnitsPerMicron]
set stale {}
set table [open $chain_table w]
puts $table [join {chain position instance clock inverting} \t]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock    [expr {$chain == 0 ? $register_file_clock : $core_clock}]
    set members  [lindex $chains $chain]
    if {[llength $members] == 0} {
        fail "chain $chain has no flops"
    }
    set previous [port_net "$scan_in_port\[$chain\]"]
    set position 0
    set length   0.0
    set last_x   ""
    foreach member $members {
        lassign $member flop x y
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous

        # SDFH has QN alone, so every link inverts
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
        puts $table [join [list $chain $position [$flop getName] $clock 1] \t]
        if {$last_x ne ""} {
            set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        }
        set last_x $x
        set last_y $y
        incr position
    }

    # Chain output through a buffer beside the last flop
    set out_net [port_net "$scan_out_port\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            fail "$scan_out_port\[$chain\] also drives [[$iterm getInst] getName]"
        }
        lappend stale [[$iterm getInst] getName]
        $iterm disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $members end 0] getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "scan: chain %2d  %-8s %5d flops  %7.0f um between flops" \
              $chain $clock $position $length]
}
close $table

# ----------------------------------------------------------------------------
# Former chain outputs
# ----------------------------------------------------------------------------
# The ties that held scan_out low are removed with their buffers, as far
# back as nothing else loads them.
set removed 0
while {[llength $stale] > 0} {
    set inst  [$block findInst [lindex $stale 0]]
    set stale [lrange $stale 1 end]
    if {$inst eq "NULL"} {
        continue
    }
    set loaded 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} {
                set loaded 1
            }
        } else {
            lappend inputs $net
        }
    }
    if {$loaded} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
            lappend stale [[$driver getInst] getName]
        }
    }
}

set lengths [lmap members [lrange $chains 1 end] {llength $members}]
puts "scan: $chain_count chains, core chains of [tcl::mathfunc::min {*}$lengths] to\
      [tcl::mathfunc::max {*}$lengths] flops, $removed tie cells and buffers removed"
