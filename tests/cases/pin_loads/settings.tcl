# ============================================================================
# settings.tcl  North interfaces of the pin load test models
# ============================================================================

set north_interfaces {
    backend_command {be_cmd_valid be_cmd_ready be_cmd_tag}
    backend_read    {be_rd_valid be_rd_ready be_rd_data}
}
