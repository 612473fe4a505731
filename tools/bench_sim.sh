#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

mode=$1
log=$2
shift 2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
# The bench's own files; BENCH_FILES names another copy, such as a patched one.
read -r -a bench <<< "${BENCH_FILES:-tb/fallow_fac_tb.sv}"

# RANDOM START
# A run that asks the open simulator for a random start state gets one drawn
# from the same seed in the device (DUT_MODULE names a device other than
# fallow_fac).
options=()
if [[ " $* " == *" +verilator+rand+reset+2 "* ]]; then
    seed=$(sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p' <<< "$*")
    options=(--two-state="random:${seed:-1}" --two-state-module "${DUT_MODULE:-fallow_fac}")
fi

case $mode in
    elaborate) options+=(--lint-only) ;;
    run) options+=(--threads 1) ;;
    *)
        echo "bench_sim: unknown mode $mode"
        exit 2
        ;;
esac

exec poppy sim --top fallow_fac_tb --timescale 1ns/1ps +define+FUNCTIONAL \
    --build-threads "${JOBS:-2}" "${options[@]}" \
    "${bench[@]}" "$@" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    > "$log" 2>&1
