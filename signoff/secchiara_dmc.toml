# ============================================================================
# secchiara_dmc.toml  sign-off configuration of the flat block
# ============================================================================

include = "signoff/secchiara_dmc.limits.toml"
design  = "design.json"
patience = 3

related_clocks = [["core_clk", "csr_clk"]]

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/secchiara_dmc.v"
def   = "build/route/secchiara_dmc.final.def"
gds   = "build/route/secchiara_dmc.gds"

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
# Macros
# ----------------------------------------------------------------------------
# The kit's own model of this register file has other pin names, so the
# project's behavioural model stands in for it.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout stages"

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
