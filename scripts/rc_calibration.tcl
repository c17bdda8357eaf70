# Wire parasitics three ways on one routed database: the placement estimate,
# the global-route estimate and the extraction that sign-off reads
# Usage: openroad -exit -no_splash scripts/rc_calibration.tcl, with RC_ODB
# and RC_OUT (a folder) set; scripts/rc_calibration.py compares the three

foreach name {RC_ODB RC_OUT} {
  if { ![info exists ::env($name)] } {
    puts "FAIL $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
set ::env(RCX_RULES) $platform/rcx_patterns.rules
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {512x64 512x32 256x32} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(RC_ODB)
set ::clock_tree_built 1
read_sdc constraints/rdm_chip_func.sdc
file mkdir $::env(RC_OUT)

# Clock nets by name, for the comparison
set clock_nets [open $::env(RC_OUT)/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    puts $clock_nets [$net getName]
  }
}
close $clock_nets

set ::env(PLATFORM_DIR) $platform
if { [info exists ::env(RC_TCL)] } {
  source $::env(RC_TCL)
} else {
  source $platform/setRC.tcl
}
estimate_parasitics -placement -spef_file $::env(RC_OUT)/placement.spef

source flow/global_route.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_iterations 30
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/global_route.spef

source flow/signoff_parasitics.tcl
restore_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RC_OUT)/extracted.spef
