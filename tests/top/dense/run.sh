#!/bin/bash
# Builds tb_dense.sv against one revision's RTL at each lane count of the run list and runs each set.
# DENSE_DESIGN names the design.json whose file list gives the RTL (default: the base's design.json), or DENSE_RTL a
# folder that holds the base's files; DENSE_BUILD is the build folder; DENSE_RUNS is a list of
# LANES:SET:COUNT:FIRST:SEED or LANES:SET:COUNT:FIRST:SEED:TRAFFIC:READS:WINDOWS:FROM.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
design=${DENSE_DESIGN:-$root/design.json}
build=${DENSE_BUILD:-$root/build/top_dense}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root"
if [ -n "${DENSE_RTL:-}" ]; then
  files=$(python3 scripts/rtl_files.py | sed -e "s|rtl/|$DENSE_RTL/|g")
elif ! files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
  echo "FAIL no file list in $design"
  exit 1
fi

# Issue's worst kinds at each lane count: the latest consecutive steps, consecutive steps from step 0,
# random sets and contiguous ids, each at 128 x N_LANES ids; and 307 ids on consecutive steps, and an overload
set_runs="6:steps:307:717:1 6:steps:768:466:1 6:steps:768:256:1 6:steps:768:0:1
  6:random:768:0:1 6:random:768:0:2 6:random:768:0:3 6:contiguous:768:0:1 6:contiguous:768:256:1 6:random:960:0:4
  2:random:256:0:1 2:random:256:0:2 2:random:256:0:3 2:contiguous:256:0:1 2:contiguous:256:300:1 2:steps:256:768:1
  3:steps:384:640:1 3:random:384:0:1 3:contiguous:384:100:1
  4:steps:512:512:1 4:random:512:0:1 4:contiguous:512:0:1
  5:steps:640:384:1 5:random:640:0:1 5:contiguous:640:0:1
  7:steps:896:128:1 7:steps:896:0:1 7:random:896:0:1 7:contiguous:896:0:1"

# No-change updates to TRK0 at the highest rate: alone, with TRK_ENTRY reads every 1,000 to 4,000 clocks,
# and with back-to-back reads (34 windows reach the sweep's start_wait check)
trk0_runs="6:even:768:0:1:trk0:none:12:0 6:even:768:0:1:trk0:sparse:12:0 4:even:512:0:1:trk0:sparse:12:0
  7:even:896:0:1:trk0:sparse:12:0 6:even:768:0:1:trk0:b2b:12:0 6:even:768:0:1:trk0:b2b:34:0"

# The same updates over more ids than the lanes serve, and over both memories
overload_runs="6:even:900:0:1:trk0:none:12:0 2:even:388:0:1:trk0:none:12:0 4:even:644:0:1:trk0:none:12:0
  6:even:900:0:1:spread:none:12:0"

# Closes ahead of the pointer and opens behind it in turn, and closes of 900 ids after five blocks
churn_runs="6:random:900:0:1:churn:none:12:0 7:random:900:0:2:churn:none:12:0 7:contiguous:1024:0:1:close:none:12:5"

# Closes of jobs that wait in chan_dispatch under overload. A block gives one beat for each of its jobs that reach
# chan_dispatch and are neither dropped on a full queue nor canceled while they wait, and 128 x N_LANES beats when
# there are more (tb_dense.sv, DISPATCH VIEW). Input A: 1,024 ids at 7 lanes, blocks 0 to 4 pass, then closes of
# open ids in a random order at the highest rate from position 974 of block 5 (seeds 2, 7 and 9: 898 jobs of
# block 5 reach chan_dispatch and the closes cancel one while it waits). tailhit: at 2 to 7 lanes,
# 128 x N_LANES + 128 ids (at most 1,024), closes of waiting jobs from position 974 to 1011 of every window.
# Input B: churn at 6 lanes (the churn run above) and at 7 lanes (churnover), and churnhit, whose closes take
# waiting jobs ahead of the pointer. nexthit: 1,024 ids at 7 lanes, one close a window of a job in a next-job
# register while the round's last lane is empty, which leaves 897 or 898 jobs due.
waiting_runs="7:contiguous:1024:0:2:lateclose:none:10:8 7:contiguous:1024:0:7:lateclose:none:10:8
  7:contiguous:1024:0:9:lateclose:none:10:8
  2:random:384:0:1:tailhit:none:10:2 3:random:512:0:1:tailhit:none:10:2 4:random:640:0:1:tailhit:none:10:2
  5:random:768:0:1:tailhit:none:10:2 6:random:896:0:1:tailhit:none:10:2 7:contiguous:1024:0:1:tailhit:none:10:2
  7:random:1024:0:1:churnover:none:12:0 6:random:900:0:1:churnhit:none:12:0 7:random:1024:0:1:churnhit:none:12:0
  7:contiguous:1024:0:1:nexthit:none:10:2 7:random:1024:0:3:nexthit:none:10:2"

runs=${DENSE_RUNS:-"$set_runs $trk0_runs $overload_runs $churn_runs $waiting_runs"}

lanes_list=$(for run in $runs; do echo "${run%%:*}"; done | sort -u)
for lanes in $lanes_list; do
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_dense -GN_LANES="$lanes" -Mdir "$build/obj_$lanes" -o tb_dense \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files \
      tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
      "$here/tb_dense.sv" > "$build/build_$lanes.log" 2>&1; then
    echo "FAIL build at $lanes lanes (log $build/build_$lanes.log)"
    exit 1
  fi
done

failed=0
passed=0
for run in $runs; do
  IFS=: read -r lanes set count first seed traffic reads windows from <<< "$run"
  log="$build/run_${run//:/_}.log"
  "$build/obj_$lanes/tb_dense" +set="$set" +count="$count" +first="$first" +seed="$seed" +traffic="${traffic:-none}" \
    +reads="${reads:-none}" +windows="${windows:-12}" +from="${from:-0}" > "$log" 2>&1 &
  while [ "$(jobs -r | wc -l)" -ge "${DENSE_JOBS:-4}" ]; do sleep 1; done
done
wait
for run in $runs; do
  log="$build/run_${run//:/_}.log"
  grep "^DENSE" "$log"
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $run (log $log)"
    grep -m 4 "BENCH FAIL\|%Error" "$log"
  fi
done

echo "$passed passed, $failed failed ($design)"
[ "$failed" -eq 0 ]
