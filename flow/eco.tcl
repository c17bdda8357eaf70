# ECO on the routed and filled database: repair on its own extraction, then
# route only the nets that the repair changed.
# Usage: openroad -exit -no_splash flow/eco.tcl, with ECO_STEP (extract or
# repair), ECO_ODB (the database), ECO_SDC, ECO_SPEF (a base name) and, for
# the repair, ECO_OUT (the database written)
#
# The extraction runs in a session of its own, because extract_parasitics
# drops the router's patches from the database in memory, and the repair
# session writes that database.

foreach name {ECO_STEP ECO_ODB ECO_SDC ECO_SPEF} {
  if { ![info exists ::env($name)] } {
    puts "FAIL $name is not set"
    exit 1
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(PLATFORM_DIR) $platform
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
set ::env(RCX_RULES) $platform/rcx_patterns.rules
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set flow_dir [file dirname [file normalize [info script]]]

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
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/layer_rc.tcl
source $flow_dir/signoff_parasitics.tcl

if { $::env(ECO_STEP) eq "extract" } {
  read_signoff_parasitics $::env(ECO_SPEF)
  exit 0
}
if { $::env(ECO_STEP) ne "repair" || ![info exists ::env(ECO_OUT)] } {
  puts "FAIL ECO_STEP must be extract, or repair with ECO_OUT set"
  exit 1
}

proc read_extraction { } {
  foreach scene [sta::scenes] {
    set spef $::env(ECO_SPEF)_$scene.spef
    if { ![file exists $spef] } {
      utl::error FLW 850 "$spef is missing: run the extraction step first."
    }
    read_spef -corner $scene $spef
  }
}

proc report_eco_state { title } {
  puts "$title"
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "  %-5s setup %8.3f  hold %8.3f" $name \
      [expr { 1e9 * [sta::worst_slack_scene $scene max] }] [expr { 1e9 * [sta::worst_slack_scene $scene min] }]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set block [ord::get_db_block]
read_extraction
report_eco_state "Before the ECO:"
remove_fillers

# Estimates for the nets that the repair changes, as in the post-route repair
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
source $flow_dir/fastroute.tcl
source $flow_dir/global_route.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
read_extraction

# Cells before the repair
array set placed_before {}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc unchanged { inst } {
  set name [$inst getName]
  return [expr { [info exists ::placed_before($name)] &&
    $::placed_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] }]
}

# Repair, with the incremental global route following every change. The
# hold margin allows for the estimates of short new nets, which read slower
# than they route (run r16: -0.061 ns after an ECO repaired at 0.03). The
# last pass of repair_design catches a fanout that the timing repair left.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin 30 -cap_margin 30

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
  if { [unchanged $inst] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Nets on new, resized or moved cells are routed again, the rest keep their wires
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  if { [unchanged $inst] } { continue }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
    dict set touched [$net getName] $net
  }
}
set cleared 0
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 851 "$changed cells added, resized or moved; [dict size $touched] nets touched, $cleared still had wires."
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# Fill without decap, as the flow's fill stage
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
write_db $::env(ECO_OUT)
