# One ECO pass on the routed and filled database: repair on its own
# extraction, then route only the nets that the repair changed.
# Usage: openroad -exit -no_splash flow/eco.tcl, with ECO_STEP (extract,
# clock, repair or check), ECO_ODB (the database), ECO_SDC, ECO_SPEF (a base
# name), for clock and repair ECO_OUT (the database written), and for clock
# ECO_PLAN (the plan of scripts/clock_plan.py)
#
# The extraction runs in a session of its own, because extract_parasitics
# drops the router's patches from the database in memory, and the repair
# session writes that database. The repair step writes nothing when the
# extraction shows no violation, and fails when it finds violations that it
# can't change. The check step fails on any violation.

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
if { $::env(ECO_STEP) ni {clock repair check} || ($::env(ECO_STEP) ne "check" && ![info exists ::env(ECO_OUT)])
     || ($::env(ECO_STEP) eq "clock" && ![info exists ::env(ECO_PLAN)]) } {
  puts "FAIL ECO_STEP must be extract, check, repair with ECO_OUT set, or clock with ECO_OUT and ECO_PLAN set"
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

# Violations at every corner: setup, hold, slew, capacitance and fanout.
# The pads are left out: their Liberty limits lie below any board load, and
# sign-off judges them as macro pins. Clock pins over the slew limit are
# kept apart, since repair_design leaves clock nets alone.
# Sign-off leaves antenna diodes out of the fanout, so a net of 8 loads and a
# diode (two clock nets of run r28) is no violation
proc fanout_without_diodes { name } {
  set pin [pin_by_name $name]
  if { [llength $pin] != 1 } { return 9 }
  set loads 0
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    if { ![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]] } { incr loads }
  }
  return $loads
}

proc count_violations { } {
  set counts [dict create setup 0 hold 0 slew 0 capacitance 0 fanout 0 clock_slew 0]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    if { [sta::worst_slack_scene $scene max] < 0 } { dict incr counts setup }
    if { [sta::worst_slack_scene $scene min] < 0 } { dict incr counts hold }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set ::clock_slew_pins {}
  set ::electrical_pins {}
  set check ""
  foreach line [split $text "\n"] {
    switch -regexp -- $line {
      {^max slew} { set check slew }
      {^max capacitance} { set check capacitance }
      {^max fanout} { set check fanout }
      {\(VIOLATED\)} {
        set pin [lindex $line 0]
        if { [string match u_pad_* $pin] } { continue }
        if { $check eq "fanout" && [fanout_without_diodes $pin] <= 8 } { continue }
        if { $check eq "slew" && [llength [pin_by_name $pin]] && [get_property [pin_by_name $pin] is_clock] } {
          dict incr counts clock_slew
          lappend ::clock_slew_pins $pin
        } else {
          dict incr counts $check
          lappend ::electrical_pins $pin
        }
      }
    }
  }

  # Core clock sinks over 140 ps at the typical corner, 10 ps inside the
  # specification's clock pin slew limit. The Liberty limits that the report
  # above reads lie far higher (0.476 ns at an SRAM's clock pin).
  foreach sink $::clock_sinks {
    sta::redirect_string_begin
    report_slews -scenes typ $sink
    set text [sta::redirect_string_end]
    set slew 0.0
    foreach word [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      set slew [expr { max($slew, $word) }]
    }
    if { $slew > 0.140 && [get_full_name $sink] ni $::clock_slew_pins } {
      dict incr counts clock_slew
      lappend ::clock_slew_pins [get_full_name $sink]
      puts [format "ECO clock pin slew %.3f ns at the typical corner: %s" $slew [get_full_name $sink]]
    }
  }
  return $counts
}
# A pin by the name a report prints: bus bits match as printed, escaped
# brackets of instance names need their backslashes back
proc pin_by_name { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if { [llength $pin] == 0 } {
    # Tree cells at the top carry their net's hierarchy, with the slashes
    # escaped, in their instance names
    set split [string last / $name]
    set pin [get_pins -quiet "[string map {/ \\/} [string range $name 0 [expr { $split - 1 }]]]/[string range $name [expr { $split + 1 }] end]"]
  }
  return $pin
}
proc total { counts } {
  return [tcl::mathop::+ {*}[dict values $counts]]
}

set block [ord::get_db_block]
read_extraction
report_eco_state "Before the ECO:"

# Core clock sinks: the tree below the clk pad, through buffers and clock
# gates, without the test clock muxes' branches
proc tree_sinks { net } {
  dict set ::clock_tree_nets [$net getName] 1
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_mux2* $master] || [string match clkload* [$inst getName]]
         || [string match sg13g2_antenna* $master] } { continue }
    set output ""
    if { [string match sg13g2_buf* $master] } { set output X }
    if { [string match sg13g2_slgcp* $master] } { set output GCLK }
    if { $output ne "" } {
      set next [[$inst findITerm $output] getNet]
      if { $next ne "NULL" } { lappend sinks {*}[tree_sinks $next] }
    } else {
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}
set clock_tree_nets [dict create]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
    set clock_sinks [tree_sinks [[[$iterm getInst] findITerm p2c] getNet]]
  }
}
puts "ECO clock: [llength $clock_sinks] core clock sinks"

set found [count_violations]
set extraction_pins $::electrical_pins
puts "ECO violations: $found"
if { $::env(ECO_STEP) eq "check" } {
  if { [total $found] > 0 } {
    puts "FAIL violations remain after the last ECO pass: $found"
    exit 1
  }
  puts "ECO check: no setup, hold, slew, capacitance or fanout violation"
  exit 0
}
if { $::env(ECO_STEP) eq "repair" && [total $found] == 0 } {
  puts "ECO pass: no violation, nothing changed"
  exit 0
}
remove_fillers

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

set extra_touched {}

# Clock ECO from the latency map's plan. A head buffer moves onto an earlier
# net, a weak head driver goes up a size, and early sinks get a buffer of
# their own. Each change shifts the clock of the registers below it, so it
# is kept only if the worst paths into and out of them keep their margins.
# A path between two of those registers keeps its slack, since both ends
# move. The shift at the fast corner is taken as 0.45 of the slow one (0.42
# to 0.43 in the maps of run r19's database). A hold miss of up to 0.05 ns
# is allowed, because the repair passes that follow fix those with a delay
# cell at the endpoint, while a clock change refused leaves the skew open.
proc inside_group { pin group } {
  if { [catch { set cell [get_full_name [get_cells -of_objects $pin]] }] } { return 0 }
  return [dict exists $group $cell]
}

proc shift_allowed { pins shift } {
  set group [dict create]
  set data_pins {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    dict set group [get_full_name $cell] 1
    foreach other [get_pins -of_objects $cell -filter "direction == input"] {
      if { ![get_property $other is_clock] } { lappend data_pins $other }
    }
  }
  set fast [expr { 0.45 * $shift }]
  set missed 0
  set worst [dict create capture_setup 1.0e9 capture_hold 1.0e9 launch_setup 1.0e9 launch_hold 1.0e9]
  foreach {side delay change} [list capture_setup max $shift capture_hold min [expr { -$fast }] \
                                    launch_setup max [expr { -$shift }] launch_hold min $fast] {
    if { [string match capture* $side] } {
      set paths [find_timing_paths -to $data_pins -path_delay $delay -group_path_count 100 -endpoint_path_count 4]
      set other_end startpoint
    } else {
      set paths [find_timing_paths -from $pins -path_delay $delay -group_path_count 100 -endpoint_path_count 4]
      set other_end endpoint
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if { $slack eq "" || $slack > 1.0e5 } { continue }
      if { ![inside_group [get_property $path $other_end] $group] } {
        set slack [expr { $slack + $change }]
      }
      if { $slack < 0 } { incr missed }
      dict set worst $side [expr { min([dict get $worst $side], $slack) }]
    }
  }
  set ::last_check [format "capture setup %.3f hold %.3f, launch setup %.3f hold %.3f, %d paths below 0" \
    [dict get $worst capture_setup] [dict get $worst capture_hold] [dict get $worst launch_setup] [dict get $worst launch_hold] $missed]
  return [expr { min([dict get $worst capture_setup], [dict get $worst launch_setup]) >= $::setup_margin &&
                 min([dict get $worst capture_hold], [dict get $worst launch_hold]) >= $::hold_margin }]
}

# Tree buffers whose net the moves emptied, and then their parents'. A net
# counts as empty when only dummy loads and antenna diodes are left on it.
# Run r29's clock passes left six sixteen-fold buffers driving nothing but a
# dummy load.
proc remove_emptied_drivers { nets } {
  set removed 0
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [llength [$net getBTerms]] > 0 } { continue }
    set driver "NULL"
    set extras {}
    set loaded 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [string match clkload* [$inst getName]] || [string match sg13g2_antenna* [[$inst getMaster] getName]] } {
        lappend extras $inst
      } elseif { [$iterm isInputSignal] } {
        set loaded 1
      }
    }
    if { $loaded || $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } { continue }

    set input [$driver findITerm A]
    set parent [$input getNet]
    puts "ECO clock: removed [$driver getName] ([[$driver getMaster] getName]), whose net [$net getName] the moves emptied"
    foreach inst $extras { odb::dbInst_destroy $inst }
    odb::dbInst_destroy $driver
    set ::extra_touched [lmap touched $::extra_touched { if { $touched eq $net } { continue } else { set touched } }]
    set nets [lmap other $nets { if { $other eq $net } { continue } else { set other } }]
    odb::dbNet_destroy $net
    incr removed
    if { $parent ne "NULL" } {
      lappend ::extra_touched $parent
      lappend nets $parent
    }
  }
  return $removed
}

proc clock_step { } {
  set block [ord::get_db_block]
  set emptied {}
  set ::setup_margin 0.05
  set ::hold_margin -0.05
  set kept 0
  set refused 0
  set own 0
  set plan [open $::env(ECO_PLAN)]
  while { [gets $plan line] >= 0 } {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      move - size {
        lassign $fields kind driver old new shift head count
        set inst [$block findInst $driver]
        if { $inst eq "NULL" } {
          puts "FAIL plan names $driver, which is not in the database"
          exit 1
        }
        set pins [tree_sinks [[$inst findITerm X] getNet]]
        if { ![shift_allowed $pins $shift] } {
          puts [format "ECO clock: refused %s %s (%.3f ns on %d sinks): %s" $kind $driver $shift [llength $pins] $::last_check]
          incr refused
          continue
        }
        if { $kind eq "move" } {
          set input [$inst findITerm A]
          set old_net [$input getNet]
          set new_net [$block findNet $new]
          if { $new_net eq "NULL" || [$old_net getName] ne $old } {
            puts "FAIL plan moves $driver from $old to $new, but the database has it on [$old_net getName]"
            exit 1
          }
          $input disconnect
          $input connect $new_net
          lappend ::extra_touched $old_net $new_net
          lappend emptied $old_net
        } else {
          replace_cell [get_cells $driver] $new
        }
        puts [format "ECO clock: %s %s %s to %s, %.3f ns on %d sinks: %s" $kind $driver $old $new $shift [llength $pins] $::last_check]
        incr kept
      }
      own {
        lassign $fields kind net cell delay names
        set pins [lmap name [split $names " "] { pin_by_name $name }]
        if { ![shift_allowed $pins $delay] } {
          puts [format "ECO clock: refused own %s on %s (%d sinks): %s" $cell $net [llength $pins] $::last_check]
          incr refused
          continue
        }
        # The buffer goes in by odb, because insert_buffer after the moves
        # above stops with EST-0104 (inconsistent parasitics state) while
        # the incremental global route is open (run r26)
        set tree_net [$block findNet $net]
        if { $tree_net eq "NULL" } {
          puts "FAIL plan names the net $net, which is not in the database"
          exit 1
        }
        set first [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
        lassign [$first getLocation] x y
        # An earlier pass's own buffers keep their names
        while { [$block findInst eco_clock_own_$own] ne "NULL" || [$block findNet eco_clock_own_net_$own] ne "NULL" } {
          incr own
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_clock_own_$own]
        set own_net [odb::dbNet_create $block eco_clock_own_net_$own]
        $own_net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $tree_net
        [$buffer findITerm X] connect $own_net
        foreach pin $pins {
          set sink [sta::sta_to_db_pin $pin]
          if { $sink eq "NULL" || [[$sink getNet] getName] ne $net } {
            puts "FAIL plan gives [get_full_name $pin] an own buffer on $net, but the database does not have it there"
            exit 1
          }
          $sink disconnect
          $sink connect $own_net
        }
        lappend ::extra_touched $tree_net $own_net
        puts [format "ECO clock: own %s on %s for %d sinks, %.3f ns: %s" $cell $net [llength $pins] $delay $::last_check]
        incr own
        incr kept
      }
      default {
        puts "FAIL unreadable plan line: $line"
        exit 1
      }
    }
  }
  close $plan
  set removed [remove_emptied_drivers $emptied]
  puts "ECO clock: $kept changes kept, $refused refused, $removed emptied drivers removed"
  return $kept
}

# Estimates for the nets that the ECO changes: placement estimates with the
# wire values of flow/layer_rc.tcl, while every other net keeps its extracted
# wires. Global-route estimates don't serve on the routed chip. The global
# router routes no net that has wires already, so its edges count no usage,
# and a global-route estimate takes each net's route from the guides stored
# in the database. The repair's first change to such a net then rips its
# route up from edges that never counted it, takes their usage below zero and
# stops the incremental route (GRT-0228, usage 65535). On placement estimates
# the incremental route only records the changed nets, and routes them once,
# at its end, without the usage of the nets that keep their wires; the
# detailed router fits them among those wires, and sign-off judges the
# result.
source $flow_dir/fastroute.tcl
source $flow_dir/global_route.tcl
global_route -start_incremental
estimate_parasitics -placement
read_extraction
est::set_parasitics_src placement

# repair_timing turns a routed design (design_is_routed) over to
# detailed-routing estimates, which take each changed net's route from the
# global router as global-route estimates do. In a pass whose timing repair
# came first (no slew repair had left an unrouted net), the resizer then
# legalized every cell after its hold buffers, and the last repair_design
# stopped on a net whose stored route missed its new pins (RSZ-0074). The
# pass's timing repairs therefore keep the placement estimates.
proc repair_timing_on_placement { args } {
  rename ::est::set_parasitics_src ::eco_set_parasitics_src
  proc ::est::set_parasitics_src { source } {
    if { $source ne "placement" } {
      puts "ECO estimates: repair_timing asked for $source estimates, placement kept"
    }
    ::eco_set_parasitics_src placement
  }
  set code [catch { repair_timing {*}$args } result options]
  rename ::est::set_parasitics_src {}
  rename ::eco_set_parasitics_src ::est::set_parasitics_src
  return -options $options $result
}

if { $::env(ECO_STEP) eq "clock" } {
  if { [clock_step] == 0 } {
    puts "ECO clock: the plan kept nothing, database unchanged"
    exit 0
  }
} else {
  # Hold endpoints of the extraction, each with its worst path's pins and
  # slack, before anything changes
  set hold_paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    lappend hold_paths [list [get_property $path endpoint] [get_property $path slack] $pins]
  }
  puts "ECO hold: [llength $hold_paths] endpoints below 0 on the extraction"

  # Clock buffers that drive a clock pin over the slew limit go one size up
  set sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set resized {}
  foreach name $::clock_slew_pins {
    set pin [pin_by_name $name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [dict exists $sizes $master] && [get_full_name $cell] ni $resized } {
      replace_cell $cell [dict get $sizes $master]
      lappend resized [get_full_name $cell]
      puts "ECO clock: [get_full_name $cell] to [dict get $sizes $master] for $name"
    }
  }

  # Repair what the extraction shows: slew and capacitance, then setup, then
  # hold. The hold margin of 0.02 ns takes in only the violating endpoints
  # (run r16 had none between 0 and 0.027 ns). The rerouted nets can come out
  # off their estimate, and the next pass repairs what that leaves. Setup is
  # checked again after the hold repair, and the last repair_design catches a
  # fanout that the timing repair left.
  if { [dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] > 0 } {
    repair_design -slew_margin 20 -cap_margin 20
  }
  repair_timing_on_placement -setup -setup_margin 0.05
  repair_timing_on_placement -hold -hold_margin 0.02
  set after_hold [count_violations]
  if { [dict get $after_hold setup] > 0 } {
    repair_timing_on_placement -setup -setup_margin 0.05
  }
  repair_design

  # A hold endpoint whose worst path the repair left as it was, cells and
  # nets, keeps its extracted wires and so its extracted slack, whatever the
  # estimates now read. The resizer re-estimates a net that a trial move
  # touched and undid, and a placement estimate of the net from a state SRAM
  # output register read 0.074 ns of wire at the fast corner where its
  # extraction reads 0.011 ns: repair_timing -hold then saw the endpoint met
  # and left it, pass after pass. Such an endpoint gets a delay cell before
  # its pin: the smallest that takes the extracted slack to the hold margin
  # by the cell's own delay, or the largest that leaves 0.05 ns of setup
  # slack. Where even the smallest leaves less, it stays, its line in the
  # log shows the setup slack, and the next extraction judges it.
  proc path_untouched { pins } {
    foreach pin $pins {
      set db_pin [sta::sta_to_db_pin $pin]
      if { $db_pin eq "NULL" } { return 0 }
      if { ![unchanged [$db_pin getInst]] } { return 0 }
      set net [$db_pin getNet]
      if { $net eq "NULL" || [$net getWire] eq "NULL" } { return 0 }
      foreach iterm [$net getITerms] {
        if { ![unchanged [$iterm getInst]] } { return 0 }
      }
      if { [lsearch -exact $::extra_touched $net] >= 0 } { return 0 }
    }
    return 1
  }
  proc endpoint_slack { pin delay } {
    set paths [find_timing_paths -to $pin -path_delay $delay -endpoint_path_count 1]
    if { [llength $paths] == 0 } { return 1.0e9 }
    return [get_property [lindex $paths 0] slack]
  }
  set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set held 0
  foreach entry $hold_paths {
    lassign $entry pin extracted pins
    if { ![path_untouched $pins] } { continue }
    set name [get_full_name $pin]
    set before [endpoint_slack $pin min]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$held -net_name eco_hold_net_$held
    # The new cell is the pin's driver now (insert_buffer may number the name)
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    foreach master $delay_cells {
      replace_cell $cell $master
      set expected [expr { $extracted + [endpoint_slack $pin min] - $before }]
      set setup [endpoint_slack $pin max]
      if { $expected >= 0.02 || $setup < 0.05 } { break }
    }
    if { $setup < 0.05 && $master ne [lindex $delay_cells 0] } {
      set master [lindex $delay_cells [expr { [lsearch $delay_cells $master] - 1 }]]
      replace_cell $cell $master
      set expected [expr { $extracted + [endpoint_slack $pin min] - $before }]
      set setup [endpoint_slack $pin max]
    }
    puts [format "ECO hold: %s %s before %s, extracted hold %.3f ns, expected %.3f ns, setup %.3f ns" \
      $master [get_full_name $cell] $name $extracted $expected $setup]
    incr held
  }

  # A slew or capacitance violator whose driver the repair left alone, because
  # the estimate of its net read within the limit where the extraction did
  # not, gets a buffer at its driver (run r16's database: an o21ai_1 of the
  # sequencer driving u_state0's A_DIN[37] at 0.63 ns against 0.6, three
  # passes running)
  set forced 0
  foreach name $::extraction_pins {
    set pin [pin_by_name $name]
    if { [llength $pin] != 1 } { continue }
    set net [get_nets -of_objects $pin]

    # A buffer after a clock tree driver would delay its whole branch (run
    # r28: a chain of them grew on two tree nets, one a pass). A tree net
    # over the fanout limit loses the tree builder's dummy load instead.
    set db_net [sta::sta_to_db_net $net]
    if { [dict exists $::clock_tree_nets [$db_net getName]] } {
      foreach iterm [$db_net getITerms] {
        set dummy [$iterm getInst]
        if { [$iterm isInputSignal] && [string match clkload* [$dummy getName]] && [fanout_without_diodes $name] > 8 } {
          puts "ECO drive: dummy load [$dummy getName] removed from [$db_net getName]"
          lappend ::extra_touched $db_net
          odb::dbInst_destroy $dummy
          break
        }
      }
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } { continue }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { ![unchanged $driver_inst] || [[$driver_inst getMaster] getType] ne "CORE" } { continue }
    lassign [$driver_inst getLocation] x y
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if { ![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]] } { lappend loads $load }
    }

    # A slow load pin gets a buffer of its own beside it. At the driver, a
    # buffer would drive the same long wire (run r28: a tie cell 520 um
    # from u_state1's A_BIST_BM[26] gave 0.99 ns through such a buffer).
    if { [get_property $pin direction] eq "input" } {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_drive_$forced -net_name eco_drive_net_$forced
      puts "ECO drive: sg13g2_buf_4 beside $name"
    } elseif { [llength $loads] > 8 } {
      # Fanout: the loads farthest from the driver move behind a buffer, so
      # that the driver keeps 8 with the buffer among them
      set by_distance {}
      foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
        lappend by_distance [list [expr { abs($load_x - $x) + abs($load_y - $y) }] $load]
      }
      set moved [lmap entry [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 [expr { [llength $loads] - 8 }]] { lindex $entry 1 }]
      lassign [[sta::sta_to_db_pin [lindex $moved 0]] getAvgXY] found x y
      insert_buffer -load_pins $moved -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_drive_$forced -net_name eco_drive_net_$forced
      puts "ECO drive: sg13g2_buf_4 for [llength $moved] of the [llength $loads] loads of [get_full_name $driver]"
    } else {
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_drive_$forced -net_name eco_drive_net_$forced
      puts "ECO drive: sg13g2_buf_4 after [get_full_name $driver] for $name"
    }
    incr forced
  }
}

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
foreach net $extra_touched {
  dict set touched [$net getName] $net
}
set cleared 0
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 851 "$changed cells added, resized or moved; [dict size $touched] nets touched, $cleared still had wires."
puts "ECO pass: $changed cells changed"
if { $changed == 0 && [llength $extra_touched] == 0 } {
  puts "FAIL violations found that the repair did not change: $found"
  exit 1
}
global_connect
# The changed nets' route and the antenna repair's diodes accept overflow, as
# the post-route repair's route does: the detailed route and sign-off judge
# the wires.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas -allow_congestion
  detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# Fill without decap, as the flow's fill stage
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
write_db $::env(ECO_OUT)
