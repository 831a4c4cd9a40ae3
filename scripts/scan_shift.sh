#!/bin/bash
# ============================================================================
# scan_shift.sh  Shift simulation through the stitched scan chains
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:-build/finish/secchiara_dmc.final.v}
chain_table=${SCAN_CHAINS:-build/place/scan_chains.tsv}
build_dir=${SCAN_BUILD_DIR:-build/scan}
simulate=${SIM_SCAN:-tools/sim_scan.sh}
seed=${SCAN_SEED:-1}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for input in "$netlist" "$chain_table"; do
    if [ ! -s "$input" ]; then
        echo "scan_shift: FAIL, $input is missing"
        exit 1
    fi
done
mkdir -p "$build_dir"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models the RVT cells only, tap and fill cells included. The
# netlist also holds LVT and SLVT cells, which share their logic, so each
# model is copied under the other two names.
kit_files=("$kit_models"/asap7sc7p5t_*_RVT_TT_*.v "$kit_models"/empty.v)
for flavour in L SL; do
    mkdir -p "$build_dir/models/$flavour"
    for model in "${kit_files[@]}"; do
        copy=$build_dir/models/$flavour/$(basename "$model")
        if [ ! -s "$copy" ] || [ "$model" -nt "$copy" ]; then
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$copy"
        fi
    done
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
source_list=$build_dir/scan_shift.f
{
    echo "$netlist"
    echo rtl/models/fakeregfile_64x64.sv
    printf -- '-v %s\n' "${kit_files[@]}" "$build_dir"/models/*/*.v
    echo tests/scan/scan_shift_tb.sv
    echo "+chains=$chain_table"
} > "$source_list"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
log=$build_dir/scan_shift.log
status=0
start=$(date +%s)
"$simulate" "$source_list" scan_shift_tb "$log" "$seed" || status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(chain|SCAN)' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log"; then
    echo "scan_shift: FAIL (exit $status, $seconds s), log in $log"
    exit 1
fi
echo "scan_shift: PASS ($seconds s)"
