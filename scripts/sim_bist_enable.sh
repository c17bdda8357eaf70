#!/usr/bin/env bash
# A_BIST_EN quiet cycles on RTL, from the testbench's BIST run with a checker bound into rdm_core
set -euo pipefail

cd "$(dirname "$0")/.."
build="${BUILD:-build}/sim_bist_enable"
# BIST_ENABLE_QUIET_AFTER=2 asks for more idle cycles than the design keeps, so the check must then fail
quiet_after="${BIST_ENABLE_QUIET_AFTER:-1}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tb/rdm_kit_models.sv
  tb/rdm_mux_model.sv
)
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "FAIL: $file missing"; exit 1; }
done

rm -rf "$build"
mkdir -p "$build"

# Build
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  -DBIST_ENABLE_QUIET_AFTER="$quiet_after" --x-initial unique --x-assign unique -j 4 \
  --Mdir "$build/obj" --top-module rdm_chip_tb -o bench -Irtl -Itb \
  "${models[@]}" $rtl tb/rdm_tb_pkg.sv tb/rdm_chip_tb.sv tb/rdm_bist_enable_checker.sv tb/rdm_bist_enable_bind.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL: build"; exit 1; }

# BIST over SPI while a slot is tracked, then twice from the pin
status=0
timeout 120 "$build/obj/bench" +test=bist +period_ns=8.333 > "$build/bist.log" 2>&1 || status=$?
grep -E "ERROR|%Error|BIST_ENABLE_CHECK|BENCH" "$build/bist.log" || true

changes=$(sed -n 's/^BIST_ENABLE_CHECK changes \([0-9]*\) failures \([0-9]*\)$/\1/p' "$build/bist.log")
failures=$(sed -n 's/^BIST_ENABLE_CHECK changes \([0-9]*\) failures \([0-9]*\)$/\2/p' "$build/bist.log")
if [ "$status" -ne 0 ] || [ -z "$changes" ] || [ "$failures" != "0" ] || grep -qE "%Error|BENCH FAIL" "$build/bist.log" \
   || ! grep -q "^BENCH PASS" "$build/bist.log"; then
  echo "FAIL: A_BIST_EN check (exit $status, see $build/bist.log)"
  exit 1
fi
if [ "$changes" -eq 0 ]; then
  echo "FAIL: A_BIST_EN never changed"
  exit 1
fi
echo "PASS: $changes A_BIST_EN changes, each with no SRAM access in the cycle before, of and $quiet_after after"
