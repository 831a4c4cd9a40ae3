# ============================================================================
# proof_read.tcl  One design of a mutant proof, boxes as ports
# ============================================================================

set top      $::env(TOP)
set kit_dir  $::env(LIB_DIR)
set boxes    $::env(PROOF_BOXES)

# ----------------------------------------------------------------------------
# Kit cells and macro
# ----------------------------------------------------------------------------
# The wrappers' inverters and AND-OR cells take their functions from the
# kit's Liberty. The clock gate and the macro stay cells, because the harness
# folds the first and the second is a box.
yosys read_liberty -ignore_miss_func $kit_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
yosys read_liberty -ignore_miss_func $kit_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
yosys read_liberty -lib $kit_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
yosys read_liberty -lib $::env(MACRO_LIB)

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
set box_args {}
foreach box $boxes {
    lappend box_args --blackboxed-module $box
}
yosys read_slang --top $top {*}$box_args {*}$::env(PROOF_RTL_FILES)
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys opt_expr
yosys opt_clean

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------
yosys delete -port $top/scan_mode $top/scan_en
yosys connect -set scan_mode 1'b0
yosys connect -set scan_en 1'b0
yosys opt_expr
yosys opt_clean

# Where the RTL leaves a bit open (an index past an array, a case without a
# match), both designs read 0.
yosys setundef -zero

# ----------------------------------------------------------------------------
# Boxes to ports
# ----------------------------------------------------------------------------
# The macro is a box in every cut. Each box pin becomes a port of the same
# name in both designs, so the miter shares the box outputs and compares the
# box inputs.
yosys expose -evert {*}[lmap box [concat $boxes $::env(MACRO_NAME)] {string cat t:$box}]
yosys dffunmap
yosys delete t:\$scopeinfo
yosys opt_clean
yosys check -assert
yosys tee -o $::env(PROOF_STAT) stat
yosys select $top
yosys write_json -selected $::env(PROOF_JSON)
