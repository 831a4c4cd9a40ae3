#!/bin/bash
# ============================================================================
# random_start.sh  Bench runs of the RTL from random start states
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build_dir=${RANDOM_START_BUILD_DIR:-${BUILD_DIR:-build}/random_start}
simulate=${SIM_RANDOM_START:-tools/sim_random_start.sh}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
run_limit_s=${RANDOM_START_LIMIT_S:-60}

starts=(random:1 random:2 random:3 random:4 random:5 random:6 ones)
tests=(forward reset_core)

mkdir -p "$build_dir"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# RTL_FILES comes from make, else from the design description, which
# DESIGN_JSON may name for a patched copy of the design.
design_file=${DESIGN_JSON:-design.json}
if [ -z "${RTL_FILES:-}" ]; then
    RTL_FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
fi
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")

source_list=$build_dir/sources.f
{
    printf '%s\n' $RTL_FILES
    printf '%s\n' rtl/models/*.sv
    printf -- '-v %s\n' "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v
    printf '%s\n' $bench_files
} > "$source_list"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run gets its own wall-clock limit, and a run that hits it fails.
passed=0
failed=0
for start in "${starts[@]}"; do
    for test in "${tests[@]}"; do
        log=$build_dir/${start/:/_}_$test.log
        status=0
        begin=$(date +%s)
        output=$(timeout --kill-after=10 "$run_limit_s" \
            "$simulate" "$source_list" secchiara_dmc_tb secchiara_dmc "$start" "$log" "+test=$test" 2>&1) \
            || status=$?
        seconds=$(( $(date +%s) - begin ))

        verdict=PASS
        if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
            verdict="FAIL (time-out after $run_limit_s s)"
        elif [ "$status" -ne 0 ]; then
            verdict="FAIL (exit $status)"
        elif grep -q '^BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
            verdict="FAIL (no BENCH PASS)"
        fi
        printf '%-10s %-11s %4d s  %s\n' "$start" "$test" "$seconds" "$verdict"
        if [ -n "$output" ]; then
            sed 's/^/    /' <<< "$output"
        fi

        if [ "$verdict" = PASS ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "random_start: FAIL ($passed passed, $failed failed), logs in $build_dir"
    exit 1
fi
echo "random_start: PASS ($passed runs)"
