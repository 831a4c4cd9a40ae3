# ============================================================================
# extract.tcl  Extraction of the routed layout for the views
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set route_dir  $::env(BUILD_DIR)/route
set finish_dir $::env(BUILD_DIR)/finish

# The libraries set the units of the resistances below.
foreach liberty $slow_liberty_files {
    read_liberty $liberty
}
foreach lef $lef_files {
    read_lef $lef
}
read_def $route_dir/$design.final.def

# The kit's via resistances, which sign-off's extraction also uses
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $finish_dir/$design.extracted.spef
puts "extract: wrote $finish_dir/$design.extracted.spef"
