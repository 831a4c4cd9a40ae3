# ============================================================================
# eco_extract.tcl  Parasitics of one ECO repair round, as sign-off extracts
# ============================================================================
# The ECO script writes the layout of each round as a DEF and runs this in
# the open extractor, with the rules and corner of flow/extract.tcl, whose
# extraction equals the sign-off command's. The router's own extraction
# gave about 8% more wire capacitance on the 1.1 layout, so repair rounds on
# it would not see the slack that sign-off sees.
#
#   EXTRACT_DEF=IN.def EXTRACT_SPEF=OUT.spef (with the flow's settings)
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach liberty $slow_liberty_files {
    read_liberty $liberty
}
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "eco_extract: wrote $::env(EXTRACT_SPEF)"
