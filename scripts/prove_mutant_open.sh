#!/usr/bin/env bash
# ============================================================================
# prove_mutant_open.sh  Mutant against the RTL at a cut, open tools
# ============================================================================
# Usage: scripts/prove_mutant_open.sh PATCH FOLDER, from the repository root,
# with the variables that the Makefile exports. Exit status 0 is a proof, 1 a
# counterexample, 2 no answer, 5 a setup error.
set -euo pipefail

patch_file=$(realpath "$1")
out_dir=$(realpath -m "$2")
wall_s=${PROOF_WALL_S:-1800}
power_up=${PROOF_POWER_UP:-zero}
export PROOF_BOXES=${PROOF_BOXES:-}
export PROOF_DIR=$out_dir

setup_error() {
    echo "$1"
    exit 5
}

rm -rf "$out_dir"
mkdir -p "$out_dir/gold" "$out_dir/gate"
start_s=$(date +%s)

# ----------------------------------------------------------------------------
# Unmutated and mutated copies of the RTL
# ----------------------------------------------------------------------------
cp --parents $RTL_FILES "$out_dir/gold"
cp --parents $RTL_FILES "$out_dir/gate"
patch --quiet --forward --strip=1 --directory="$out_dir/gate" --input="$patch_file" \
    || setup_error "$patch_file does not apply"

changed=()
for file in $RTL_FILES; do
    cmp -s "$out_dir/gold/$file" "$out_dir/gate/$file" || changed+=("$file")
done
[[ ${#changed[@]} -gt 0 ]] || setup_error "$patch_file changes no RTL file"

# A change inside a box is never read, so the proof would pass
for file in "${changed[@]}"; do
    for module in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$out_dir/gate/$file"); do
        if [[ " $PROOF_BOXES $MACRO_NAME " == *" $module "* ]]; then
            setup_error "$patch_file changes $module, which the proof boxes"
        fi
    done
done

# ----------------------------------------------------------------------------
# Proof netlists
# ----------------------------------------------------------------------------
for side in gold gate; do
    PROOF_RTL_FILES=$(printf "$out_dir/$side/%s " $RTL_FILES) \
    PROOF_JSON=$out_dir/$side/read.json PROOF_STAT=$out_dir/$side/stat.txt \
        yosys -q -l "$out_dir/$side/read.log" -c scripts/proof_read.tcl > /dev/null 2>&1 \
        || { tail -n 20 "$out_dir/$side/read.log"; setup_error "reading the $side design failed"; }

    python3 scripts/proof_harness.py "$out_dir/$side/read.json" "$out_dir/$side/harness.json" \
        --top "$TOP" --clock core_clk --half-clock csr_clk --reset core_rst_n --reset csr_rst_n \
        --reset-cycles 8 --power-up "$power_up" > "$out_dir/$side/harness.log" 2>&1 \
        || { cat "$out_dir/$side/harness.log"; setup_error "the $side harness failed"; }
done
cat "$out_dir/gold/harness.log"

yosys -q -l "$out_dir/miter.log" -c scripts/proof_miter.tcl > /dev/null 2>&1 \
    || { tail -n 20 "$out_dir/miter.log"; setup_error "the miter failed"; }

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Induction merges the registers that are equal in both designs, and PDR
# looks for the relation that is left in the time that remains.
status=0
timeout "$wall_s" yosys-abc -c "read_aiger $out_dir/miter.aig; print_stats; dprove -v -T $(( wall_s - 120 ))" \
    > "$out_dir/abc.log" 2>&1 || status=$?
grep -E "miter.*lat =|Networks are|failed in frame|Property" "$out_dir/abc.log" || true

result=2
if [[ $status -eq 0 ]] && grep -q "^Networks are equivalent" "$out_dir/abc.log"; then
    result=0
elif [[ $status -eq 0 ]] && grep -q "^Networks are not equivalent" "$out_dir/abc.log"; then
    result=1
    # Name the port that parts first
    python3 - "$out_dir/ports_equal.aig" "$out_dir/ports.aig" <<'INVERT'
import sys
data = open(sys.argv[1], "rb").read()
lines = data.split(b"\n")
header = lines[0].split()
latches, outputs = int(header[3]), int(header[4])
for index in range(1 + latches, 1 + latches + outputs):
    lines[index] = str(int(lines[index]) ^ 1).encode()
open(sys.argv[2], "wb").write(b"\n".join(lines))
INVERT
    timeout 600 yosys-abc -c "read_aiger $out_dir/ports.aig; bmc3 -F 40 -T 300" > "$out_dir/ports.log" 2>&1 || true
    index=$(sed -n 's/^Output \([0-9]*\) of miter .* was asserted in frame \([0-9]*\).*/\1 \2/p' "$out_dir/ports.log")
    if [[ -n $index ]]; then
        awk -v found="${index% *}" -v frame="${index#* }" \
            '$1 == "output" && $2 == found {sub(/^cmp_/, "", $4); print "first difference at " $4 " in cycle " frame}' \
            "$out_dir/ports.map"
    fi
fi

echo "wall time $(( $(date +%s) - start_s )) s"
echo "exit status $result"
exit "$result"
