#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
jobs=${JOBS:-2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# SOURCES AND RUNS
# Each run is one plusargs entry of design.json, named after its +test.
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t entries < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ ${#sources[@]} -eq 0 ] || [ ${#entries[@]} -eq 0 ]; then
    echo "no sources or runs in design.json"
    exit 1
fi
selected=()
for entry in "${entries[@]}"; do
    name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$entry")
    if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then
        selected+=("$entry")
    fi
done
if [ ${#selected[@]} -eq 0 ]; then
    echo "no run of design.json matches: $*"
    exit 1
fi
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
# The cell library goes in as a library, so only the cells the RTL uses are built.
cells=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")

# BUILD
mkdir -p "$build"
start=$(date +%s.%N)
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --timescale 1ns/1ps +define+FUNCTIONAL --top-module fallow_fac_tb \
        -Mdir "$build" -o fallow_fac_tb \
        tb/fallow_fac_tb.sv "${sources[@]}" "${models[@]}" "${cells[@]}" > "$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -20
    echo "build failed, see $build/build.log"
    exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# RUNS
passed=0
failed=0
total=0
for entry in "${selected[@]}"; do
    run=$(sed 's/^+test=//; s/ +/,/g' <<< "$entry")
    log="$build/$run.log"
    start=$(date +%s.%N)
    "$build/fallow_fac_tb" $entry +period_ns=7.843 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf '%-16s pass %7.2f s\n' "$run" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-16s FAIL %7.2f s  %s\n' "$run" "$seconds" "$(grep -m 1 -E 'ERROR|MISMATCH|BENCH FAIL|%Error' "$log")"
    fi
    grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
