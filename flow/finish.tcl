# ============================================================================
# finish.tcl  Fill, final checks and the hand-off views
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set route_dir  $::env(BUILD_DIR)/route
set finish_dir $::env(BUILD_DIR)/finish
set final_def  $route_dir/$design.final.def

set_thread_count $stage_threads
file mkdir $finish_dir

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# The timing model puts the constraints' derates into its setup and hold
# arcs, but leaves them out of its clock-to-output and clock tree arcs.
# Those are scaled here, the late arcs by the late derate and the early
# ones, which carry an sdf_cond, by the early derate. Transitions stay.
proc derate_output_arcs {file late early} {
    set input [open $file]
    set lines [split [read $input] \n]
    close $input

    set output {}
    set group  {}
    set indent ""
    foreach line $lines {
        if {$indent eq "" && [regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
            set group [list $line]
            continue
        }
        if {$indent eq ""} {
            lappend output $line
            continue
        }
        lappend group $line
        if {$line ne "$indent\}"} {
            continue
        }

        set text [join $group \n]
        set factor 1.0
        if {[regexp {timing_type : (rising_edge|max_clock_tree_path|min_clock_tree_path);} $text -> type]} {
            if {$type eq "min_clock_tree_path" || ($type eq "rising_edge" && [string match *sdf_cond* $text])} {
                set factor $early
            } else {
                set factor $late
            }
        }
        set in_delay 0
        foreach group_line $group {
            if {[regexp {^\s*cell_(rise|fall)\(} $group_line]} {
                set in_delay 1
            } elseif {$in_delay && [regexp {^\s*\}$} $group_line]} {
                set in_delay 0
            } elseif {$in_delay && $factor != 1.0} {
                regsub -all {[0-9]+\.?[0-9]*} $group_line {[format %.2f [expr {\0 * $factor}]]} scaled
                set group_line [subst -nobackslashes -novariables $scaled]
            }
            lappend output $group_line
        }
        set indent ""
    }

    set file_out [open $file w]
    puts -nonewline $file_out [join $output \n]
    close $file_out
}
# A view is written in a session of its own, with that corner's libraries
# alone. The constraints lose their set_driving_cell lines first, because
# the view would otherwise count the slow library's port driver into every
# arc and show the integrator's hold better than it is.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set corner_libraries [dict create \
        slow    $::env(LIB_FILES_SLOW) \
        typical $::env(LIB_FILES_TYPICAL) \
        fast    $::env(LIB_FILES_FAST)]
    foreach liberty [list {*}[dict get $corner_libraries $corner] $::env(MACRO_LIB)] {
        read_liberty $liberty
    }
    read_db $finish_dir/$design.final.odb

    set original [open $::env(SDC_FUNC)]
    set view_sdc [open $finish_dir/view_$corner.sdc w]
    foreach line [split [read $original] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $view_sdc $line
        }
    }
    close $original
    close $view_sdc

    # The view's wires are those of the open extractor with sign-off's
    # settings, because the layout tool's own extraction holds 8% more
    # capacitance than sign-off's.
    set ::clock_tree_built 1
    read_constraints $finish_dir/view_$corner.sdc
    read_spef $finish_dir/$design.extracted.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design \
        $finish_dir/${design}_$corner.lib
    derate_output_arcs $finish_dir/${design}_$corner.lib $view_late_derate $view_early_derate
    exit 0
}

# ----------------------------------------------------------------------------
# Modes, corners and design
# ----------------------------------------------------------------------------
# Both modes are timed at both corners. The macro has one typical view,
# which serves at both.
set slow_libraries [list {*}$::env(LIB_FILES_SLOW) $::env(MACRO_LIB)]
set fast_libraries [list {*}$::env(LIB_FILES_FAST) $::env(MACRO_LIB)]
define_corners slow fast
foreach liberty $slow_libraries {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_libraries {
    read_liberty -corner fast $liberty
}
read_db $route_dir/$design.eco.odb

set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries
read_constraints $::env(SDC_SHIFT)
set_mode func

source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every gap in the rows gets a filler, so that the wells and rails run
# unbroken. A gap takes the flavour of its neighbours, so fillers of all
# three are offered. The taps stay where they are.
set filler_cells {}
foreach flavour {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

filler_placement $filler_cells
global_connect

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
# Faults that make the layout unusable stop the flow. Rule markers and
# timing are reported for sign-off, which judges them.
check_placement -verbose
check_supplies

set faults {}
set unplaced 0
set unrouted 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unplaced > 0} {
    lappend faults "$unplaced instances are not placed"
}
if {$unrouted > 0} {
    lappend faults "$unrouted nets have no wires"
}

set antennas [check_antennas -report_file $finish_dir/antenna.rpt]
if {$antennas > 0} {
    lappend faults "$antennas antenna violations, see $finish_dir/antenna.rpt"
}

drt::check_drc -output_file $finish_dir/drc.rpt
set markers 0
set drc_report [open $finish_dir/drc.rpt]
foreach line [split [read $drc_report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc_report

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $finish_dir/$design.spef
read_spef $finish_dir/$design.spef

set cells     0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set lines [list \
    [format "%-24s %10d"       "cells"              $cells] \
    [format "%-24s %10.1f um2" "cell area"          $cell_area] \
    [format "%-24s %10.1f ps"  "setup WNS slow"     [sta::worst_slack -max -scene slow]] \
    [format "%-24s %10.1f ps"  "setup TNS slow"     [sta::total_negative_slack -max -scene slow]] \
    [format "%-24s %10.1f ps"  "hold WNS fast"      [sta::worst_slack -min -scene fast]] \
    [format "%-24s %10.1f ps"  "hold WNS slow"      [sta::worst_slack -min -scene slow]] \
    [format "%-24s %10.1f ps"  "shift hold WNS fast" [sta::worst_slack -min -scene shift_fast]] \
    [format "%-24s %10.1f ps"  "shift hold WNS slow" [sta::worst_slack -min -scene shift_slow]] \
    [format "%-24s %10d"       "routing markers"    $markers] \
    [format "%-24s %10d"       "antenna violations" $antennas]]
set report [open $finish_dir/$design.final.rpt w]
puts $report [join $lines \n]
close $report
puts "finish: [join $lines "\nfinish: "]"

report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} \
    > $finish_dir/$design.setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -fields {slew cap fanout} \
    > $finish_dir/$design.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $finish_dir/$design.limits.rpt

if {[llength $faults] > 0} {
    fail [join $faults "; "]
}

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Sign-off reads the DEF, and the netlist leaves out fillers and taps,
# which have no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}

write_db          $finish_dir/$design.final.odb
write_def         $final_def
write_verilog     -remove_cells $physical $finish_dir/$design.final.v
write_abstract_lef -bloat_occupied_layers $finish_dir/$design.lef

# The block's M1 is only its cells and rails, all inside the core, since
# signals start on M2. The abstract therefore obstructs M1 over the core
# alone, so that a neighbour's rows may abut the die edge with their rails.
set core [$block getCoreArea]
set core_rect [format "RECT  %.3f %.3f %.3f %.3f ;" \
    [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set lef_file [open $finish_dir/$design.lef]
set lef_text [read $lef_file]
close $lef_file
if {![regsub {(\n\s*LAYER M1 ;\n\s*)RECT[^;]*;} $lef_text "\\1$core_rect" lef_text]} {
    fail "the abstract has no M1 obstruction to bring to the core"
}
set lef_file [open $finish_dir/$design.lef w]
puts -nonewline $lef_file $lef_text
close $lef_file
write_sdc         $finish_dir/$design.sdc
