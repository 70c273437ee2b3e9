#!/usr/bin/env bash
# Scan shift simulation of the placed netlist through all chains (run.sh [--wrong-length])
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
checks=${CHECKS_BUILD:-build/checks}
mode=shift
[[ ${1:-} == --wrong-length ]] && mode=wrong_length
out=$checks/scan/$mode
database=${SCAN_DB:-build/flow/placed.odb}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The flow may rewrite the database while we read it, so we take a copy first.
[[ -f $database ]] || { echo "scan shift: FAIL (no $database)"; exit 1; }
cp "$database" "$out/placed.odb.tmp"
mv "$out/placed.odb.tmp" "$out/placed.odb"

# chain order and netlist
CHECK_DB=$out/placed.odb CHECK_OUT=$out openroad -no_init -no_splash -exit tests/scan/chains.tcl \
    > "$out/chains.log" 2>&1 || { tail -5 "$out/chains.log"; echo "scan shift: FAIL (chain trace)"; exit 1; }
grep '^scan chain' "$out/chains.log"

# The kit ships RVT models only, and the other flavours have the same function.
sed -i -E 's/_ASAP7_75t_(SL|L)( |$)/_ASAP7_75t_R\2/' "$out/placed.v"

chains=$out/chains.txt
if [[ $mode == wrong_length ]]; then
    # chain 0 one flop longer than traced
    awk '$2 == 0 { $4 += 1 } { print }' "$out/chains.txt" > "$out/chains_wrong.txt"
    chains=$out/chains_wrong.txt
fi

iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" tests/scan/scan_shift_tb.sv "$out/placed.v" models/*.sv \
    "$kit"/asap7sc7p5t_*.v > "$out/compile.log" 2>&1 \
    || { grep -v sorry "$out/compile.log" | head -20; echo "scan shift: FAIL (compile)"; exit 1; }

set +e
timeout 1800 vvp -n "$out/scan_shift.vvp" +chains="$chains" > "$out/shift.log" 2>&1
status=$?
set -e
grep '^scan ' "$out/shift.log" || true
if [[ $status -ne 0 ]] || ! grep -q '^scan shift: PASS' "$out/shift.log"; then
    [[ $status -ne 0 ]] && echo "scan shift: vvp exit $status, log $out/shift.log"
    exit 1
fi
