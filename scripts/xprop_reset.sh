#!/bin/bash
# ============================================================================
# xprop_reset.sh  Four-state check of control outputs after reset
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build_dir=${XPROP_BUILD_DIR:-build/xprop}
simulate=${SIM_FOUR_STATE:-tools/sim_four_state.sh}
seed=${XPROP_SEED:-1}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$build_dir"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# RTL_FILES comes from make, else from the design description.
if [ -z "${RTL_FILES:-}" ]; then
    RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

# The kit cells behind the wrappers and the macro take their simulation
# models from the kit and from rtl/models.
source_list=$build_dir/sources.f
{
    printf '%s\n' $RTL_FILES
    printf '%s\n' rtl/models/*.sv
    printf -- '-v %s\n' "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v
    echo tests/xprop/secchiara_dmc_xprop_tb.sv
} > "$source_list"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
log=$build_dir/xprop.log
status=0
"$simulate" "$source_list" secchiara_dmc_xprop_tb "$log" "$seed" || status=$?

grep 'XPROP' "$log" | head -n 40 || true
if [ "$status" -ne 0 ] || ! grep -q '^XPROP PASS' "$log"; then
    echo "xprop_reset: FAIL (exit $status), log in $log"
    exit 1
fi
echo "xprop_reset: PASS"
