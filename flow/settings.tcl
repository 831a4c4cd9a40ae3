# ============================================================================
# settings.tcl  Layout settings of secchiara_dmc by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design       $::env(TOP)
set platform_dir $::env(PLATFORM_DIR)
set floor_dir    $::env(BUILD_DIR)/floor
set place_dir    $::env(BUILD_DIR)/place

set lef_files [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(MACRO_LEF)]

# The macro view is in ns, so it is read after the cell libraries, which
# set the time unit to ps.
set slow_liberty_files [list {*}$::env(LIB_FILES_SLOW) $::env(MACRO_LIB)]

set stage_threads 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name          asap7sc7p5t
set target_utilization 0.52
set aspect_ratio       3.0
set core_margin        2.16
set macro_master       $::env(MACRO_NAME)
set macro_count        20

# Cell area after the scan swap, in um2, from which the outline is derived.
# An empty value measures the netlist. The figure is frozen with the RTL.
set frozen_cell_area   12407.7

# Utilization as the plan defines it, (cell area after scan + macro
# footprints) / core area, must stay within this band before placement.
set utilization_band   {0.47 0.57}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set north_layers    {M5 M7}
set west_layers     {M4 M6}
set north_pin_size  {M5 {0.024 0.240} M7 {0.032 0.240}}
set west_pin_size   {M4 {0.240 0.024} M6 {0.240 0.032}}

# Neighboring pins alternate between two layers, so each layer carries a
# pin every 0.384 um, a whole number of tracks on M4 to M7. What is left of
# the north edge is shared out between the interfaces.
set pin_pitch       0.192

# West pins rise from the middle of the core edge, so that the clock pins
# sit where the clock trunk starts.
set west_start      0.5

# North interfaces west to east, ports in header order, bits LSB first
set north_interfaces {
    axi_read_address  {s_axi_arvalid s_axi_arready s_axi_arid s_axi_araddr s_axi_arlen
                       s_axi_arsize s_axi_arburst s_axi_arqos}
    axi_write_address {s_axi_awvalid s_axi_awready s_axi_awid s_axi_awaddr s_axi_awlen
                       s_axi_awsize s_axi_awburst}
    axi_write_data    {s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb s_axi_wlast}
    axi_read_data     {s_axi_rvalid s_axi_rready s_axi_rid s_axi_rdata s_axi_rresp
                       s_axi_rlast}
    axi_write_reply   {s_axi_bvalid s_axi_bready s_axi_bid s_axi_bresp}
    backend_command   {be_cmd_valid be_cmd_ready be_cmd_write be_cmd_addr be_cmd_tag
                       be_cmd_class}
    backend_write     {be_wd_valid be_wd_ready be_wd_data be_wd_strb be_wd_last}
    backend_read      {be_rd_valid be_rd_ready be_rd_data be_rd_tag be_rd_last}
}

# West groups south to north
set west_groups {
    clocks  {core_clk csr_clk scan_clk}
    resets  {core_rst_n csr_rst_n}
    test    {scan_mode scan_en scan_in scan_out}
    control {s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_wvalid s_axil_wready
             s_axil_wdata s_axil_wstrb s_axil_bvalid s_axil_bready s_axil_bresp
             s_axil_arvalid s_axil_arready s_axil_araddr s_axil_rvalid s_axil_rready
             s_axil_rdata s_axil_rresp}
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The bank number is the first number after "bank" in the instance name.
set bank_pattern   {bank\D*(\d+)}
set bank_count     4
set macro_halo     1.08
set channel_mouth  4.32

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M8 carries no signal, so its pins are packed twice as close as M7's straps.
# Layer     width  pitch  offset
set grid_straps {
    M5      0.120   5.760  1.440
    M6      0.288   7.560  1.080
    M7      0.544  21.600  5.400
    M8      1.600  10.800  2.700
}
set rail_width        0.018

# Straps over each macro, from its M4 supply bars up to the M8 pins
# Layer     width  pitch  offset
set macro_straps {
    M5      0.120   2.880  0.720
    M6      0.288   2.880  0.720
    M7      0.544   4.320  1.080
}

# Vias from M6 up keep 46 nm between cuts, which the drawn rules ask for.
set upper_cut_pitch   0.078

# The kit gives M8 and M9 no resistance, so the extraction rules' values
# are set for the grid checks.
set upper_layer_rc    {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port scan_en
set plain_flop       {^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$}
set scan_flop        {SDF\1x\2_\3}

# The three stages of each reset synchronizer stay plain flops.
set unscanned_flops  {reset[^.]*\.stage_[0-9]}
set unscanned_count  6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_threads      8
set place_density      0.60
set min_signal_layer   M2
set max_signal_layer   M7
set report_path_count  10

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The constraints' derates, which the timing model leaves out of its
# clock-to-output and clock tree arcs
set view_late_derate  1.05
set view_early_derate 0.95

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set picture_width       1200
set picture_density_bin 5.4
