#!/usr/bin/env bash
# usage: tests/scan/run.sh [NETLIST] [CHAIN_REPORT] [OUT_DIR]
set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/4_place.v}
report=${2:-build/flow/4_place.scan.rpt}
out=${3:-build/scan_sim}
mkdir -p "$out"

for file in "$netlist" "$report"; do
    if [ ! -s "$file" ]; then
        echo "scan-sim: $file is missing"
        exit 1
    fi
done

# TOP MODULE
# Taken from the netlist, so that one command serves every block.
top=$(awk '$1 == "module" { sub(/\(.*/, "", $2); declared[$2] = 1; next }
           NF > 1 { used[$1] = 1 }
           END { for (name in declared) if (!(name in used)) print name }' "$netlist")
if [ "$(wc -w <<< "$top")" -ne 1 ]; then
    echo "scan-sim: cannot tell the top module of $netlist (${top:-none})"
    exit 1
fi

# EXPECTED LENGTHS
awk 'NR > 1 { print $2 }' "$report" > "$out/lengths.txt"
if [ "$(wc -l < "$out/lengths.txt")" -ne 16 ]; then
    echo "scan-sim: $report does not list 16 chains"
    exit 1
fi

# SHIFT
start=$SECONDS
tools/scan_sim.sh "$out/scan_sim.log" "$netlist" "$top" "+lengths=$out/lengths.txt"
status=$?
grep -E 'SCAN|rror' "$out/scan_sim.log" | head -n 40
echo "scan-sim: $((SECONDS - start)) s"

# A run that ends without its pass line counts as a failure.
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/scan_sim.log"; then
    echo "scan-sim failed, see $out/scan_sim.log"
    exit 1
fi
