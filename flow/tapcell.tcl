# ============================================================================
# tapcell.tcl  Row cuts around the macros, end caps and well taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_thread_count $stage_threads
read_db $floor_dir/$design.macros.odb

# The kit's tap cell also serves as the end cap.
tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Rows without a tap
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set taps  [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [$box xMin]
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr bare
    }
}
if {$bare > 0} {
    fail "$bare rows have no tap"
}
puts "taps: every one of [llength [$block getRows]] rows has a tap"

save_stage $floor_dir tapcell
