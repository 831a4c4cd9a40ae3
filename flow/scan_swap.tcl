# ============================================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_thread_count $stage_threads
read_db $floor_dir/$design.power.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    fail "port $scan_enable_port drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twin has two more pins, so the master cannot be exchanged in place.
# A new instance takes the old name and nets. Until the chains are stitched
# by location after global placement, SI ties to the flop's own D, which
# leaves the function unchanged whatever scan_en does and needs no tie cell.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $plain_flop $master]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $unscanned_flops $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster [regsub $plain_flop $master $scan_flop]]
    if {$twin eq "NULL"} {
        fail "no scan twin for $master"
    }

    $inst rename "${name}__plain"
    set flop [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [[$flop findITerm D] getNet]
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Only the reset synchronizer stages may stay plain, and no flop of a kind
# without a twin may remain.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DH|DL)} $master] && [$inst getName] ni $kept} {
        fail "flop [$inst getName] ($master) has no scan twin"
    }
}
if {[llength $kept] != $unscanned_count} {
    fail "[llength $kept] synchronizer stages found by '$unscanned_flops', $unscanned_count expected"
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer stages kept plain"
foreach name [lsort $kept] {
    puts "scan: kept $name"
}

check_supplies

save_stage $floor_dir scan_swap
