#!/bin/bash
set -euo pipefail

# The checker refuses paths through a symbolic link, so every path is resolved
work=$(realpath -m "$1")
name=$2
netlist=$(realpath -m "$2")
stages=$(realpath -m "$3")
shift 3
ports=("$@")
if [ ! -f "$netlist" ]; then
    echo "EQUIV FAIL: no netlist $name"
    exit 1
fi
if [ ! -f "$stages/hints.lec" ]; then
    echo "EQUIV FAIL: no synthesis stages in $stages"
    exit 1
fi

# INPUTS
# The checker refuses inputs in its working folder, so they stand one folder below
rm -rf "$work"
mkdir -p "$work/in"
libs=()
liberty=()
for lib in $SLOW_LIB $MACRO_LIBS; do
    libs+=(--lib "$(realpath "$lib")")
    liberty+=("'$(realpath "$lib")'")
done
remove=()
for port in "${ports[@]}"; do
    remove+=(--remove-port "$port")
done
if ! $GATESYN ref --top "$DESIGN_TOP" "${libs[@]}" "${remove[@]}" --threads "$THREADS" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1; then
    tail -20 "$work/reference.log"
    echo "EQUIV FAIL: the reference was not written"
    exit 1
fi
cp -r "$stages" "$work/in/stages"
$PYTHON tools/equiv_strip_ports.py "$netlist" "$work/in/netlist.v" "$DESIGN_TOP" "${ports[@]}"
# Each copy of a clock gate (flow/gate_clones.tcl) is read as its gate; the script stops where a copy's inputs
# do not reach its gate's
if ! $PYTHON tools/equiv_gate_copies.py "$work/in/netlist.v" "$work/in/netlist.gates.v"; then
    echo "EQUIV FAIL: a clock gate copy of $name has inputs other than its gate's"
    exit 1
fi
mv "$work/in/netlist.gates.v" "$work/in/netlist.v"

# JOB
sed -e "s|@TOP@|$DESIGN_TOP|g" \
    -e "s|@LIBERTY@|$(IFS=,; echo "${liberty[*]}")|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@WALL_S@|$EQUIV_WALL_S|" \
    tools/equiv_job.yaml > "$work/job.yaml"

# PROOF
cd "$work"
start=$SECONDS
set +e
$EQCHECK --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
tail -30 eqcheck.out
elapsed=$((SECONDS - start))
case $status in
    0) echo "EQUIV PASS: $name equals the RTL ($elapsed s)"; exit 0 ;;
    1) echo "EQUIV FAIL: $name differs from the RTL ($elapsed s)" ;;
    2) echo "EQUIV FAIL: $name has undecided points and no answer ($elapsed s)" ;;
    3) echo "EQUIV FAIL: the checker refused $name" ;;
    4) echo "EQUIV FAIL: the checker refused the job, a library or the reference" ;;
    *) echo "EQUIV FAIL: the checker could not run (exit $status)" ;;
esac
echo "log: $work/eqcheck.out"
exit 1
