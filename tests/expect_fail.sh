#!/bin/bash
set -euo pipefail

# Usage: expect_fail.sh WORK PATCH PATTERN COMMAND...
# Applies PATCH to a copy of rtl/ in WORK and runs COMMAND, in which @RTL@ stands for the copy's
# folder, @FILES@ for its file list and @BUILD@ for a build folder. Passes only when COMMAND fails
# and prints a line that holds PATTERN, which names the fault that the patch brings.
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "$1")
patch_file=$2
pattern=$3
shift 3
name=$(basename "$patch_file" .patch)

rm -rf "$work"
mkdir -p "$work/rtl" "$work/build"
cp "$root"/rtl/*.sv "$work/rtl/"
if ! patch --quiet --directory="$work" --strip=1 < "$patch_file"; then
    echo "$name: FAIL (the patch does not apply to rtl/)"
    exit 1
fi
if diff -q -r "$root/rtl" "$work/rtl" > /dev/null; then
    echo "$name: FAIL (the patch changes nothing)"
    exit 1
fi
files=$(cd "$root" && python3 scripts/rtl_files.py | sed -e "s|rtl/|$work/rtl/|g")

command=()
for word in "$@"; do
    word=${word//@RTL@/$work/rtl}
    word=${word//@BUILD@/$work/build}
    word=${word//@FILES@/$files}
    command+=("$word")
done

status=0
(cd "$root" && "${command[@]}") > "$work/run.log" 2>&1 || status=$?
if [ "$status" -eq 0 ]; then
    echo "$name: FAIL (the check passed on the changed copy; log $work/run.log)"
    exit 1
fi
if ! grep -m 1 -F -- "$pattern" "$work/run.log" > "$work/match.txt"; then
    echo "$name: FAIL (the check failed without naming the fault '$pattern'; log $work/run.log)"
    exit 1
fi
echo "$name: caught: $(cat "$work/match.txt")"
