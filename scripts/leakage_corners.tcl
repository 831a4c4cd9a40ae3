# ============================================================================
# leakage_corners.tcl  Leakage of the block at one corner
# ============================================================================
# The sign-off power check measures the block at TT only. This session reads
# one corner's libraries alone, the final database and its extraction, and
# prints the leakage of each group of the power report, in mW. Leakage
# does not depend on the activity, so none is read. The register file has a
# typical view only, which serves at every corner, so its figure is the
# same at each.
#
# Environment:
#   CHECK_DB      final database of the layout
#   CHECK_SPEF    its parasitics
#   LEAK_CORNER   slow, typical or fast
#   LEAK_OUT      file that receives the corner's line
#
# It exits 1 if the power report lacks a group or a figure.

source [file join [file dirname [info script]] .. flow checks.tcl]

set corner $::env(LEAK_CORNER)
set libraries [dict create slow $::env(LIB_FILES_SLOW) typical $::env(LIB_FILES_TYPICAL) \
    fast $::env(LIB_FILES_FAST)]
if {![dict exists $libraries $corner]} {
    puts "leakage: FAIL no corner $corner"
    exit 1
}

set_thread_count $::env(THREADS)
foreach liberty [list {*}[dict get $libraries $corner] $::env(MACRO_LIB)] {
    read_liberty $liberty
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef $::env(CHECK_SPEF)

tee -variable power_report {report_power}

# The group rows hold internal, switching, leakage and total power in W.
set figures [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_report -> internal switching leakage total]
        || ![string is double -strict $leakage]} {
        puts "leakage: FAIL no leakage figure of the group $group in the power report"
        exit 1
    }
    dict set figures $group [expr {$leakage * 1e3}]
}
set cells [expr {[dict get $figures Sequential] + [dict get $figures Combinational] + [dict get $figures Clock]}]

set line [format "%-8s cells %7.3f mW (sequential %.3f, combinational %.3f, clock %.3f)  macros %7.3f mW  total %7.3f mW" \
    $corner $cells [dict get $figures Sequential] [dict get $figures Combinational] [dict get $figures Clock] \
    [dict get $figures Macro] [dict get $figures Total]]
set out [open $::env(LEAK_OUT) w]
puts $out $line
close $out
puts "leakage: $line"
exit 0
