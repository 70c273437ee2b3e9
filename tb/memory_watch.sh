#!/usr/bin/env bash
# Memory watch: bench runs with vre_memory_watch bound into both lanes (memory_watch.sh [--delayed-read])
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mode=rtl
bank_model=models/fakeram_256x128.sv
if [[ ${1:-} == --delayed-read ]]; then
    mode=delayed_read
    bank_model=tb/vre_delayed_ram.sv
fi
out=${MEMORY_WATCH_BUILD:-build/checks/memory_watch}/$mode
mkdir -p "$out"

read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
read -r -a bench <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --Mdir "$out/obj" --top-module rigaudon_vre_tb -o bench \
    "$bank_model" models/fakeregfile_64x64.sv tb/vre_icg_model.sv \
    "${rtl[@]}" "${bench[@]}" tb/vre_memory_watch.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "memory watch: FAIL (build)"; exit 1; }

# Runs that read every bank of both lanes, with resets in load, render and drain
runs=("+test=workload" "+test=random +seed=1" "+test=skips" "+test=resets +seed=3")
status=0
for run in "${runs[@]}"; do
    name=$(echo "${run//+/}" | tr ' ' ',')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    if ! timeout 300 "$out/obj/bench" $run +period_ns=0.938 > "$log" 2>&1; then
        echo "memory watch $name: FAIL (exit, see $log)"
        status=1
        continue
    fi
    summaries=$(grep -c '^memory watch: lane [01] [0-9]* failures$' "$log" || true)
    failures=$(grep -E '^memory watch: lane ' "$log" | awk '{s += $5} END {print s + 0}')
    lines=$(grep -c '^bank access: lane [01] bank [0-7] timed [0-9]* max [0-9]* edges$' "$log" || true)
    untimed=$(grep -Ec '^bank access: .* timed 0 ' "$log" || true)
    slow=$(grep -E '^bank access: ' "$log" | grep -Evc ' max 5 edges$' || true)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    if [[ $verdict != "BENCH PASS" ]] || grep -q '^BENCH FAIL' "$log" \
        || [[ $summaries -ne 2 || $failures -ne 0 || $lines -ne 16 || $untimed -ne 0 || $slow -ne 0 ]]; then
        grep -E '^(MEMORY|BENCH) FAIL' "$log" | head -5 || true
        echo "memory watch $name: FAIL (${verdict:-no verdict}, $failures watch failures in $summaries of 2 lanes, $lines of 16 bank lines, $untimed banks untimed, $slow not at 5 edges)"
        status=1
    else
        echo "memory watch $name: PASS ($(grep -E '^bank access: ' "$log" | awk '{s += $8} END {print s}') bank accesses timed)"
    fi
done
exit $status
