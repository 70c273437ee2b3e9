#!/usr/bin/env bash
# Four-state reset simulation of rigaudon_vre in Icarus (run.sh [--no-reset])
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mode=reset
plusargs=
if [[ ${1:-} == --no-reset ]]; then
    mode=no_reset
    plusargs=+no_reset
fi
out=${CHECKS_BUILD:-build/checks}/fourstate/$mode
rm -rf "$out/rtl"
mkdir -p "$out/rtl"

# Icarus cannot index an outer dimension of a multi-dimensional packed array with a variable
# (step[axis][11]), so these modules are converted to plain Verilog by yosys-slang first. Their clock
# gates stay vre_clock_gate instances.
converted="vre_direction vre_loader vre_ray_setup vre_step_unit"
tops=
for module in $converted; do tops="$tops --top $module"; done
cat > "$out/clock_gate_stub.v" <<'STUB'
module vre_clock_gate(input clk, input enable, input test_enable, output gated_clk);
endmodule
STUB
yosys -q -m slang -l "$out/convert.log" -p "read_verilog -lib $out/clock_gate_stub.v; \
    read_slang $(ls rtl/*.sv | grep -v /vre_clock_gate.sv | tr '\n' ' ') $tops; \
    write_verilog -noattr $out/converted.v" > /dev/null \
    || { tail -5 "$out/convert.log"; echo "fourstate: FAIL (conversion)"; exit 1; }
for module in $converted; do
    grep -q "^module $module(" "$out/converted.v" || { echo "fourstate: FAIL ($module not converted)"; exit 1; }
done

# Icarus does not parse the property implication |->. Concurrent assertions are not simulated
# by Icarus anyway, so the copy only has to parse: a |-> b with no delay is a -> b.
sources=()
for file in rtl/*.sv; do
    module=$(basename "$file" .sv)
    [[ " $converted " == *" $module "* ]] && continue
    sed 's/|->/->/g' "$file" > "$out/rtl/$module.sv"
    sources+=("$out/rtl/$module.sv")
done

iverilog -g2012 -gsupported-assertions -s fourstate_tb -o "$out/fourstate.vvp" \
    tests/fourstate/fourstate_tb.sv "${sources[@]}" "$out/converted.v" models/*.sv \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | head -20; echo "fourstate: FAIL (compile)"; exit 1; }

set +e
timeout 600 vvp -n "$out/fourstate.vvp" $plusargs > "$out/run.log" 2>&1
status=$?
set -e
grep '^fourstate:' "$out/run.log" || true
if [[ $status -ne 0 ]] || ! grep -q '^fourstate: PASS' "$out/run.log"; then
    [[ $status -ne 0 ]] && echo "fourstate: vvp exit $status, log $out/run.log"
    exit 1
fi
