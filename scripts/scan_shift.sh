#!/usr/bin/env bash
# Scan shift through every chain of the placed netlist, in Verilator with cell
# models that Yosys derives from the kit's Liberty. Extra arguments go to the
# simulation (+no_scan_enable must fail); REUSE_BUILD=1 runs the last build again.
set -euo pipefail

cd "$(dirname "$0")/.."
build="${BUILD:-build}/scan_shift"
odb="${SCAN_ODB:-build/flow/results/ihp-sg13g2/rdm_chip/base/3_place.odb}"
liberty="${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

for tool in verilator yosys openroad; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for file in "$odb" "$liberty"; do
  [ -f "$file" ] || { echo "FAIL: $file missing"; exit 1; }
done
mkdir -p "$build"
if [ "${REUSE_BUILD:-0}" != 1 ] || [ ! -x "$build/obj/bench" ]; then

# Netlist and cell models. The clock gate has no Liberty function, so its
# model comes from tb/rdm_kit_models.sv.
cat > "$build/netlist.tcl" <<TCL
read_db $odb
# Pad-ring corners and fillers carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if { [string match sg13g2_Corner* [\$master getName]] || [string match sg13g2_Filler* [\$master getName]] } {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $build/placed.v
TCL
openroad -exit -no_splash "$build/netlist.tcl" > "$build/netlist.log" 2>&1 \
  || { tail -5 "$build/netlist.log"; echo "FAIL: netlist"; exit 1; }
yosys -q -p "read_liberty -ignore_miss_func $liberty; delete sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold; write_verilog -noattr $build/cells.v" \
  > "$build/cells.log" 2>&1 || { tail -5 "$build/cells.log"; echo "FAIL: cell models"; exit 1; }

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MULTIDRIVEN -Wno-PINMISSING -DFUNCTIONAL -j 4 --Mdir "$build/obj" --top-module rdm_scan_shift_tb -o bench \
  "$build/cells.v" tb/rdm_kit_models.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$build/placed.v" tb/rdm_scan_shift_tb.sv > "$build/build.log" 2>&1 \
  || { grep -m 10 -i error "$build/build.log"; echo "FAIL: build"; exit 1; }
fi

# Shift
status=0
timeout 600 "$build/obj/bench" "$@" > "$build/shift.log" 2>&1 || status=$?
grep -E "^SCAN_SHIFT" "$build/shift.log" | head -10 || true
if [ "$status" -ne 0 ] || ! grep -q "^SCAN_SHIFT PASS" "$build/shift.log"; then
  echo "FAIL: scan shift (see $build/shift.log)"
  exit 1
fi
echo "scan_shift: passed"
