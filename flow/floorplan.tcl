# ============================================================================
# floorplan.tcl  Outline, rows and routing tracks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_thread_count $stage_threads

foreach lef $lef_files {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

# ----------------------------------------------------------------------------
# Cell area after the scan swap
# ----------------------------------------------------------------------------
set db      [ord::get_db]
set block   [ord::get_db_block]
set site    NULL
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set cell_area   0.0
set macro_area  0.0
set macros      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    set name [$master getName]
    if {[regexp $plain_flop $name] && ![regexp $unscanned_flops [$inst getName]]} {
        set twin [$db findMaster [regsub $plain_flop $name $scan_flop]]
        if {$twin eq "NULL"} {
            fail "no scan twin for $name"
        }
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {$macros != $macro_count} {
    fail "$macros macros in the netlist, $macro_count expected"
}

if {$frozen_cell_area ne ""} {
    set outline_cell_area $frozen_cell_area
} else {
    set outline_cell_area $cell_area
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Width is three times the height, snapped to whole sites and rows.
set core_area   [expr {($outline_cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width  [expr {$aspect_ratio * $core_height}]
set core_rows   [expr {round($core_height / $row_height)}]
set core_sites  [expr {round($core_width / $site_width)}]
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set lines [list \
    [format "%-28s %10.1f um2" "cell area after scan"       $cell_area] \
    [format "%-28s %10.1f um2" "cell area for the outline"  $outline_cell_area] \
    [format "%-28s %10.1f um2" "macro footprints"           $macro_area] \
    [format "%-28s %10.3f x %.3f um" "core"                 $core_width $core_height] \
    [format "%-28s %10.3f x %.3f um" "die"                  $die_width $die_height] \
    [format "%-28s %10.1f %%"  "utilization of the netlist" [expr {100 * $utilization}]]]
file mkdir $floor_dir
set report [open $floor_dir/$design.floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts "floorplan: [join $lines "\nfloorplan: "]"

save_stage $floor_dir floorplan
