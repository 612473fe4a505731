#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
run=${RUN:-workload}
out=${LANES_BUILD:-build/lanes}

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

passed=0
failed=0

fail() {
    failed=$((failed + 1))
    printf 'lanes %s  FAIL  %s\n' "$1" "$2"
}

for lanes in ${LANES:-2 5}; do
    work=$out/$lanes
    mkdir -p "$work"

    # TOP LEVEL COPY
    # The sign-off bench may not override parameters, so the lane count is set in a copy.
    sed -E "s/^(    parameter NUM_LANES = )[0-9]+$/\1$lanes/" rtl/fallow_fac.v > "$work/fallow_fac.v"
    if ! grep -qx "    parameter NUM_LANES = $lanes" "$work/fallow_fac.v"; then
        fail "$lanes" "NUM_LANES not set in the copy of rtl/fallow_fac.v"
        continue
    fi
    copied=()
    for source in "${sources[@]}"; do
        if [ "$source" = rtl/fallow_fac.v ]; then
            copied+=("$work/fallow_fac.v")
        else
            copied+=("$source")
        fi
    done

    # CASE
    rm -rf "$work/cases"
    if ! python3 scripts/gen_cases.py --lanes "$lanes" --out "$work/cases" "$run" > "$work/cases.log" 2>&1; then
        fail "$lanes" "case generation, see $work/cases.log"
        continue
    fi

    # ELABORATION
    if ! tools/bench_sim.sh elaborate "$work/elaborate.log" "${copied[@]}"; then
        fail "$lanes" "elaboration, see $work/elaborate.log"
        continue
    fi

    # RUN
    log=$work/$run.log
    start=$SECONDS
    timeout 1200 tools/bench_sim.sh run "$log" "${copied[@]}" "+test=$run" "+cases=$work/cases" +period_ns=7.843
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf 'lanes %s  pass  %s, %d s\n' "$lanes" "$run" $((SECONDS - start))
        grep '^FIGURE' "$log" | sed 's/^/    /'
    else
        fail "$lanes" "$(grep -m 1 -iE 'error|mismatch|fail' "$log")"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
