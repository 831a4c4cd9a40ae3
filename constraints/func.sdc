# ============================================================================
# func.sdc  Functional mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1250 -waveform {0 625}  [get_ports core_clk]
create_clock -name csr_clk  -period 2500 -waveform {0 1250} [get_ports csr_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The csr_clk pin may sit up to 20 ps either side of core_clk, since the SoC
# divider stands between the two pins. Crossings therefore carry 20 ps more
# than the clock uncertainty in both directions, for setup and hold.
set_clock_uncertainty -setup 55 -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_clock_uncertainty -setup 55 -from [get_clocks csr_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  28 -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_clock_uncertainty -hold  28 -from [get_clocks csr_clk]  -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan mode is held low outside test, which selects the functional clocks
# and the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is held low outside test, so every flop loads its data input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macro has a typical view only, so its arcs get 10% either
# way in place of the 5% of the cells. Its setup and hold checks both grow by
# 10%, since a smaller check would only help.
set macro_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late  1.10 -cell_check $macro_cells

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set axi_inputs   [get_ports s_axi_*  -filter "direction == input"]
set axi_outputs  [get_ports s_axi_*  -filter "direction == output"]
set be_inputs    [get_ports be_*     -filter "direction == input"]
set be_outputs   [get_ports be_*     -filter "direction == output"]
set axil_inputs  [get_ports s_axil_* -filter "direction == input"]
set axil_outputs [get_ports s_axil_* -filter "direction == output"]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 25 $axi_outputs
set_load 5  $be_outputs
set_load 10 $axil_outputs
set_load 10 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# AXI4 slave, bridge 150 um away
set_input_delay  {*}$core_edge -max 625 $axi_inputs
set_input_delay  {*}$core_edge -min 0   $axi_inputs
set_output_delay {*}$core_edge -max 560 $axi_outputs
set_output_delay {*}$core_edge -min 0   $axi_outputs

# Channel back end, abutted
set_input_delay  {*}$core_edge -max 450 $be_inputs
set_input_delay  {*}$core_edge -min 0   $be_inputs
set_output_delay {*}$core_edge -max 450 $be_outputs
set_output_delay {*}$core_edge -min 0   $be_outputs

# Scan chain ends, unused in this mode
set_input_delay  {*}$core_edge -max 625 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0   [get_ports scan_in*]
set_output_delay {*}$core_edge -max 625 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# csr_clk interfaces
# ----------------------------------------------------------------------------
set csr_edge [at_mean_arrival csr_clk]

# AXI4-Lite slave
set_input_delay  {*}$csr_edge -max 1250 $axil_inputs
set_input_delay  {*}$csr_edge -min 0    $axil_inputs
set_output_delay {*}$csr_edge -max 1250 $axil_outputs
set_output_delay {*}$csr_edge -min 0    $axil_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset pin is asynchronous and reaches only the first stage of its
# synchronizer. The zero input delay only gives the path a clock to start
# from, so that the layout's constraint check counts it as timed. The bound
# that counts is the set_max_delay below.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock csr_clk  0 [get_ports csr_rst_n]

# The core_rst_n wire is bounded to one core_clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
# The core_rst_n pin may change at any time, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# The csr_rst_n wire is bounded to one csr_clk period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports csr_rst_n]
# The csr_rst_n pin may change at any time, so it has no hold check.
set_false_path -hold -from [get_ports csr_rst_n]
