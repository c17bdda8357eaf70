# Floorplan figures at global route: electrical misses left after the
# stage's repair, timing on the global-route estimate, and the routed length
# of the state bus against its half perimeter
# Usage: openroad -exit -no_splash scripts/floorplan_figures.tcl, with GRT_ODB
# (a 5_1_grt.odb) set
if { ![info exists ::env(GRT_ODB)] || ![file exists $::env(GRT_ODB)] } {
  puts "FAIL GRT_ODB is not set or does not exist"
  exit 1
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(PLATFORM_DIR) $platform
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set project [file dirname [file dirname [file normalize [info script]]]]

define_corners slow typ fast
foreach {corner cells pads memories} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $platform/lib/sg13g2_io_$pads.lib
  foreach macro {512x64 512x32 256x32} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$memories.lib
  }
}
read_db $::env(GRT_ODB)
set ::clock_tree_built 1
read_sdc $project/constraints/rdm_chip_func.sdc
set_propagated_clock [all_clocks]
source $project/flow/layer_rc.tcl
source $project/flow/fastroute.tcl
source $project/flow/global_route.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# Timing and electrical misses on the estimate
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "figure %s setup %.3f hold %.3f" $name \
    [expr { 1e9 * [sta::worst_slack_scene $scene max] }] [expr { 1e9 * [sta::worst_slack_scene $scene min] }]]
}
puts "figure slew_violators [sta::max_slew_violation_count]"
puts "figure capacitance_violators [sta::max_capacitance_violation_count]"

# State bus (st_din, st_dout between the state SRAM wrappers and the
# sequencer and BIST): routed length over half perimeter
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set ratios {}
foreach net [$block getNets] {
  if { ![regexp {^u_core/(st_din|st_dout)\\?\[} [$net getName] -> bus] } {
    continue
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set x0 [expr { min($x0, $x) }]; set x1 [expr { max($x1, $x) }]
    set y0 [expr { min($y0, $y) }]; set y1 [expr { max($y1, $y) }]
  }
  set hpwl [expr { ($x1 - $x0 + $y1 - $y0) / $dbu }]
  utl::redirectStringBegin
  report_wire_length -net [$net getName] -global_route
  set text [utl::redirectStringEnd]
  if { ![regexp {wire length: ([0-9.]+)um} $text -> routed] } {
    puts "FAIL no global route length for [$net getName]"
    exit 1
  }
  if { $hpwl > 20.0 } {
    lappend ratios [list [expr { $routed / $hpwl }] $routed $hpwl $bus [$net getName]]
  }
}
set count [llength $ratios]
if { $count == 0 } {
  puts "FAIL no state bus net found"
  exit 1
}
set sorted [lsort -real -index 0 $ratios]
set total_routed 0.0
set total_hpwl 0.0
foreach entry $sorted {
  set total_routed [expr { $total_routed + [lindex $entry 1] }]
  set total_hpwl [expr { $total_hpwl + [lindex $entry 2] }]
}
puts [format "figure state_nets %d routed %.0f um half_perimeter %.0f um ratio %.2f median %.2f p90 %.2f max %.2f" \
  $count $total_routed $total_hpwl [expr { $total_routed / $total_hpwl }] \
  [lindex $sorted [expr { $count / 2 }] 0] [lindex $sorted [expr { int($count * 0.9) }] 0] [lindex $sorted end 0]]
foreach entry [lrange [lreverse $sorted] 0 4] {
  puts [format "worst %-5.2f %7.0f um over %6.0f um  %s %s" {*}$entry]
}
