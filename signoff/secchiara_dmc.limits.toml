# Secchiara-DMC, flat block: limits of the specification

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                     # static drop on each supply net

[routing]
top_layer = "M7"                    # signals and clocks on M1 to M7

# Clocks by mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["csr_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode
[[timing.port]]
name      = ["s_axi_*"]             # AXI4 slave, bridge 150 um away
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.560]
load_ff   = 25

[[timing.port]]
name      = ["be_*"]                # channel back end, abutted
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
load_ff   = 5

[[timing.port]]
name      = ["s_axil_*"]            # AXI4-Lite, timed on csr_clk
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Throughput, one 256-bit beat per cycle each way
[[goal]]
figure = "bench_read_gbps"
min    = 25.6

[[goal]]
figure = "bench_write_gbps"
min    = 25.6

# Outline fixed at RTL freeze: 52% starting utilization, 3:1, north edge long
# (core 314.010 x 104.760 um, die 318.330 x 109.080 um)
[[goal]]
figure = "die_area_um2"
max    = 34724
