#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${DISPATCH_RTL:?DISPATCH_RTL names the folder of the third revision RTL}
build=${DISPATCH_BUILD:-$root/build/unit_dispatch}
mkdir -p "$build"

if [ ! -f "$rtl/chan_dispatch.sv" ]; then
  echo "FAIL no chan_dispatch.sv in $rtl"
  exit 1
fi
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_dispatch_unit \
    -Mdir "$build/obj" -o tb_dispatch_unit "$rtl/chan_dispatch.sv" "$here/tb_dispatch_unit.sv" > "$build/build.log" 2>&1; then
  echo "FAIL build (log $build/build.log)"
  exit 1
fi

failed=0
passed=0
# Registers without a reset start at random values, drawn from the seed.
for seed in ${DISPATCH_SEEDS:-1 2 3}; do
  log="$build/run_$seed.log"
  "$build/obj/tb_dispatch_unit" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "^ERROR\|BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "PASS seed $seed: $(grep '^starts' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL seed $seed, exit $status (log $log)"
    grep -m 3 "^ERROR\|BENCH FAIL\|%Error" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
