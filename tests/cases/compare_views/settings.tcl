# ============================================================================
# settings.tcl  Port groups of the view comparison test pair
# ============================================================================

set north_interfaces {
    backend_read {be_rd_valid be_rd_ready be_rd_data}
}

set west_groups {
    clocks {core_clk}
}
