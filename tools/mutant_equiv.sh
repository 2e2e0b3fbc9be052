#!/bin/bash
set -euo pipefail

# Usage: mutant_equiv.sh WORK PATCH TOP CLOCKS RESET FILES...
# Proves TOP with PATCH applied equal to TOP as written. CLOCKS is a comma-separated list,
# RESET the active-low reset input; FILES are the RTL sources, the file of TOP among them.
work=$(realpath -m "$1")
patch_file=$(realpath "$2")
top=$3
clocks=$4
reset=$5
shift 5
files=("$@")
name=$(basename "$patch_file" .patch)

# INPUTS
# The checker refuses inputs in its working folder, so they stand one folder below
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
mutant_files=()
for file in "${files[@]}"; do
    copy="$work/mutant/$(basename "$file")"
    cp "$file" "$copy"
    mutant_files+=("$copy")
done
if ! patch --quiet --directory="$work/mutant" --strip=2 < "$patch_file"; then
    echo "MUTANT PROOF FAIL: $name does not apply to the RTL"
    exit 1
fi
if cmp --quiet <(cat "${files[@]}") <(cat "${mutant_files[@]}"); then
    echo "MUTANT PROOF FAIL: $name changes nothing in the sources"
    exit 1
fi

liberty=()
libs=()
for lib in $SLOW_LIB ${MACRO_LIBS:-}; do
    libs+=(--lib "$(realpath "$lib")")
    liberty+=("'$(realpath "$lib")'")
done
for side in golden mutant; do
    if [ "$side" = golden ]; then
        sources=("${files[@]}")
    else
        sources=("${mutant_files[@]}")
    fi
    if ! $GATESYN ref --top "$top" "${libs[@]}" --findings "$work/in/$side.findings" \
        -o "$work/in/$side.v" "${sources[@]}" > "$work/${side}_ref.log" 2>&1; then
        tail -20 "$work/${side}_ref.log"
        echo "MUTANT PROOF FAIL: the $side reference of $name was not written"
        exit 1
    fi
done

# The checker takes a netlist as its candidate, so the mutant is synthesized, and the netlist is proved
# equal to the mutant and then to the RTL as written.
if ! $GATESYN --top "$top" "${libs[@]}" --threads "$THREADS" --same-polarity --registers keep --stages "$work/in/stages" \
    -o "$work/in/netlist.v" "${mutant_files[@]}" > "$work/synth.log" 2>&1; then
    tail -20 "$work/synth.log"
    echo "MUTANT PROOF FAIL: the mutant of $name was not synthesized"
    exit 1
fi

# JOBS
# Both sides start from the reset, and each power-up of the mutant must act as one of the RTL as written.
# Registers without a reset may hold any value after it.
# Array reads past the end give x on both sides alike (see the findings), and such an x may take any value.
clock_list=$(echo "$clocks" | sed -e "s/,/', '/g")
write_job() {
    {
        echo "input_paths:"
        echo "  - ['in/$1.v', 'in/$1.v.boxes']"
        echo "  - ['in/netlist.v', 'in/$1.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(IFS=,; echo "${liberty[*]}")]"
        echo "mode: replace"
        echo "coarse_cells: true"
        echo "clock: ['$clock_list']"
        echo "control_rule: off"
        echo "reset: {$reset: 0}"
        echo "reset_cycles: 4"
        echo "unset_registers: chosen_after_reset"
        echo "golden_x: dont_care"
        echo "hints: ['in/stages']"
        echo "threads: $THREADS"
        echo "budget_wall_s: $EQUIV_WALL_S"
        echo "report_json: '$1.json'"
        echo "log_file: '$1.log'"
        echo "trace_vcd: '$1.vcd'"
    } > "$work/$1.yaml"
}

# PROOFS
# Against the mutant the proof shows the synthesis; against the RTL as written, the mutant's effect.
for side in mutant golden; do
    write_job "$side"
    start=$SECONDS
    set +e
    (cd "$work" && $EQCHECK --config "$side.yaml" > "$side.out" 2>&1)
    status=$?
    set -e
    elapsed=$((SECONDS - start))
    grep "Verdict" "$work/$side.out" | tail -1 || true
    case $status in
        0) echo "proof against the $side RTL: equal ($elapsed s)"; continue ;;
        1) echo "MUTANT PROOF FAIL: the netlist of $name differs from the $side RTL of $top ($elapsed s)"
           grep "Found difference" "$work/$side.out" | tail -1 || true
           echo "waves of the difference: $work/$side.vcd" ;;
        2) echo "MUTANT PROOF FAIL: the proof of $name against the $side RTL has undecided points and no answer ($elapsed s)" ;;
        3) echo "MUTANT PROOF FAIL: the checker refused the netlist of $name" ;;
        4) echo "MUTANT PROOF FAIL: the checker refused the job, a library or the $side reference" ;;
        *) echo "MUTANT PROOF FAIL: the checker could not run (exit $status)" ;;
    esac
    echo "log: $work/$side.out"
    exit 1
done
echo "MUTANT PROOF PASS: $name leaves $top equal to the RTL"
