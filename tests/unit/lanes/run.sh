#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${LANES_BUILD:-$root/build/unit_lanes}
rtl=${LANES_RTL:-$root/rtl}
mkdir -p "$build"

python3 "$here/lane_vectors.py" --seed 1 "$build/vectors" || exit 1

sources=(
  "$rtl/chan_sram_256x32.sv"
  "$rtl/chan_clk_gate.sv"
  "$rtl/chan_banks.sv"
  "$rtl/chan_xbar.sv"
  "$rtl/chan_lane_weight.sv"
  "$rtl/chan_lane_ifft.sv"
  "$rtl/chan_lane.sv"
  "$rtl/chan_out.sv"
  "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$here/clock_gate_cell.sv"
  "$here/tb_lanes.sv"
)

build_bench() {
  local lanes=$1
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_lanes -GN_LANES="$lanes" \
    --Mdir "$build/obj_$lanes" -o tb_lanes "${sources[@]}" > "$build/build_$lanes.log" 2>&1
}

failed=0
passed=0
run_bench() {
  local lanes=$1
  shift
  local name="lanes$lanes $*"
  local log="$build/run_${lanes}_$(echo "$*" | tr -c 'a-z0-9=' '_').log"
  "$build/obj_$lanes/tb_lanes" +data="$build/vectors" "$@" > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -E '^(FIGURE|started)' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $name (log $log)"
    grep -E 'BENCH|ERROR' "$log" | head -8
  fi
}

# LANES_QUICK=1 builds and runs N_LANES = 6 only
sizes="6 7 2"
[ "${LANES_QUICK:-0}" = 1 ] && sizes="6"
for lanes in $sizes; do
  build_bench "$lanes" || { echo "FAIL build N_LANES=$lanes (log $build/build_$lanes.log)"; exit 1; }
done

run_bench 6 +test=lockstep +phase=6 +verilator+seed+1
run_bench 6 +test=backpressure +phase=3 +verilator+seed+2
run_bench 6 +test=gaps +phase=0 +verilator+seed+3
# random start state, every lane ready with no result owed, rst_n low from time 0
run_bench 6 +test=lockstep +phase=6 +start_ready +verilator+rand+reset+2 +verilator+seed+8
if [ "${LANES_QUICK:-0}" = 1 ]; then
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi
run_bench 7 +test=lockstep +phase=0 +verilator+seed+4
run_bench 7 +test=backpressure +phase=5 +verilator+seed+5
run_bench 2 +test=lockstep +phase=6 +verilator+seed+6
run_bench 2 +test=gaps +phase=1 +verilator+seed+7

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
