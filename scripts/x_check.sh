#!/usr/bin/env bash
# Four-state reset check in Icarus: no control output of rdm_chip is unknown
# after rst_n. Extra arguments go to the simulation (+skip_reset must fail).
# X_CHECK_NETLIST (a gate-level netlist) or X_CHECK_ODB (a database to write
# one from) runs the same check on the netlist instead of the RTL.
set -euo pipefail

cd "$(dirname "$0")/.."
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
netlist="${X_CHECK_NETLIST:-}"
odb="${X_CHECK_ODB:-}"
if [ -n "$netlist" ] || [ -n "$odb" ]; then
  build="${BUILD:-build}/x_check_netlist"
else
  build="${BUILD:-build}/x_check"
fi

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
if [ -n "$odb" ]; then
  command -v openroad > /dev/null || { echo "FAIL: openroad not found"; exit 1; }
  [ -f "$odb" ] || { echo "FAIL: $odb missing"; exit 1; }
fi
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "FAIL: $netlist missing"; exit 1; }
fi

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for file in "${models[@]}" "$cells"; do
  [ -f "$file" ] || { echo "FAIL: $file missing"; exit 1; }
done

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

# Design sources
if [ -n "$netlist" ]; then
  # The kit's flops and latches change Q in the same time step as their clock,
  # so behind a zero-delay clock tree the next flop can sample the new value.
  # We give Q and Q_N 100 ps in a copy of the cell models to avoid that race.
  sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
      -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
      "$cells" > "$build/sg13g2_stdcell_q_delay.v"
  grep -q "buf #0.1 (Q, int_fwire_IQ)" "$build/sg13g2_stdcell_q_delay.v" \
    || { echo "FAIL: no flop output found to delay in the cell models"; exit 1; }
  cells="$build/sg13g2_stdcell_q_delay.v"
  design=("$netlist")
else
  read -r -a design <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
fi

# Build
iverilog -g2012 -DFUNCTIONAL -o "$build/sim" -s rdm_x_check_tb "${models[@]}" "$cells" "${design[@]}" tb/rdm_x_check_tb.sv \
  > "$build/build.log" 2>&1 || { grep -v "sorry:" "$build/build.log" | tail -20; echo "FAIL: build"; exit 1; }

# Reset and 100 cycles
status=0
timeout 300 vvp -n "$build/sim" "$@" > "$build/sim.log" 2>&1 || status=$?
grep -E "X_CHECK" "$build/sim.log" | head -5 || true
if [ "$status" -ne 0 ] || ! grep -q "^X_CHECK PASS" "$build/sim.log" || grep -q "X_CHECK FAIL" "$build/sim.log"; then
  echo "FAIL: unknown control output after reset (see $build/sim.log)"
  exit 1
fi
echo "x_check: passed${netlist:+ on $netlist}"
