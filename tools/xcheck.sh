#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
out=build/xcheck
mkdir -p "$out"

if [ $# -gt 0 ]; then
    sources=("$@")
else
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

poppy sim --top fallow_fac_xcheck --timescale 1ns/1ps +define+FUNCTIONAL --build-threads 2 --threads 1 \
    tests/xcheck/fallow_fac_xcheck.sv "${sources[@]}" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    > "$out/xcheck.log" 2>&1
status=$?
grep -E 'XCHECK|unknown|rror' "$out/xcheck.log" | head -n 12

# A run that ends without its pass line counts as a failure.
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
    echo "xcheck failed, see $out/xcheck.log"
    exit 1
fi
