#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${DENSE_RTL:-$root/rtl}
build=${DENSE_BUILD:-$root/build/top_dense}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

files=$(cd "$root" && python3 scripts/rtl_files.py | sed -e "s|rtl/|$rtl/|g")
if [ ! -f "$rtl/gibsons_chan.sv" ]; then
  echo "FAIL no gibsons_chan.sv in $rtl"
  exit 1
fi
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_dense -Mdir "$build/obj" -o tb_dense \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files \
    "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$here/tb_dense.sv" > "$build/build.log" 2>&1; then
  echo "FAIL build (log $build/build.log)"
  exit 1
fi

# Ids on consecutive sweep steps: COUNT:FIRST, the first step in window 1
failed=0
passed=0
for run in ${DENSE_RUNS:-307:717 768:466}; do
  log="$build/run_${run%%:*}.log"
  "$build/obj/tb_dense" +count="${run%%:*}" +first="${run##*:}" > "$log" 2>&1
  status=$?
  grep "^DENSE" "$log"
  if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $run, exit $status (log $log)"
    grep -m 4 "BENCH FAIL\|%Error" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
