#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
jobs=${JOBS:-2}
run=${RUN:-workload}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
cells=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")

passed=0
failed=0

fail() {
    failed=$((failed + 1))
    printf 'lanes %s  FAIL  %s\n' "$1" "$2"
}

for lanes in ${LANES:-2 5}; do
    work=build/lanes/$lanes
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

    # BUILD
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --timescale 1ns/1ps +define+FUNCTIONAL --top-module fallow_fac_tb \
            -Mdir "$work/obj" -o fallow_fac_tb \
            tb/fallow_fac_tb.sv "${copied[@]}" "${models[@]}" "${cells[@]}" > "$work/build.log" 2>&1; then
        fail "$lanes" "build, see $work/build.log"
        continue
    fi

    # RUN
    log=$work/$run.log
    start=$SECONDS
    "$work/obj/fallow_fac_tb" "+test=$run" "+cases=$work/cases" +period_ns=7.843 > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf 'lanes %s  pass  %s, %d s\n' "$lanes" "$run" $((SECONDS - start))
        grep '^FIGURE' "$log" | sed 's/^/    /'
    else
        fail "$lanes" "$(grep -m 1 -E 'ERROR|MISMATCH|BENCH FAIL|%Error' "$log")"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
