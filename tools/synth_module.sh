#!/bin/bash
set -euo pipefail

# Usage: synth_module.sh TOP LIBERTY SDC NETLIST LOG FILES...
# Maps one small module for a spliced ECO; every register and port keeps its polarity, so that its nets can join the
# old netlist's nets as they are.
top=$1
liberty=$2
constraints=$3
netlist=$4
log=$5
shift 5
${GATESYN:-gatesyn} --top "$top" --lib "$liberty" --sdc "$constraints" --same-polarity -o "$netlist" "$@" > "$log" 2>&1
