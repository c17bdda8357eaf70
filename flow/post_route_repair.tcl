# Repair after detailed routing, on extracted parasitics, ahead of the fill

# The repairs before routing see estimated wires. The routed state buses and
# the write data fan-out come out longer, and sign-off reads the kit's
# extraction rules with 12% more capacitance at the slow corner, so we
# extract, repair slew, capacitance, setup and hold with margins for that,
# and route the changed nets again.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_3_repair.spef
write_spef $spef
read_spef $spef

puts "Before the repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

source $::env(FLOW_DIR)/global_route.tcl
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.1 -match_cell_footprint
detailed_placement
global_connect

# Every signal net is routed afresh. An incremental route of the changed
# nets stopped the detailed router on diagonal wire segments (DRT-1010).
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 830 "Routing $cleared nets again after the repair."

pin_access
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "After the repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
