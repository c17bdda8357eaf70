# Hand-off views of the final database
# Usage: openroad -exit -no_splash scripts/handoff.tcl, with HANDOFF_ODB and
# HANDOFF_DIR set, and HANDOFF_VIEW either abstract (LEF and netlists) or a
# corner name (Liberty, which then needs HANDOFF_SPEF)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $out

# Abstract and netlists
if { $view eq "abstract" } {
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $out/rdm_chip.lef
  write_verilog -include_pwr_gnd $out/rdm_chip_power.v

  # Fill, pad fillers, corners and bond pads carry no logic and have no
  # timing view, so the plain netlist leaves them out.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in {CORE_SPACER CORE_WELLTAP PAD_SPACER COVER} || [string match ENDCAP* [$master getType]] } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/rdm_chip.v
  exit
}

# Timing model of one corner. The session loads that corner's libraries
# alone, because a model written with several corners loaded takes the slow
# corner's delays into the fast one.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set io_corner [dict get {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C   typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $view]
# The kit's fast SRAM view is at -55 C, the nearest to the -40 C corner.
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $view]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$view.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {512x64 512x32 256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(HANDOFF_ODB)

# The board's driving cell stays out of the session, because
# write_timing_model would count its delay into every input arc, and the
# integrator's own driver takes its place.
rename ::set_driving_cell {}
rename ::sta::set_driving_cell {}
proc ::sta::set_driving_cell { args } {}
proc ::set_driving_cell { args } {}

set ::clock_tree_built 1
read_sdc constraints/rdm_chip_func.sdc
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name rdm_chip_$view $out/rdm_chip_$view.lib
