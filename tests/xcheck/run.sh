#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/xcheck}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd
macros=${MACRO_DIR:-$root/build/base/macros}
mkdir -p "$build"
cd "$root"

if [ -z "${SIM_FOUR_STATE:-}" ]; then
  echo "four-state check: FAIL (SIM_FOUR_STATE names no simulator; run it through make xcheck)"
  exit 1
fi

# RTL_FILES replaces the design's file list, for a run on a changed copy
rtl=${RTL_FILES:-$(python3 scripts/rtl_files.py)}
frozen=$(python3 scripts/rtl_files.py)

# REGISTERS WITH A RESET
# Those of the frozen RTL and of the RTL under test are both checked.
read_design() {
  yosys -q -p "read_liberty -lib $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $macros/*.lib; \
    read_slang --top gibsons_chan --ignore-assertions --ignore-timing $1; proc; flatten; write_json $2" \
    > "$build/yosys_$(basename "$2" .json).log" 2>&1 \
    || { tail -5 "$build/yosys_$(basename "$2" .json).log"; echo "four-state check: FAIL (the register list was not read)"; exit 1; }
}
read_design "$frozen" "$build/frozen.json"
read_design "$rtl" "$build/tested.json"
python3 tests/xcheck/reset_registers.py "$build/reset_registers.svh" "$build/frozen.json" "$build/tested.json"

{
  echo -DFUNCTIONAL
  echo -DUNIT_DELAY=
  echo "+incdir+$build"
  echo "$cells/verilog/primitives.v"
  echo "$cells/verilog/sky130_fd_sc_hd.v"
  ls tb/models/*.v
  for file in $rtl; do
    echo "$file"
  done
  echo tests/xcheck/chan_xcheck_tb.sv
} > "$build/files.f"

log="$build/xcheck.log"
if $SIM_FOUR_STATE "$build/files.f" chan_xcheck_tb 1 ${XCHECK_ARGS:-} > "$log" 2>&1; then
  result=0
else
  result=$?
fi
grep "^XCHECK" "$log" | head -40 || true

if [ "$result" -eq 0 ] && grep -qx "XCHECK PASS" "$log"; then
  echo "four-state check: pass"
  exit 0
fi
echo "four-state check: FAIL (simulator exit $result, log $log)"
grep -v "warning" "$log" | grep -m 10 -i "error" || true
exit 1
