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

# Nets that the repair creates or changes get global-route estimates, and
# the rest keep the extracted wires read after them. A placement estimate
# runs straight through the SRAMs, where the routed net goes round them: in
# run r14 the NCO frequency bus came out at 300 fF against about 100 fF
# estimated, once a resized flop on it had dropped its extracted load.
#
# Their capacitance per layer is fitted by scripts/layer_fit.py to run r14's
# extraction of its first detailed route against the global route's guides
# (6,674 nets of 100 um or more, least squares on relative error, centred
# on the median). The flow's single factor (0.77, the median over all nets)
# left the longest nets 1.6 times under their extracted load, and Metal5
# most (0.066 against 0.148 fF/um). The values stay out of the global-route
# stage, where the clock nets take them too: with them the tree's branches
# to u_state2's output registers and to the sequencer's host read words
# came out 0.5 ns apart (0.03 ns extracted), and hold repair chased that.
# Here the clock nets keep their extracted wires, except a leaf whose
# register the repair resizes.
foreach scene [sta::scenes] {
  switch -glob $scene {
    slow* { set spread 1.12 }
    fast* { set spread 0.88 }
    default { set spread 1.0 }
  }
  foreach {layer resistance capacitance} {
    Metal2 3.6253E-03 1.529E-04
    Metal3 2.2069E-03 1.695E-04
    Metal4 9.0294E-04 1.504E-04
    Metal5 9.7819E-04 1.575E-04
  } {
    set_layer_rc -corner $scene -layer $layer -resistance $resistance \
      -capacitance [expr { $capacitance * $spread }]
  }
}
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
read_signoff_parasitics $::env(RESULTS_DIR)/5_3_repair
report_repair_state "Before the repair:"

# Cells and masters before the repair
array set placed_before {}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted wires
# Margins: every net is routed again below, and in run r13 that moved the
# worst setup slack by 0.8 ns and left slew and capacitance misses that the
# repair had cleared at 15%. Cells may change footprint, since nothing of the
# old routing is kept.
#
# A driver pin whose shape spans two routing cells can be reached by the
# global route from the other cell than the one that the repair's tree
# starts from, and repair_design then stops on that net (RSZ-0074). The
# repair then starts again with placement estimates for the nets that it
# changes, and the ECO stage checks them on its own extraction.
if { [catch { repair_design -slew_margin 30 -cap_margin 30 }] } {
  utl::warn FLW 833 "repair_design can't follow a net's global route, so the repair uses placement estimates."
  estimate_parasitics -placement
  read_signoff_parasitics $::env(RESULTS_DIR)/5_3_repair
  repair_design -slew_margin 30 -cap_margin 30
}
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

# The nets of u_state1's pin edge leave a few routing cells over the macro
# in overflow after 30 iterations (4 in run r44). The detailed router routes
# round them and sign-off's routing and DRC checks judge the result, so a
# few are let through, and more than 20 stop the flow.
pin_access
set congestion_report $::env(REPORTS_DIR)/5_3_repair_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 30 -congestion_report_file $congestion_report -allow_congestion -verbose
set overflow_cells 0
if { [file exists $congestion_report] } {
  set report [open $congestion_report]
  set overflow_cells [regexp -all {violation type:} [read $report]]
  close $report
}
utl::info FLW 834 "$overflow_cells routing cells in overflow after the global route."
if { $overflow_cells > 20 } {
  utl::error FLW 835 "Global route after the repair left $overflow_cells routing cells in overflow."
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -droute_end_iter 64 -verbose 1
# The antenna repair routes its diodes' nets on the same global route, so it
# accepts the same overflow.
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# No extraction here: extract_parasitics drops the router's patches from the
# database that the flow writes next. The final timing is read from
# 6_final.odb by scripts/flow_timing.tcl.
