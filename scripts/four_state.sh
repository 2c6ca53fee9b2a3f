#!/usr/bin/env bash
# Four-state simulation of the RTL through power-on reset with Icarus Verilog.
# Extra arguments go to the testbench as plusargs (for example +hresetn_ns=1).

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "four_state: $*" >&2
  exit 1
}

# tools and inputs
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Icarus 12 does not take the FFTs' constant functions, so an older copy
# earlier on PATH would fail with elaboration errors.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found ${version:-none}"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

kit=$FLOW_HOME/platforms/asap7/verilog
out=build/four_state
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v tests/ICGx2_ASAP7_75t_R.v"
for file in $rtl $models tests/four_state_tb.sv $kit/fakeram_256x128.v $kit/fakeram7_256x32.v; do
  [ -f "$file" ] || fail "missing $file"
done

# kit macro models
# Icarus rejects the edge-sensitive path in the specify block of the kit's
# fakeram models, so copies without that block are written to build/.
for macro in fakeram_256x128 fakeram7_256x32; do
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit/$macro.v" > "$out/$macro.v"
  grep -q "module $macro" "$out/$macro.v" || fail "no module $macro in $kit/$macro.v"
  ! grep -q specify "$out/$macro.v" || fail "specify block left in $out/$macro.v"
done

# build
status=0
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
  tests/four_state_tb.sv $rtl $models "$out/fakeram_256x128.v" "$out/fakeram7_256x32.v" \
  > "$out/build.log" 2>&1 || status=$?
cat "$out/build.log"
[ "$status" -eq 0 ] || fail "build failed with $status"

# run
status=0
vvp -n "$out/four_state.vvp" "$@" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ "$status" -eq 0 ] || fail "simulation exited with $status"
grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log" || fail "no passing summary in $out/run.log"
