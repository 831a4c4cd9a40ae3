# ============================================================================
# trial.sdc  Parent constraints of the placement trial, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The stand-ins' clock port carries core_clk too. The block's clock ports
# are propagated, so its clock pins see the edge after the parent's short
# wire and its model adds the block's own insertion. Were they ideal, the
# model's clock pins would be moved early by its clock tree path and the
# block's registers would sit at the ideal edge. The stand-ins' branch
# stays ideal, with the latency that the timing script sets, because its
# routed net has no tree.
create_clock -name core_clk -period 1250 -waveform {0 625}  [get_ports {core_clk standin_clk}]
create_clock -name csr_clk  -period 2500 -waveform {0 1250} [get_ports csr_clk]
set_propagated_clock [get_ports {core_clk csr_clk}]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The block's model already holds the block's 5% of OCV, so only the
# stand-ins and the parent's wires are derated here.
set standins [get_cells {bridge_* backend_*}]
set_timing_derate -early 0.95 -cell_delay $standins
set_timing_derate -late  1.05 -cell_delay $standins
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
