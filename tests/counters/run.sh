#!/usr/bin/env bash
# Saturation bench of the work counters (run.sh [--wrap])
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mode=saturate
if [[ ${1:-} == --wrap ]]; then
    mode=wrap
fi
out=build/saturation/$mode
rm -rf "$out"
mkdir -p "$out"

read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

# The wrapping copy adds the low 32 bits of the sum where the counters saturate.
if [[ $mode == wrap ]]; then
    sed -E "s/(sample|skip)_(one|two) = '1;/\1_\2 = \1_plus_\2[31:0];/" \
        rtl/vre_work_counters.sv > "$out/vre_work_counters.sv"
    [[ $(grep -c "_\(one\|two\) = '1;" "$out/vre_work_counters.sv") -eq 0 && \
       $(grep -c "_\(one\|two\) = s[a-z]*_plus_\(one\|two\)\[31:0\];" "$out/vre_work_counters.sv") -eq 8 ]] \
        || { echo "counters: FAIL (the wrapping copy was not made)"; exit 1; }
    rtl=("${rtl[@]/rtl\/vre_work_counters.sv/$out/vre_work_counters.sv}")
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --Mdir "$out/obj" --top-module counters_tb -o bench \
    models/fakeram_256x128.sv models/fakeregfile_64x64.sv tb/vre_icg_model.sv \
    "${rtl[@]}" tb/vre_axi_master.sv tests/counters/counters_tb.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "counters: FAIL (build)"; exit 1; }

set +e
timeout 300 "$out/obj/bench" > "$out/run.log" 2>&1
status=$?
set -e
grep -E '^(counters|COUNTERS|BENCH FAIL)' "$out/run.log" || true
if [[ $status -ne 0 ]] || grep -q '^COUNTERS FAIL' "$out/run.log" || ! grep -q '^COUNTERS PASS' "$out/run.log"; then
    [[ $status -ne 0 ]] && echo "counters: bench exit $status, log $out/run.log"
    exit 1
fi
