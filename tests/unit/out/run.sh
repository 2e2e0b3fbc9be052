#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${OUT_BUILD:-$root/build/unit_out}
rtl=${OUT_RTL:-$root/rtl}
# OUT_NO_ASSERT=1 builds without chan_out's assertions, so that the bench's own checks judge a changed copy
assert_flag=
if [ "${OUT_NO_ASSERT:-0}" = 1 ]; then assert_flag=--no-assert; fi
mkdir -p "$build"

failed=0
passed=0
for lanes in ${OUT_SIZES:-6 7 2}; do
  if ! verilator --binary --timing -j 4 $assert_flag -Wno-fatal -Wno-lint -Wno-style --top-module tb_out -GN_LANES="$lanes" \
      -Mdir "$build/obj_$lanes" -o tb_out "$rtl/chan_out.sv" "$here/tb_out.sv" > "$build/build_$lanes.log" 2>&1; then
    echo "FAIL build N_LANES=$lanes (log $build/build_$lanes.log)"
    exit 1
  fi
  for seed in 1 2; do
    log="$build/run_${lanes}_$seed.log"
    "$build/obj_$lanes/tb_out" +seed="$seed" > "$log" 2>&1
    if grep -qx "BENCH PASS" "$log" && ! grep -q "^ERROR\|BENCH FAIL\|%Error" "$log"; then
      passed=$((passed + 1))
      echo "PASS lanes$lanes seed $seed: $(grep '^grants' "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL lanes$lanes seed $seed (log $log)"
      grep -m 3 "^ERROR\|BENCH FAIL\|%Error" "$log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
