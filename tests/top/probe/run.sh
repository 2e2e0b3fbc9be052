#!/bin/bash
# Builds tb_probe.sv with Verilator against one revision's RTL and runs it from the project's root.
# PROBE_DESIGN names the design.json whose file list gives the RTL (default: the base's design.json);
# PROBE_FILES, where set, gives the RTL files in its place. PROBE_BUILD is the build folder.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
design=${PROBE_DESIGN:-$root/design.json}
build=${PROBE_BUILD:-$root/build/top_probe}
mkdir -p "$build"
cd "$root"
if [ -n "${PROBE_FILES:-}" ]; then
  files=$PROBE_FILES
elif ! files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
  echo "FAIL no file list in $design"
  exit 1
fi
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_probe -Mdir "$build/obj" -o tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "$here/tb_probe.sv" > "$build/build.log" 2>&1; then
  echo "FAIL build (log $build/build.log)"
  exit 1
fi
log=$build/run.log
start=$(date +%s)
"$build/obj/tb" > "$log" 2>&1
echo "run took $(( $(date +%s) - start )) s"
grep -v "^- \|^$" "$log" | head -30
if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
  echo "PASS probe ($design)"
else
  echo "FAIL probe ($design, log $log)"
  exit 1
fi
