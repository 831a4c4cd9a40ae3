#!/bin/bash
# ============================================================================
# sim_four_state.sh  Four-state simulation of one source list
# ============================================================================

set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: sim_four_state.sh SOURCE_LIST TOP LOG SEED [PLUSARG...]" >&2
    exit 2
fi
source_list=$1
top=$2
log=$3
seed=$4
shift 4

# The kit's cell models carry specify blocks that RTL runs do not need
poppy sim -f "$source_list" --top "$top" --seed "$seed" -nospecify "$@" > "$log" 2>&1
