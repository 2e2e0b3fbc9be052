#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/gibsons_chan/cfg/xcheck}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root"

# RTL_FILES replaces the design's file list, for a run on a changed copy
rtl=${RTL_FILES:-$(python3 scripts/rtl_files.py)}

{
  echo -DFUNCTIONAL
  echo -DUNIT_DELAY=
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  ls tb/models/*.v
  for file in $rtl; do
    echo "$file"
  done
  echo tests/xcheck/chan_xcheck_tb.sv
} > "$build/files.f"

log="$build/xcheck.log"
if poppy sim -f "$build/files.f" --top chan_xcheck_tb --seed 1 ${XCHECK_ARGS:-} > "$log" 2>&1; then
  result=0
else
  result=$?
fi
grep "^XCHECK" "$log" || true

if [ "$result" -eq 0 ] && grep -qx "XCHECK PASS" "$log"; then
  echo "four-state check: pass"
  exit 0
fi
echo "four-state check: FAIL (poppy exit $result, log $log)"
grep -v "warning" "$log" | grep -m 10 -i "error" || true
exit 1
