#!/usr/bin/env bash
# usage: tools/scan_sim.sh LOG NETLIST TOP PLUSARGS...
set -u
cd "$(dirname "$0")/.."

log=$1
netlist=$2
top=$3
shift 3
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

poppy sim --top fallow_fac_scan_tb --timescale 1ns/1ps -nospecify +define+FUNCTIONAL "+define+DUT_MODULE=$top" \
    --build-threads 2 --threads 2 \
    tests/scan/fallow_fac_scan_tb.sv "$netlist" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$@" > "$log" 2>&1
