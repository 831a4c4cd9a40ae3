# ============================================================================
# power.tcl  Rails, M5 and M6 mesh, M8 supply pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_thread_count $stage_threads
read_db $floor_dir/$design.tapcell.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core_grid -starts_with POWER -pins M8

add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset} $grid_straps {
    add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch $upper_cut_pitch

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width. Fine M5
# straps over each macro cross every bar. The macros draw four times the
# current density of the logic, so each one also gets its own M6 and M7
# straps up to the M8 pins, in place of the core's sparser ones.
define_pdn_grid -macro -name macro_grid -cells $macro_master -starts_with POWER \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
foreach {layer width pitch offset} $macro_straps {
    add_pdn_stripe -grid macro_grid -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
add_pdn_connect -grid macro_grid -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid macro_grid -layers {M7 M8} -cut_pitch $upper_cut_pitch

pdngen

check_supplies

save_stage $floor_dir power
