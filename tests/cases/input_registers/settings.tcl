# ============================================================================
# settings.tcl  North interfaces of the input trace test netlists
# ============================================================================

set north_interfaces {
    backend_read {be_rd_valid be_rd_ready be_rd_data}
}
