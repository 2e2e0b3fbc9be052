#!/bin/bash
# Builds tb_cfgtake.sv with Verilator against one revision's RTL and runs it from the project's root, once a seed.
# CFGTAKE_DESIGN names the design.json whose file list gives the RTL (default: the base's design.json);
# CFGTAKE_BUILD is the build folder and CFGTAKE_SEEDS the seeds.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
design=${CFGTAKE_DESIGN:-$root/design.json}
build=${CFGTAKE_BUILD:-$root/build/top_cfgtake}
seeds=${CFGTAKE_SEEDS:-1 2}
mkdir -p "$build"
cd "$root"
if ! files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
  echo "FAIL no file list in $design"
  exit 1
fi
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_cfgtake -Mdir "$build/obj" -o tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "$here/tb_cfgtake.sv" > "$build/build.log" 2>&1; then
  echo "FAIL build (log $build/build.log)"
  exit 1
fi
status=0
for seed in $seeds; do
  log=$build/seed_$seed.log
  "$build/obj/tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "seed $seed: pass ($(grep -h "held across" "$log" | tr '\n' ' '))"
  else
    echo "seed $seed: FAIL (log $log)"
    grep -m 12 "BENCH FAIL\|%Error" "$log" || tail -n 5 "$log"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "PASS register port requests raised during rst_cfg_n ($design)"
else
  echo "FAIL register port requests raised during rst_cfg_n ($design)"
fi
exit $status
