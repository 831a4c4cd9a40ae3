#!/usr/bin/env bash
# ============================================================================
# prove_mutant.sh  Proof of a mutant against the RTL from reset
# ============================================================================
# Usage: tools/prove_mutant.sh PATCH FOLDER, from the repository root, with
# the variables that the Makefile exports. Exit status is the checker's.
set -euo pipefail

patch_file=$(realpath "$1")
out_dir=$(realpath -m "$2")
wall_s=${MUTANT_WALL_S:-1200}
boxes=${MUTANT_BOXES:-}

rm -rf "$out_dir"
mkdir -p "$out_dir/mutant" "$out_dir/synth" "$out_dir/equiv/in"

# ----------------------------------------------------------------------------
# Mutated copy of the RTL
# ----------------------------------------------------------------------------
cp --parents $RTL_FILES "$out_dir/mutant"
patch --quiet --forward --strip=1 --directory="$out_dir/mutant" --input="$patch_file"
changed=()
for file in $RTL_FILES; do
    cmp -s "$file" "$out_dir/mutant/$file" || changed+=("$file")
done
if [[ ${#changed[@]} -eq 0 ]]; then
    echo "$patch_file changes no RTL file"
    exit 5
fi

# A change inside a box would never be synthesized, so the proof would pass
for file in "${changed[@]}"; do
    for module in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$file"); do
        if [[ " $boxes " == *" $module "* ]]; then
            echo "$patch_file changes $module, which the proof boxes"
            exit 5
        fi
    done
done

# ----------------------------------------------------------------------------
# Synthesis of the mutated copy
# ----------------------------------------------------------------------------
mutant_files=$(printf "$out_dir/mutant/%s " $RTL_FILES)
SYNTH_DIR=$out_dir/synth NETLIST=$out_dir/synth/$TOP.v RTL_FILES=$mutant_files MUTANT_BOXES=$boxes \
    gatesyn --run-record "$out_dir/synth/run.json" tools/prove_mutant_synth.tcl \
    > "$out_dir/synth/synth.log" 2>&1 \
    || { tail -n 40 "$out_dir/synth/synth.log"; exit 5; }

# ----------------------------------------------------------------------------
# Reference of the unmutated RTL
# ----------------------------------------------------------------------------
equiv_dir=$out_dir/equiv
libraries=($LIB_FILES_SLOW $MACRO_LIB)
box_args=()
for box in $boxes; do
    box_args+=(--blackbox "$box")
done

cp --parents $RTL_FILES "$equiv_dir/in"
gatesyn ref --top "$TOP" $(printf -- "--lib %s " "${libraries[@]}") \
    --boxes-by-parameters "${box_args[@]}" \
    --findings "$equiv_dir/in/reference.findings" -o "$equiv_dir/in/reference.v" \
    $(printf "$equiv_dir/in/%s " $RTL_FILES) > "$equiv_dir/reference.log" 2>&1 \
    || { tail -n 20 "$equiv_dir/reference.log"; exit 5; }

cp "$out_dir/synth/$TOP.v" "$equiv_dir/in/netlist.v"
cp -r "$out_dir/synth/stages" "$equiv_dir/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Where the RTL leaves a value open, the netlist may hold any value there
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$equiv_dir/in/reference.findings"; then
    golden_x=dont_care
fi

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$TOP|g" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@WALL@|$wall_s|" \
    -e "s|@THREADS@|$THREADS|" \
    tools/prove_mutant.yaml > "$equiv_dir/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# The checker refuses paths through links, so it runs in the real folder
status=0
(cd "$(realpath "$equiv_dir")" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h -m 1 "Verdict" "$equiv_dir/eqcheck.out" || tail -n 30 "$equiv_dir/eqcheck.out"
echo "exit status $status"
exit "$status"
