# ============================================================================
# secchiara_dmc_eco.toml  sign-off configuration of the release 1.1 ECO
# ============================================================================

include = "signoff/secchiara_dmc.limits.toml"
name    = "secchiara_dmc-eco"
design  = "$build/eco/src/design.json"
patience = 3

related_clocks = [["core_clk", "csr_clk"]]

# A copy of the build folder can be judged with -D build=FOLDER
[vars]
build = "build"

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------
[files]
synth = "$build/eco/synth/secchiara_dmc.v"
def   = "$build/eco/route/secchiara_dmc.final.def"
gds   = "$build/eco/route/secchiara_dmc.gds"

# ----------------------------------------------------------------------------
# Frozen 1.0 layout
# ----------------------------------------------------------------------------
# The three removed cells are the old read-data select of EVENTS bit 4,
# which the new select replaces. The three added registers hang on existing
# clock leaves.
[frozen]
start  = "$build/route/secchiara_dmc.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_089754_", "_089755_", "_089756_",
          "u_regfile.events[4]$_DFF_P_",
          "u_starved_grant_hold.event_delayed$_SDFF_PP0_",
          "u_starved_grant_hold.event_out$_SDFF_PP0_"]
reason = "the patch plan leaves the three cells of the old s_axil_rdata[4] select without loads, and the new registers of EVENTS.starved_grant join the clock tree"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# The synthesized change is 19 logic cells and 3 registers, and 3 cells of
# the 1.0 layout fall dead. It taps 32 nets of the 1.0 layout, and a far tap
# takes one buffer beside its driver, so at most 32 more cells are added.
[[goal]]
figure = "cells_added"
max    = 54

[[goal]]
figure = "cells_removed"
max    = 3

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers and loads beyond the specification's budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name   = ["s_axi_*"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = ["be_*"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["s_axil_*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Idle chain ends in the functional mode
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Tester budget in shift, 40% of the scan_clk period
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 25

[[timing.port]]
name      = ["be_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = ["*"]
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's own model of this register file has other pin names, so the
# project's behavioural model stands in for it.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The specification's 2 mW at full load is added to each macro instance on
# top of the internal power tables of its typical-only view, so macro power
# and the drop that follows from it are estimates on the high side.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
macro_mw = { fakeregfile_64x64 = 2.0 }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout stages"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["be_rd_tag", "be_rd_last", "s_axi_wlast"]
reason = "the back end returns reads in command order two beats at a time and W beats are counted from AWLEN, so the tag, last and WLAST carry nothing the block needs"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so the byte offset of an AXI4-Lite address selects nothing"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register file answers every access OKAY, unlisted addresses included"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own three-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the pins drive the resets directly"
