# ============================================================================
# flat.sdc  The block's own constraints in the flat parent, in ps and fF
# ============================================================================
# Read after trial.sdc when the block is its netlist. The model held these;
# the netlist needs them from the block's functional constraints: 5% of
# OCV on every cell (the stand-ins already have it), 10% on the register
# file macro, the crossings' 20 ps of pin-to-pin skew, and the functional
# mode on the block's scan pins, which the parent leaves open.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

set macro_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late  1.10 -cell_check $macro_cells

set_clock_uncertainty -setup 55 -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_clock_uncertainty -setup 55 -from [get_clocks csr_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  28 -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_clock_uncertainty -hold  28 -from [get_clocks csr_clk]  -to [get_clocks core_clk]

set_case_analysis 0 [get_pins u_block/scan_mode]
set_case_analysis 0 [get_pins u_block/scan_en]
