#!/bin/bash
# ============================================================================
# sim_scan.sh  Four-state gate-level simulation of the scan shift
# ============================================================================

set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: sim_scan.sh SOURCE_LIST TOP LOG SEED" >&2
    exit 2
fi
source_list=$1
top=$2
log=$3
seed=$4

# Cells run on their logic alone, without delays or timing checks. The
# netlist carries no time unit of its own.
poppy sim -f "$source_list" --top "$top" --seed "$seed" --threads 4 --build-threads 4 \
    -nospecify --timescale 1ns/1ps > "$log" 2>&1
