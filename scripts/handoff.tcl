# Hand-off views of the final database: one corner's timing model, or the
# abstract LEF and the netlist. A session loads one corner only, because a
# view written with several corners loaded mixes their delays.
# Usage: openroad -exit -no_splash scripts/handoff.tcl with HANDOFF_ODB,
# HANDOFF_DIR and either HANDOFF_CORNER (and HANDOFF_SPEF) or HANDOFF_LEF=1
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(HANDOFF_DIR)
file mkdir $out

if { [info exists ::env(HANDOFF_LEF)] } {
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $out/rdm_chip.lef
  write_verilog $out/rdm_chip.v

  # Pinout: each port's pad and bond pad centre
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pinout [open $out/rdm_chip_pinout.csv w]
  puts $pinout "port,direction,pad,pad_cell,bond_x_um,bond_y_um"
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set pad ""
    set bond ""
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isPad] && ![string match bondpad* [[$inst getMaster] getName]] } { set pad $inst }
      if { [string match bondpad* [[$inst getMaster] getName]] } { set bond $inst }
    }
    if { $pad eq "" || $bond eq "" } { continue }
    set box [$bond getBBox]
    puts $pinout [format "%s,%s,%s,%s,%.1f,%.1f" [$bterm getName] [$bterm getIoType] [$pad getName] \
      [[$pad getMaster] getName] [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
  close $pinout
  exit
}

# Liberty of the corner, named as the sign-off corners are
set corner $::env(HANDOFF_CORNER)
set io [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io.lib
foreach macro {512x64 512x32 256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram.lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc constraints/rdm_chip_func.sdc
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name rdm_chip_$corner $out/rdm_chip_$corner.lib
