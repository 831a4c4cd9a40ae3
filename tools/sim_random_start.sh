#!/bin/bash
# ============================================================================
# sim_random_start.sh  Simulation from a drawn two-state start
# ============================================================================

set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: sim_random_start.sh SOURCE_LIST TOP DESIGN START LOG [PLUSARG ...]" >&2
    echo "       START is random:SEED or ones" >&2
    exit 2
fi
source_list=$1
top=$2
design=$3
start=$4
log=$5
shift 5

case $start in
    random:[0-9]*) draw=$start; seed=${start#random:} ;;
    ones)          draw=1;      seed=1 ;;
    *)             echo "sim_random_start: unknown start $start" >&2; exit 2 ;;
esac

# Every variable of the design and the instances below it starts from the
# draw. Initial blocks and declaration values still act after it.
status=0
poppy sim -f "$source_list" --top "$top" --seed "$seed" \
    --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" \
    -nospecify --timescale 1ns/1ps \
    --two-state="$draw" --two-state-module "$design" \
    "$@" > "$log" 2>&1 || status=$?

# Errors and failed assertions
grep -E -A1 '^(ERROR|FATAL):' "$log" | head -n 12 || true
if [ "$status" -eq 0 ] && grep -qE '^(ERROR|FATAL):' "$log"; then
    status=1
fi

# A run that ignored the draw would start from x and prove nothing
if ! grep -q -- '--two-state is a trial' "$log"; then
    echo "sim_random_start: no two-state start reported in $log"
    [ "$status" -ne 0 ] || status=3
fi
exit "$status"
