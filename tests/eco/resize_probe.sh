#!/bin/bash
# ECO sizing and buffering on a routed database, with the Vt swaps left out
#
# usage: tests/eco/resize_probe.sh FLOW_BUILD [OUT]
# FLOW_BUILD must hold routed.odb and routed.spef. The probe runs flow/scripts/eco.tcl without its
# swap_to_slvt step, so that repair_timing has to resize and buffer, and saves nothing into FLOW_BUILD.
# It exits 0 only when the ECO stage ends and writes its database.
set -u
build=$(realpath "${1:?usage: $0 FLOW_BUILD [OUT]}")
out=$(realpath -m "${2:-build/eco_probe}")
threads=${FLOW_THREADS:-8}

for file in routed.odb routed.spef; do
    [ -f "$build/$file" ] || { echo "resize probe: FAIL ($build/$file missing)"; exit 1; }
done
grep -q '^swap_to_slvt ' flow/scripts/eco.tcl || { echo "resize probe: FAIL (no swap_to_slvt line in eco.tcl)"; exit 1; }

rm -rf "$out"
mkdir -p "$out/build"
ln -s "$build/routed.odb" "$out/build/routed.odb"
ln -s "$build/routed.spef" "$out/build/routed.spef"
sed -e "s|^source \[file join \[file dirname \[info script\]\] eco_procs.tcl\]|source flow/scripts/eco_procs.tcl|" \
    -e "s|^swap_to_slvt .*|puts \"resize probe: Vt swaps left out\"|" \
    flow/scripts/eco.tcl > "$out/eco_resize.tcl"

FLOW_BUILD="$out/build" FLOW_THREADS=$threads \
    openroad -no_init -no_splash -threads "$threads" -exit "$out/eco_resize.tcl" > "$out/eco_resize.log" 2>&1
status=$?
grep -E '^(eco route|\[ERROR|Signal)|addDirtyNet' "$out/eco_resize.log"
if [ $status -ne 0 ] || [ ! -f "$out/build/eco_ss.odb" ]; then
    echo "resize probe: FAIL (openroad exit $status, log $out/eco_resize.log)"
    exit 1
fi
echo "resize probe: PASS (eco_ss.odb written, log $out/eco_resize.log)"
