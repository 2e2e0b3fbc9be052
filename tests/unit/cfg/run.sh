#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_cfg}
rtl=${RTL_DIR:-$root/rtl}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seeds=${SEEDS:-1 2 3 4 5 6}
# TEST names one test of the bench to run alone
# REVISION: 1 for the base, 2 for the ECO revision, 3 for the third revision (RTL_DIR names that revision's copy)
revision=${REVISION:-1}
defines=(-DFUNCTIONAL -DUNIT_DELAY= -DREVISION="$revision")
if [ "$revision" -ge 2 ]; then
  defines+=(-DREGS_ECO)
fi

sources=(
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
  "$rtl/chan_sync.sv"
  "$rtl/chan_rst_sync.sv"
  "$rtl/chan_regs.sv"
  "$rtl/chan_cfg.sv"
  "$rtl/chan_ft.sv"
  "$root/tests/unit/cfg/chan_cfg_tb.sv"
)

mkdir -p "$build"
status=0

# TWO-STATE RUNS FROM A RANDOM START STATE
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  "${defines[@]}" --x-initial unique --x-assign unique \
  --top-module chan_cfg_tb -Mdir "$build/obj" "${sources[@]}" > "$build/verilator_build.log" 2>&1 \
  || { tail -20 "$build/verilator_build.log"; exit 1; }

for seed in $seeds; do
  log="$build/seed_$seed.log"
  result=0
  "$build/obj/Vchan_cfg_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 ${TEST:+"+only=$TEST"} > "$log" 2>&1 || result=$?
  if [ "$result" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "^ERROR\|BENCH FAIL" "$log"; then
    echo "seed $seed: pass ($(grep -c '^test ' "$log") tests, $(grep 'FIGURE ack_cycles' "$log" | tr '\n' ' '))"
  else
    echo "seed $seed: FAIL"
    grep -m 10 "^ERROR\|BENCH FAIL\|%Error" "$log" || tail -5 "$log"
    status=1
  fi
done

# ONE FOUR-STATE RUN
# SIM_FOUR_STATE comes from make (tools/tools.mk); FOUR_STATE=0 leaves the run out.
if [ "${FOUR_STATE:-1}" = "1" ]; then
  log="$build/four_state.log"
  printf '%s\n' "${defines[@]}" "${sources[@]}" > "$build/four_state.f"
  result=0
  if [ -z "${SIM_FOUR_STATE:-}" ]; then
    echo "four-state seed 7: FAIL (SIM_FOUR_STATE names no simulator)"
    status=1
  else
    $SIM_FOUR_STATE "$build/four_state.f" chan_cfg_tb 7 +seed=7 ${TEST:+"+only=$TEST"} > "$log" 2>&1 || result=$?
    if [ "$result" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "^ERROR\|BENCH FAIL" "$log"; then
      echo "four-state seed 7: pass"
    else
      echo "four-state seed 7: FAIL"
      grep -m 10 "ERROR\|BENCH FAIL\|rror" "$log" || tail -5 "$log"
      status=1
    fi
  fi
fi

exit $status
