# ============================================================================
# shift.sdc  Scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan mode is held high by the tester, so the clock muxes pass scan_clk to
# both trees and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is held high while shifting, so every flop loads its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 25 [get_ports s_axi_*  -filter "direction == output"]
set_load 5  [get_ports be_*     -filter "direction == output"]
set_load 10 [get_ports s_axil_* -filter "direction == output"]
set_load 10 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Tester interface
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# The tester drives every input and strobes every output within 40% of the
# shift period. Functional pins are held or ignored, but keep the same budget.
set tester_inputs [get_ports {scan_in* core_rst_n csr_rst_n s_axi_* s_axil_* be_*} -filter "direction == input"]

set_input_delay  {*}$scan_edge -max 4000 $tester_inputs
set_input_delay  {*}$scan_edge -min 0    $tester_inputs
set_output_delay {*}$scan_edge -max 4000 [all_outputs]
set_output_delay {*}$scan_edge -min 0    [all_outputs]
