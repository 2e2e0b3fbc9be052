#!/bin/bash
set -euo pipefail

# Usage: four_state_sim.sh FILELIST TOP SEED [PLUSARGS...]
# Compiles and runs a bench in four states; exits 1 on $error or a failed assertion.
files=$1
top=$2
seed=$3
shift 3
exec $POPPY sim -f "$files" --top "$top" --seed "$seed" "$@"
