# ============================================================================
# secchiara_dmc_1_3.toml  sign-off configuration of release 1.3
# ============================================================================

include = "signoff/secchiara_dmc.limits.toml"
name    = "secchiara_dmc-1.3"
design  = "design.json"
patience = 3

related_clocks = [["core_clk", "csr_clk"]]

# A copy of the build folder can be judged with -D build=FOLDER
[vars]
build = "build"

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------
[files]
synth = "$build/synth/secchiara_dmc.v"
def   = "$build/spares/route/secchiara_dmc.final.def"
gds   = "$build/spares/route/secchiara_dmc.gds"

# ----------------------------------------------------------------------------
# Frozen outline and pins of release 1.2
# ----------------------------------------------------------------------------
# The layout is new, so only what the parent sees is kept: the 1.2 layout
# is rebuilt from its own commit (flow/reference.mk).
[frozen]
start  = "$build/reference/src/build/spares/route/secchiara_dmc.final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the parent places release 1.3 in the place and with the pins of release 1.2"

# ----------------------------------------------------------------------------
# Hold margin for the parent
# ----------------------------------------------------------------------------
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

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
