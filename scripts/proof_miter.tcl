# ============================================================================
# proof_miter.tcl  Miter of two proof netlists, written as AIGER
# ============================================================================

set out_dir $::env(PROOF_DIR)

yosys read_json $out_dir/gold/harness.json
yosys rename $::env(TOP) gold
yosys read_json $out_dir/gate/harness.json
yosys rename $::env(TOP) gate

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------
yosys miter -equiv -flatten -make_outcmp gold gate miter
yosys hierarchy -top miter
yosys opt_clean
yosys check -assert
yosys zinit -all
yosys delete t:\$scopeinfo
yosys techmap
yosys aigmap
yosys opt_clean
yosys tee -o $out_dir/miter_stat.txt stat

# ----------------------------------------------------------------------------
# AIGER
# ----------------------------------------------------------------------------
# The proof reads the trigger alone. The port comparisons, inverted after
# writing, name the pins of a counterexample.
yosys design -save miter
yosys delete -output w:cmp_*
yosys opt_clean
yosys write_aiger -zinit -map $out_dir/miter.map $out_dir/miter.aig

yosys design -load miter
yosys delete -output w:trigger
yosys opt_clean
yosys write_aiger -zinit -map $out_dir/ports.map $out_dir/ports_equal.aig
