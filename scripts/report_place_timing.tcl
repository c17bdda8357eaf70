# Timing at the slow corner in one mode, with placement parasitics
# Usage: openroad -exit -no_splash scripts/report_place_timing.tcl, with
# PLACED_ODB and MODE (func, bist or shift) set, and PROPAGATED after the clock tree
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {512x64 512x32 256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(PLACED_ODB)
source $platform/setRC.tcl
# A database with its clock tree is timed with propagated clocks
set clocks "ideal clocks"
if { [info exists ::env(PROPAGATED)] } {
  set ::clock_tree_built 1
  set clocks "propagated clocks"
}
read_sdc constraints/rdm_chip_$::env(MODE).sdc
estimate_parasitics -placement

puts "mode $::env(MODE), slow corner, placement parasitics, $clocks"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout} -digits 3
