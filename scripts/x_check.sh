#!/usr/bin/env bash
# Four-state reset check in Icarus: no control output of rdm_chip is unknown
# after rst_n. Extra arguments go to the simulation (+skip_reset must fail).
set -euo pipefail

cd "$(dirname "$0")/.."
build="${BUILD:-build}/x_check"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "FAIL: $file missing"; exit 1; }
done
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

mkdir -p "$build"
iverilog -g2012 -DFUNCTIONAL -o "$build/sim" -s rdm_x_check_tb "${models[@]}" $rtl tb/rdm_x_check_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL: build"; exit 1; }

status=0
timeout 120 vvp -n "$build/sim" "$@" > "$build/sim.log" 2>&1 || status=$?
grep -E "X_CHECK" "$build/sim.log" | head -5 || true
if [ "$status" -ne 0 ] || ! grep -q "^X_CHECK PASS" "$build/sim.log" || grep -q "X_CHECK FAIL" "$build/sim.log"; then
  echo "FAIL: unknown control output after reset (see $build/sim.log)"
  exit 1
fi
echo "x_check: passed"
