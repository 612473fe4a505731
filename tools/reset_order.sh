#!/usr/bin/env bash
# usage: tools/reset_order.sh [--design FILE] [--top MODULE] [--out DIR] [SOURCES...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
design=design.json
top=
out=build/reset_order
while [ $# -gt 0 ]; do
    case $1 in
        --design) design=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) break ;;
    esac
done
log=${RESET_ORDER_LOG:-$out/reset_order.log}
mkdir -p "$out" "$(dirname "$log")"

# SOURCES
# The top and the files come from the description unless given on the command line.
mapfile -t described < <(python3 -c 'import json, sys; design = json.load(open(sys.argv[1]))
print(design["top"], *design["files"], sep="\n")' "$design")
if [ ${#described[@]} -lt 2 ]; then
    echo "reset-order: cannot read $design"
    exit 1
fi
top=${top:-${described[0]}}
if [ $# -gt 0 ]; then
    sources=("$@")
else
    sources=("${described[@]:1}")
fi

start=$SECONDS
timeout 600 poppy sim --top fallow_fac_reset_order --timescale 1ns/1ps +define+FUNCTIONAL "+define+DUT_MODULE=$top" \
    --build-threads 2 --threads 1 \
    tests/reset_order/fallow_fac_reset_order.sv "${sources[@]}" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    > "$log" 2>&1
status=$?
grep -E 'RESET_ORDER|reset order|rror' "$log" | head -n 24
echo "reset-order: $((SECONDS - start)) s, exit $status"

# A run that ends without its pass line, or with a failure, a crash or a
# compile error, counts as a failure.
if [ $status -ne 0 ] || ! grep -q '^RESET_ORDER PASS' "$log" || grep -q 'RESET_ORDER FAIL' "$log"; then
    echo "reset-order failed, see $log"
    exit 1
fi
