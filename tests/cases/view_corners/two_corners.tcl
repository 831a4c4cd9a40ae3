# ============================================================================
# two_corners.tcl  A fast view written with two corners loaded
# ============================================================================
# The faulty input of the corner order check: the fast timing view of the
# final database, written in a session that holds the slow and the fast
# libraries, as the view stage must not do. It reads the view stage's own
# constraints and parasitics of the fast corner.

set design     $::env(TOP)
set finish_dir $::env(BUILD_DIR)/finish

define_corners slow fast
foreach liberty [list {*}$::env(LIB_FILES_SLOW) $::env(MACRO_LIB)] {
    read_liberty -corner slow $liberty
}
foreach liberty [list {*}$::env(LIB_FILES_FAST) $::env(MACRO_LIB)] {
    read_liberty -corner fast $liberty
}
read_db $finish_dir/$design.final.odb

set ::clock_tree_built 1
read_sdc $finish_dir/view_fast.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $finish_dir/$design.extracted.spef
}
write_timing_model -corner fast -library_name ${design}_fast -cell_name $design $::env(VIEW_OUT)
exit 0
