#!/bin/bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_tracker}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
TESTS=${TESTS:-"hazards burst sets_contiguous sets_random sets_strided sets_all queue reads random sparse overrun hold late idle_all"}
SEEDS=${SEEDS:-${SEED:-1}}
JOBS=${VERILATOR_JOBS:-4}

mkdir -p "$BUILD"
sed -e "s|^rtl/|$RTL_DIR/|" -e "s|^tb/|$ROOT/tb/|" -e "s|^tests/|$ROOT/tests/|" \
  "$ROOT/tests/unit/tracker/files.f" > "$BUILD/files.f"
grep -v -- "--timescale" "$BUILD/files.f" > "$BUILD/files_verilator.f"

failed=0
# SIM_COMMAND names another simulator that takes -f and --top; Verilator runs otherwise.
if [ -z "${SIM_COMMAND:-}" ]; then
  rm -f "$BUILD/obj/tb_tracker"
  if ! verilator --binary --timing --assert -j "$JOBS" -Wno-fatal --top-module tb_tracker -Mdir "$BUILD/obj" \
      -o tb_tracker -f "$BUILD/files_verilator.f" > "$BUILD/verilator.log" 2>&1; then
    echo "tracker unit bench: FAIL (build, log $BUILD/verilator.log)"
    exit 1
  fi
  for seed in $SEEDS; do
    for name in $TESTS; do
      log="$BUILD/${name}_seed$seed.log"
      "$BUILD/obj/tb_tracker" +test="$name" +seed="$seed" > "$log" 2>&1 || true
      echo "$name seed $seed: $(grep -E "^(reports|FIGURE|BENCH)" "$log" | tr '\n' ' ')"
      grep -m 30 -E "^ERROR|Assertion failed|%Error" "$log" || true
      grep -qx "BENCH PASS" "$log" || failed=1
      ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$log" || failed=1
    done
  done
else
  for seed in $SEEDS; do
    for name in $TESTS; do
      log="$BUILD/other_${name}_seed$seed.log"
      (cd "$BUILD" && $SIM_COMMAND -f "$BUILD/files.f" --top tb_tracker +test="$name" +seed="$seed") \
        > "$log" 2>&1 || failed=1
      echo "$name seed $seed: $(grep -E "^(reports|FIGURE|BENCH)" "$log" | tr '\n' ' ')"
      grep -m 30 -E "^ERROR|Assertion failed|%Error" "$log" || true
      grep -qx "BENCH PASS" "$log" || failed=1
      ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$log" || failed=1
    done
  done
fi

if [ "$failed" -ne 0 ]; then
  echo "tracker unit bench: FAIL"
  exit 1
fi
echo "tracker unit bench: PASS"
