#!/usr/bin/env bash
# Each step is a check. A failing step whose key stands in tb/pending is
# a listed miss; any other failure fails the run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
listed=0

listed_miss() {
    grep -qE "^$1([[:space:]]|$)" tb/pending 2> /dev/null
}

report() {
    local key=$1
    local status=$2
    local seconds=$3
    local log=build/ci/$key.log
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf '%-14s pass  %5d s\n' "$key" "$seconds"
    elif listed_miss "$key"; then
        listed=$((listed + 1))
        printf '%-14s miss  %5d s  (listed in tb/pending)\n' "$key" "$seconds"
        tail -n 5 "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        printf '%-14s FAIL  %5d s\n' "$key" "$seconds"
        tail -n 20 "$log" | sed 's/^/    /'
    fi
}

step() {
    local key=$1
    shift
    local start=$SECONDS
    "$@" > "build/ci/$key.log" 2>&1
    report "$key" $? $((SECONDS - start))
}

# A step in the background runs beside the steps that follow it, and is
# reported where wait_steps collects it.
background=()
step_in_background() {
    local key=$1
    shift
    (
        start=$SECONDS
        "$@" > "build/ci/$key.log" 2>&1
        echo "$? $((SECONDS - start))" > "build/ci/$key.status"
    ) &
    background+=("$key:$!")
}

# A group of steps that runs in order in the background, each reported by
# its own key where wait_steps collects the group.
group_in_background() {
    local name=$1
    shift
    local keys=("$@")
    (
        for key in "${keys[@]}"; do
            start=$SECONDS
            "group_step_$key" > "build/ci/$key.log" 2>&1
            echo "$? $((SECONDS - start))" > "build/ci/$key.status"
        done
    ) &
    local pid=$!
    for key in "${keys[@]}"; do
        background+=("$key:$pid")
    done
}

wait_steps() {
    local entry key status seconds
    for entry in "${background[@]}"; do
        key=${entry%%:*}
        wait "${entry#*:}" 2> /dev/null
        if read -r status seconds < "build/ci/$key.status" 2> /dev/null; then
            report "$key" "$status" "$seconds"
        else
            report "$key" 1 0
        fi
    done
    background=()
}

# GENERATED FILES
step generated bash -c 'python3 scripts/gen_tables.py --write && python3 scripts/gen_cases.py && git diff --exit-code -- rtl tests/cases'

# MODEL
step model python3 model/test_model.py
step cancellation python3 scripts/check_cancellation.py

# FUNCTION
# The frozen design's RTL and bench are locked, so its coverage and mutants
# run in make signoff alone. The three-lane block's patched copy gets them
# here, and its bench must fail on the frozen RTL, in the runs that ECO 2
# adds on release 1.1's RTL, in the runs that ECO 3 adds on release 1.2's,
# and in the runs that ECO 4 adds on release 1.3's.
step function signoff run signoff/fallow_fac.toml --only lock,design,bench --out build/signoff/function
# The patched copy and its cases are made once, ahead of every step that reads
# them. Its coverage and mutants take the longest, so they run beside the
# layout steps below.
step eco_cases make eco-src eco-cases
step_in_background eco_function signoff run signoff/fallow_fac_eco1.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/eco_function
step eco_frozen_rtl make eco-bench-frozen
step eco_released_rtl make eco-bench-released
step eco_release_12_rtl make eco-bench-release-1.2 \
    ECO_RUNS='reference_constellation reference_sync reference_move reference_interference'
step eco_release_13_rtl make eco-bench-release-1.3 \
    ECO_RUNS='reference_identification reference_identification_unsmoothed reference_echo'
step eco_model make eco-model
# Mutant 102 of the three-lane mutant check survives as an equivalent mutant;
# its proof must hold, and must fail with another bit of the count inverted.
step survivor_102 bash -c 'python3 tests/survivors/survivor_102.py \
    && { python3 tests/survivors/survivor_102.py --bit 0; [ $? -eq 1 ]; }'
step xcheck tools/xcheck.sh
step reset_order tools/reset_order.sh
step eco_xcheck make eco-xcheck
step eco_reset_order make eco-reset-order
step lanes tests/lanes/run.sh

# FOUR-LANE DERIVATIVE
# Its function first, then its layout in the background beside the
# three-lane layout below, on the derivative's own six threads.
step l4_function bash -c 'make l4-src l4-cases \
    && signoff run signoff/fallow_fac_l4.toml --only lock,design,bench --out build/signoff/l4_function'
step l4_xcheck make l4-xcheck
group_step_l4_place() { make l4-place; }
group_step_l4_early() { make l4-early; }
group_step_l4_route() { make l4-gds; }
group_step_l4_routed() { python3 scripts/check_routed.py build/l4/flow/7_route; }
group_step_l4_scan() { make l4-scan-sim SCAN_NETLIST=build/l4/flow/final.v; }
group_step_l4_equivalence() { make l4-equivalence EQUIV_NETLIST=build/l4/flow/final.v; }
group_step_l4_reset_crossings() { make l4-reset-crossings; }
group_in_background l4_layout l4_place l4_early l4_route l4_routed l4_scan l4_equivalence l4_reset_crossings

# LAYOUT
# The three-lane block as released, from its patched copy.
step place make eco-place
step placed_wns python3 scripts/check_placed_timing.py build/eco/flow/4_place.log
step early make eco-early
step route make eco-gds eco-views
step routed python3 scripts/check_routed.py build/eco/flow/7_route
step scan make eco-scan-sim SCAN_NETLIST=build/eco/flow/final.v
step equivalence make eco-equivalence EQUIV_NETLIST=build/eco/flow/final.v
step clocks make eco-check-clocks
step view_budgets make eco-view-budgets
step utilization make eco-check-utilization
step correlation make eco-check-correlation
step stage_losses make eco-stage-losses
step layer_rc make eco-fit-layer-rc
step kit_liberty make eco-check-kit-liberty
step cross_clock make eco-cross-clock
step reset_crossings make eco-reset-crossings

# EXTRA DRC RULES
# The whole deck on the release layout takes hours and runs apart from CI.
# Here it must pass the clean sample and catch the planted fault.
step extra_drc bash -c 'make extra-drc GDS=build/checks/extra_drc_sample.gds EXTRA_DRC_DIR=build/checks/extra_drc_sample THREADS=2 \
    && { make extra-drc GDS=build/checks/extra_drc_fault.gds EXTRA_DRC_DIR=build/checks/extra_drc_fault THREADS=2 > build/ci/extra_drc_fault.out 2>&1; \
         status=$?; cat build/ci/extra_drc_fault.out; [ $status -ne 0 ] && grep -q "^extra_drc: FAIL, rules broken: M2.d$" build/ci/extra_drc_fault.out; }'

wait_steps
echo "$passed passed, $failed failed"
[ "$listed" -eq 0 ] || echo "$listed listed misses"
[ "$failed" -eq 0 ]
