#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
# DESIGN_JSON names another description, such as the ECO's patched copy.
design=${DESIGN_JSON:-design.json}

# BENCH_CONFIG names a sign-off configuration whose extra bench, the same
# bench file with runs of its own, runs after design.json's runs.
extra_config=${BENCH_CONFIG:-}

# SOURCES AND RUNS
# Each run is one plusargs entry of design.json, named after its +test.
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t entries < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ -n "$extra_config" ]; then
    extra=$(python3 -c 'import json, sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
bench = json.load(open(sys.argv[2]))["bench"]
extra = config.get("extra_bench", [])
if not extra or any(b["top"] != bench["top"] for b in extra):
    sys.exit(sys.argv[1] + ": no extra bench of " + bench["top"])
print("\n".join(p for b in extra for p in b["plusargs"]))' "$extra_config" "$design") || exit 1
    mapfile -t -O ${#entries[@]} entries <<< "$extra"
fi
BENCH_FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
DUT_MODULE=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
export BENCH_FILES DUT_MODULE
if [ ${#sources[@]} -eq 0 ] || [ ${#entries[@]} -eq 0 ]; then
    echo "no sources or runs in $design"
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
    echo "no run of $design matches: $*"
    exit 1
fi

# ELABORATION
mkdir -p "$build"
start=$(date +%s.%N)
if ! tools/bench_sim.sh elaborate "$build/elaborate.log" "${sources[@]}"; then
    grep -iE 'error' "$build/elaborate.log" | head -20
    echo "elaboration failed, see $build/elaborate.log"
    exit 1
fi
printf 'elaboration %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# RUNS
passed=0
failed=0
total=0
for entry in "${selected[@]}"; do
    run=$(sed 's/^+test=//; s/ +/,/g' <<< "$entry")
    log="$build/$run.log"
    start=$(date +%s.%N)
    timeout 1200 tools/bench_sim.sh run "$log" "${sources[@]}" $entry +period_ns=7.843
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf '%-16s pass %7.2f s\n' "$run" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-16s FAIL %7.2f s  %s\n' "$run" "$seconds" "$(grep -m 1 -iE 'error|mismatch|fail' "$log")"
    fi
    grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
