#!/bin/bash
# Builds tb_stallorder.sv with Verilator against one revision's RTL and runs it from the project's root.
# STALL_DESIGN names the design.json whose file list gives the RTL (default: the base's design.json);
# STALL_BUILD is the build folder.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
design=${STALL_DESIGN:-$root/design.json}
build=${STALL_BUILD:-$root/build/top_stallorder}
mkdir -p "$build"
cd "$root"
if ! files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
  echo "FAIL no file list in $design"
  exit 1
fi
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_stallorder -Mdir "$build/obj" -o tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "$here/tb_stallorder.sv" > "$build/build.log" 2>&1; then
  echo "FAIL build (log $build/build.log)"
  exit 1
fi
log=$build/run.log
"$build/obj/tb" > "$log" 2>&1
grep -v "^- \|^$" "$log" | head -30
if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
  echo "PASS stall order ($design)"
else
  echo "FAIL stall order ($design, log $log)"
  exit 1
fi
