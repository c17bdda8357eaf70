# Repair after detailed routing, on sign-off's parasitics, ahead of the fill

source $::env(FLOW_DIR)/signoff_parasitics.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc report_repair_state { title } {
  puts "$title"
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "  %-5s setup %8.3f  hold %8.3f" $name \
      [expr { 1e9 * [sta::worst_slack_scene $scene max] }] [expr { 1e9 * [sta::worst_slack_scene $scene min] }]]
  }
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Nets that the repair creates or changes get placement estimates, and the
# rest keep the extracted wires read after them.
estimate_parasitics -placement
read_signoff_parasitics $::env(RESULTS_DIR)/5_3_repair
report_repair_state "Before the repair:"

# Cells and masters before the repair
array set placed_before {}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted wires
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route.tcl
# Margins: every net is routed again below, and in run r13 that moved the
# worst setup slack by 0.8 ns and left slew and capacitance misses that the
# repair had cleared at 15%. Cells may change footprint, since nothing of the
# old routing is kept.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.15 -repair_tns 100
repair_timing -hold -hold_margin 0.08

# Only new and resized cells move in legalization
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists placed_before($name)] &&
       $placed_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed_insts $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
global_connect
utl::info FLW 831 "[llength $changed_insts] cells added, resized or moved by the repair."

# Every signal net is routed afresh. An incremental route of the changed
# nets can't read back the router's own wires that end in an extension
# point, mostly at SRAM pins (DRT-1010, non-orthogonal wire), and with those
# nets cleared too it started from 390,000 violations in run r13.
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 832 "Routing $cleared nets again after the repair."

pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_3_repair_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# No extraction here: extract_parasitics drops the router's patches from the
# database that the flow writes next. The final timing is read from
# 6_final.odb by scripts/flow_timing.tcl.
