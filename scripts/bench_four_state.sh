#!/bin/bash
# ============================================================================
# bench_four_state.sh  Every bench run in four-state simulation
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: bench_four_state.sh DESIGN_JSON OUT_DIR" >&2
    exit 2
fi
design=$1
out_dir=$2
simulate=${SIM_FOUR_STATE:-tools/sim_four_state.sh}
seed=${BENCH_SEED:-1}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

rm -rf "$out_dir"
mkdir -p "$out_dir"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The design description names the RTL, the model and the bench from the
# repository root. The macro and the kit cells behind the wrappers take the
# models that the four-state reset check uses.
design_root=$(dirname "$(realpath "$design")")
python3 - "$design" "$design_root" "$out_dir" <<'EOF'
import json
import os
import sys

design_file, root, out_dir = sys.argv[1:4]
design = json.load(open(design_file))


def located(name):
    return os.path.abspath(name)


sources = [located(name) for name in design["files"]]
models = os.path.join(root, "rtl", "models")
sources += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".sv"))
sources += [located(name) for name in design["bench"]["files"]]
with open(os.path.join(out_dir, "sources.f"), "w") as listing:
    listing.write("\n".join(sources) + "\n")
with open(os.path.join(out_dir, "runs.txt"), "w") as runs:
    runs.write("\n".join(design["bench"]["plusargs"]) + "\n")
top = design["bench"]["top"]
with open(os.path.join(out_dir, "top.txt"), "w") as top_file:
    top_file.write(top + "\n")
EOF
printf -- '-v %s\n' "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v >> "$out_dir/sources.f"
top=$(cat "$out_dir/top.txt")

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only on exit 0 with its BENCH PASS line and no error line.
passed=0
failed=0
number=0
while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    number=$((number + 1))
    log=$out_dir/run_$number.log
    status=0
    # shellcheck disable=SC2086
    "$simulate" "$out_dir/sources.f" "$top" "$log" "$seed" $plusargs || status=$?
    errors=$(grep -c '^ERROR' "$log" || true)
    if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && grep -q 'BENCH PASS' "$log"; then
        passed=$((passed + 1))
        echo "pass  $plusargs"
    else
        failed=$((failed + 1))
        echo "FAIL  $plusargs: exit $status, $errors errors, log in $log"
        grep -m 3 '^ERROR' "$log" || true
    fi
done < "$out_dir/runs.txt"

if [ "$number" -eq 0 ]; then
    echo "bench_four_state: FAIL, the design description lists no bench run"
    exit 1
fi
echo "bench_four_state: $passed passed, $failed failed"
test "$failed" -eq 0
