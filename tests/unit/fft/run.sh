#!/bin/bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_fft}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
CASES="random tone corner gaps"

mkdir -p "$BUILD"
python3 "$ROOT/tests/unit/fft/fft_golden.py" --out "$BUILD/cases"

sed -e "s|^rtl/|$RTL_DIR/|" -e "s|^tb/|$ROOT/tb/|" -e "s|^tests/|$ROOT/tests/|" \
  "$ROOT/tests/unit/fft/files.f" > "$BUILD/files.f"

failed=0
# SIM_COMMAND names another simulator that takes -f and --top; Verilator runs otherwise.
if [ -z "${SIM_COMMAND:-}" ]; then
  verilator --binary --timing -j 4 -Wno-fatal --top-module fft_tb -Mdir "$BUILD/obj" -o fft_tb \
    -f "$BUILD/files.f" > "$BUILD/verilator.log" 2>&1
  for name in $CASES; do
    "$BUILD/obj/fft_tb" +case="$name" +dir="$BUILD/cases" > "$BUILD/$name.log" 2>&1 || true
    grep -m 20 -E "^(case|FIGURE|BENCH)" "$BUILD/$name.log" || true
    grep -qx "BENCH PASS" "$BUILD/$name.log" || failed=1
    ! grep -q "BENCH FAIL" "$BUILD/$name.log" || failed=1
  done
else
  for name in $CASES; do
    (cd "$BUILD" && $SIM_COMMAND -f "$BUILD/files.f" --top fft_tb +case="$name" +dir="$BUILD/cases") \
      > "$BUILD/other_$name.log" 2>&1 || failed=1
    grep -m 20 -E "^(case|FIGURE|BENCH)" "$BUILD/other_$name.log" || true
    grep -qx "BENCH PASS" "$BUILD/other_$name.log" || failed=1
    ! grep -q "BENCH FAIL" "$BUILD/other_$name.log" || failed=1
  done
fi

if [ "$failed" -ne 0 ]; then
  echo "fft unit bench: FAIL"
  exit 1
fi
echo "fft unit bench: PASS"
