#!/usr/bin/env bash
# usage: tools/xcheck.sh [--design FILE] [--top MODULE] [--out DIR] [SOURCES...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
design=design.json
top=
out=build/xcheck
while [ $# -gt 0 ]; do
    case $1 in
        --design) design=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) break ;;
    esac
done
mkdir -p "$out"

# SOURCES
# The top and the files come from the description unless given on the command line.
mapfile -t described < <(python3 -c 'import json, sys; design = json.load(open(sys.argv[1]))
print(design["top"], *design["files"], sep="\n")' "$design")
if [ ${#described[@]} -lt 2 ]; then
    echo "xcheck: cannot read $design"
    exit 1
fi
top=${top:-${described[0]}}
if [ $# -gt 0 ]; then
    sources=("$@")
else
    sources=("${described[@]:1}")
fi

poppy sim --top fallow_fac_xcheck --timescale 1ns/1ps +define+FUNCTIONAL "+define+DUT_MODULE=$top" \
    --build-threads 2 --threads 1 \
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
