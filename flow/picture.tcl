# ============================================================================
# picture.tcl  Image of the placed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_def $place_dir/$design.placed.def

# At this width single cells fall under a pixel and are not drawn, so the
# picture shows the placement density over the macros and pins.
gui::set_heatmap Placement GridX $picture_density_bin
gui::set_heatmap Placement GridY $picture_density_bin
gui::set_heatmap Placement rebuild

save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $place_dir/$design.placed.png
