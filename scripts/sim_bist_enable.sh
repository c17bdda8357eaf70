#!/usr/bin/env bash
# A_BIST_EN quiet cycles from the testbench's BIST run, with a checker bound to
# the nine macros. BIST_ENABLE_NETLIST (a gate-level netlist) or BIST_ENABLE_ODB
# (a database to write one from) runs it on the netlist instead of the RTL, and
# REUSE_BUILD=1 runs the last build again.
set -euo pipefail

cd "$(dirname "$0")/.."
netlist="${BIST_ENABLE_NETLIST:-}"
odb="${BIST_ENABLE_ODB:-}"
if [ -n "$netlist" ] || [ -n "$odb" ]; then
  mode=netlist
  build="${BUILD:-build}/sim_bist_enable_netlist"
else
  mode=rtl
  build="${BUILD:-build}/sim_bist_enable"
fi
# BIST_ENABLE_QUIET_AFTER=2 asks for more idle cycles than the design keeps, so the check must then fail
quiet_after="${BIST_ENABLE_QUIET_AFTER:-1}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

tools=(verilator python3)
[ "$mode" = netlist ] && tools+=(yosys)
[ -n "$odb" ] && tools+=(openroad)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tb/rdm_kit_models.sv
)
if [ "$mode" = rtl ]; then
  models+=(tb/rdm_mux_model.sv)
  read -r -a design <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
  bind=tb/rdm_bist_enable_bind.sv
  inputs=("${models[@]}")
  run_limit=120
else
  liberty="${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  bind=tb/rdm_bist_enable_netlist_bind.sv
  inputs=("${models[@]}" "$liberty" $odb $netlist)
  run_limit=1500
fi
for file in "${inputs[@]}"; do
  [ -f "$file" ] || { echo "FAIL: $file missing"; exit 1; }
done

if [ "${REUSE_BUILD:-0}" != 1 ] || [ ! -x "$build/obj/bench" ]; then
rm -rf "$build"
mkdir -p "$build"

# Netlist from the database, without fill, decap, antenna diodes, pad fillers,
# corners and bond pads
if [ -n "$odb" ]; then
  netlist="$build/netlist.v"
  cat > "$build/netlist.tcl" <<TCL
read_db $odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set type [\$master getType]
    if { \$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER COVER} || [string match ENDCAP* \$type] } {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
TCL
  openroad -exit -no_splash -threads 4 "$build/netlist.tcl" > "$build/netlist.log" 2>&1 \
    || { tail -5 "$build/netlist.log"; echo "FAIL: netlist"; exit 1; }
fi

# Cell models from the Liberty. The clock gate has no Liberty function, so its
# model comes from tb/rdm_kit_models.sv.
if [ "$mode" = netlist ]; then
  yosys -q -p "read_liberty -ignore_miss_func $liberty; delete sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold; write_verilog -noattr $build/cells.v" \
    > "$build/cells.log" 2>&1 || { tail -5 "$build/cells.log"; echo "FAIL: cell models"; exit 1; }
  design=(rtl/rdm_pkg.sv "$build/cells.v" "$netlist")
fi

# Build
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-PINMISSING -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j 4 --Mdir "$build/obj" --top-module rdm_chip_tb -o bench -Irtl -Itb \
  "${models[@]}" "${design[@]}" tb/rdm_tb_pkg.sv tb/rdm_chip_tb.sv tb/rdm_bist_enable_checker.sv "$bind" \
  > "$build/build.log" 2>&1 || { grep -m 10 -E "%Error|error" "$build/build.log"; echo "FAIL: build"; exit 1; }
fi

# BIST over SPI while a slot is tracked, then twice from the pin
status=0
timeout "$run_limit" "$build/obj/bench" +test=bist +period_ns=8.333 +bist_enable_quiet_after="$quiet_after" \
  > "$build/bist.log" 2>&1 || status=$?
grep -E "ERROR|%Error|BIST_ENABLE_CHECK|BENCH" "$build/bist.log" | head -20 || true

changes=$(sed -n 's/^BIST_ENABLE_CHECK changes \([0-9]*\) failures \([0-9]*\)$/\1/p' "$build/bist.log")
failures=$(sed -n 's/^BIST_ENABLE_CHECK changes \([0-9]*\) failures \([0-9]*\)$/\2/p' "$build/bist.log")
if [ "$status" -ne 0 ] || [ -z "$changes" ] || [ "$failures" != "0" ] || grep -qE "%Error|BENCH FAIL" "$build/bist.log" \
   || ! grep -q "^BENCH PASS" "$build/bist.log"; then
  echo "FAIL: A_BIST_EN check on the $mode (exit $status, see $build/bist.log)"
  exit 1
fi
if [ "$changes" -eq 0 ]; then
  echo "FAIL: A_BIST_EN never changed"
  exit 1
fi
echo "PASS: $changes A_BIST_EN changes on the $mode, each with no SRAM access in the cycle before, of and $quiet_after after"
