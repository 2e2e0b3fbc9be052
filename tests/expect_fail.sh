#!/bin/bash
set -euo pipefail

# Usage: expect_fail.sh WORK PATCH PATTERN COMMAND...
# Applies PATCH to a copy of rtl/ in WORK and runs COMMAND, in which @RTL@ stands for the copy's
# folder, @FILES@ for its file list and @BUILD@ for a build folder. Passes only when COMMAND fails
# and prints a line that holds PATTERN, which names the fault that the patch brings.
# EXPECT_FAIL_RTL names another folder to copy in place of rtl/, such as a revision's src/rtl. Its file
# list comes from the design.json beside that folder. Without one, a COMMAND that holds @FILES@ fails.
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "$1")
patch_file=$2
pattern=$3
shift 3
name=$(basename "$patch_file" .patch)

if [ -n "${EXPECT_FAIL_RTL:-}" ]; then
    source_rtl=$(realpath -m "$EXPECT_FAIL_RTL")
    source_name=$EXPECT_FAIL_RTL
else
    source_rtl=$root/rtl
    source_name=rtl/
fi
if [ ! -d "$source_rtl" ]; then
    echo "$name: FAIL (no RTL folder $source_name)"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work/rtl" "$work/build"
cp "$source_rtl"/*.sv "$work/rtl/"
if ! patch --quiet --directory="$work" --strip=1 < "$patch_file"; then
    echo "$name: FAIL (the patch does not apply to $source_name)"
    exit 1
fi
if diff -q -r "$source_rtl" "$work/rtl" > /dev/null; then
    echo "$name: FAIL (the patch changes nothing)"
    exit 1
fi

# File list
files=
if [ -z "${EXPECT_FAIL_RTL:-}" ]; then
    files=$(cd "$root" && python3 scripts/rtl_files.py | sed -e "s|rtl/|$work/rtl/|g")
elif [ -f "$(dirname "$source_rtl")/design.json" ]; then
    # The revision's design.json names its files from the project's root or by absolute path.
    files=$(cd "$root" && python3 -c '
import json, os, sys
source, copy, design = sys.argv[1:4]
names = []
for name in json.load(open(design))["files"]:
    path = os.path.realpath(name)
    if os.path.dirname(path) == source:
        path = os.path.join(copy, os.path.basename(path))
    names.append(path)
print(" ".join(names))
' "$source_rtl" "$work/rtl" "$(dirname "$source_rtl")/design.json")
fi
if [ -z "$files" ] && [[ "$*" == *@FILES@* ]]; then
    echo "$name: FAIL (no file list for @FILES@: $source_name has no design.json beside it)"
    exit 1
fi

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
