# ============================================================================
# macros.tcl  Register-file macros in mirrored pairs along the south edge
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_thread_count $stage_threads
read_db $floor_dir/$design.pins.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

# ----------------------------------------------------------------------------
# Macros by bank
# ----------------------------------------------------------------------------
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    if {![regexp $bank_pattern [$inst getName] -> bank]} {
        fail "macro [$inst getName] names no bank"
    }
    dict lappend banks $bank $inst
}

set per_bank [expr {$macro_count / $bank_count}]
set macros   {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    if {![dict exists $banks $bank] || [llength [dict get $banks $bank]] != $per_bank} {
        fail "bank $bank does not have $per_bank macros"
    }
    set by_name {}
    foreach inst [dict get $banks $bank] {
        lappend by_name [list [$inst getName] $inst]
    }
    foreach entry [lsort -dictionary -index 0 $by_name] {
        lappend macros [lindex $entry 1]
    }
}

# ----------------------------------------------------------------------------
# Placement in pairs
# ----------------------------------------------------------------------------
# Each pair takes a tenth of the core width. Its west macro is mirrored so
# that both pin edges (M4) face the channel between them, and neighboring
# pairs stand back to back.
set site_width   [$site getWidth]
set core_sites   [expr {[$core dx] / $site_width}]
set pair_count   [expr {$macro_count / 2}]
set pair_width   [expr {($core_sites / $pair_count) * $site_width}]
set macro_width  [[[lindex $macros 0] getMaster] getWidth]
set channel      [expr {$pair_width - 2 * $macro_width}]
if {$channel <= 2 * $macro_halo * $dbu} {
    fail "the macros leave no channel between the halos"
}
puts [format "macros: pairs %.3f um apart, channels %.3f um wide" \
          [microns $pair_width] [microns $channel]]

set report [open $floor_dir/$design.macros.rpt w]
puts $report [format "%-4s %-6s %9s %6s  %s" bank pair x orient instance]
for {set index 0} {$index < $macro_count} {incr index} {
    set inst [lindex $macros $index]
    set pair [expr {$index / 2}]
    set west [expr {[$core xMin] + $pair * $pair_width}]
    if {$index % 2 == 0} {
        set x      $west
        set orient MY
    } else {
        # The east macro stays on the site grid, one whole site short of the
        # next pair. Snapped down by less than a site, it stood 10 nm from its
        # neighbour's back and broke the M1 to M3 spacing of their obstructions.
        set offset [expr {$west + $pair_width - $macro_width - [$core xMin]}]
        set x      [expr {[$core xMin] + ($offset / $site_width - 1) * $site_width}]
        set orient R0
    }
    place_macro -macro_name [$inst getName] \
        -location [list [microns $x] [microns [$core yMin]]] -orientation $orient
    puts $report [format "%-4d %-6d %9.3f %6s  %s" \
                      [expr {$index / $per_bank}] $pair [microns $x] $orient [$inst getName]]
}
close $report

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Soft blockages cover each channel and its mouth above the macro row, so
# global placement leaves them to buffers and the wires to the macro pins.
set mouth [expr {round($channel_mouth * $dbu)}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set west_box [[lindex $macros [expr {2 * $pair}]] getBBox]
    set east_box [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block \
                      [$west_box xMax] [$core yMin] \
                      [$east_box xMin] [expr {[$west_box yMax] + $mouth}]]
    $blockage setSoft
}

check_macros

save_stage $floor_dir macros
