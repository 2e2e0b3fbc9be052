#!/bin/bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_tracker}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
TESTS=${TESTS:-"hazards burst sets_contiguous sets_random sets_strided sets_all queue reads random sparse overrun"}
SEED=${SEED:-1}

mkdir -p "$BUILD"
sed -e "s|^rtl/|$RTL_DIR/|" -e "s|^tb/|$ROOT/tb/|" -e "s|^tests/|$ROOT/tests/|" \
  "$ROOT/tests/unit/tracker/files.f" > "$BUILD/files.f"
grep -v -- "--timescale" "$BUILD/files.f" > "$BUILD/files_verilator.f"

failed=0
# SIM_COMMAND names another simulator that takes -f and --top; Verilator runs otherwise.
if [ -z "${SIM_COMMAND:-}" ]; then
  verilator --binary --timing -j 4 -Wno-fatal --top-module tb_tracker -Mdir "$BUILD/obj" -o tb_tracker \
    -f "$BUILD/files_verilator.f" > "$BUILD/verilator.log" 2>&1
  for name in $TESTS; do
    "$BUILD/obj/tb_tracker" +test="$name" +seed="$SEED" > "$BUILD/$name.log" 2>&1 || true
    echo "$name: $(grep -E "^(reports|FIGURE|BENCH)" "$BUILD/$name.log" | tr '\n' ' ')"
    grep -m 3 "^ERROR" "$BUILD/$name.log" || true
    grep -qx "BENCH PASS" "$BUILD/$name.log" || failed=1
    ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$BUILD/$name.log" || failed=1
  done
else
  for name in $TESTS; do
    (cd "$BUILD" && $SIM_COMMAND -f "$BUILD/files.f" --top tb_tracker +test="$name" +seed="$SEED") \
      > "$BUILD/other_$name.log" 2>&1 || failed=1
    echo "$name: $(grep -E "^(reports|FIGURE|BENCH)" "$BUILD/other_$name.log" | tr '\n' ' ')"
    grep -qx "BENCH PASS" "$BUILD/other_$name.log" || failed=1
    ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$BUILD/other_$name.log" || failed=1
  done
fi

if [ "$failed" -ne 0 ]; then
  echo "tracker unit bench: FAIL"
  exit 1
fi
echo "tracker unit bench: PASS"
