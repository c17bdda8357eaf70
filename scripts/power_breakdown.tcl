# Virus power of a database by class, unit, clock network and register, for scripts/power_breakdown.py
# Usage: openroad -exit -no_splash scripts/power_breakdown.tcl, with POWER_ODB, POWER_SIGNOFF_DIR
# (sign-off's output folder) and POWER_OUT set; POWER_SPEF reads another extraction than
# sign-off's typical one, and POWER_SPEF=placement reads placement estimates instead
proc fail { message } {
  puts "FAIL $message"
  exit 1
}

foreach name {POWER_ODB POWER_SIGNOFF_DIR POWER_OUT} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set signoff_dir $::env(POWER_SIGNOFF_DIR)
set out $::env(POWER_OUT)
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set supply 1.2

# Inputs
set spef $signoff_dir/parasitics/typ_1p20V_25C.spef
if { [info exists ::env(POWER_SPEF)] } {
  set spef $::env(POWER_SPEF)
}
set estimated [expr { $spef eq "placement" }]

# Sign-off extracts its own copy of the database, whose escaped net names
# differ from the flow's, so its extraction is read onto that copy
set odb $::env(POWER_ODB)
if { !$estimated && [file exists $signoff_dir/layout/final.odb] } {
  set odb $signoff_dir/layout/final.odb
}
set activity_file $signoff_dir/activity/activity.tcl
set ports_file $signoff_dir/power/ports.sdc
set signoff_table $signoff_dir/power/instances.tsv
set needed [list $odb $activity_file $ports_file]
if { !$estimated } {
  lappend needed $spef $signoff_table
}
foreach file $needed {
  if { ![file exists $file] } {
    fail "$file does not exist"
  }
}
file mkdir $out

# Typical corner, as sign-off's power item
# The SRAMs' views are sign-off's copies, whose clocked arcs it made
# combinational, where its power folder has them
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set macro_libs [lsort [glob -nocomplain $signoff_dir/power/macro*.lib]]
if { [llength $macro_libs] == 0 } {
  foreach macro {512x64 512x32 256x32} {
    lappend macro_libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# Parasitics
if { $estimated } {
  set ::env(PLATFORM_DIR) $platform
  source $project/flow/layer_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated parasitics (placement)"
} else {
  # The extraction may name hierarchy with its own divider, so it is read
  # with that one and the divider is set back for the activity's names.
  set stream [open $spef]
  set divider /
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } { break }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted parasitics ($spef)"
}

# Port loads and activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file
namespace eval ::so {}
if { [catch { source $activity_file } message] } {
  fail "$activity_file does not read: $message"
}
set scene [sta::cmd_scene]

proc rate_of { pin } {
  return [lindex [get_property $pin activity] 0]
}

proc duty_of { pin } {
  return [lindex [get_property $pin activity] 1]
}

# Leaf instances by database name
set sta_inst [dict create]
set pin_count 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  dict set sta_inst [$db_inst getName] $inst
  if { [$inst liberty_cell] eq "NULL" } { continue }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } { continue }
    incr pin_count
    if { [lindex [get_property $pin activity] 2] eq "user" } { incr annotated }
  }
}
if { $pin_count == 0 } {
  fail "no pins with Liberty in $odb"
}
set annotated_share [expr { double($annotated) / $pin_count }]
puts [format "activity: %d of %d pins annotated (%.1f%%)" $annotated $pin_count [expr { 100 * $annotated_share }]]
if { $annotated_share < 0.95 } {
  fail [format "activity annotates only %.1f%% of the pins, so %s does not fit the database or is cut short" \
    [expr { 100 * $annotated_share }] $activity_file]
}

proc sta_pin { iterm } {
  set inst [dict get $::sta_inst [[$iterm getInst] getName]]
  return [$inst find_pin [[$iterm getMTerm] getName]]
}

proc pin_cap { iterm } {
  set port [[sta_pin $iterm] liberty_port]
  if { $port eq "NULL" } { return 0.0 }
  return [$port capacitance $::scene max]
}

proc plain { fields } {
  return [string map {\\ {}} [join $fields \t]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

# Routed length by layer, or the pins' bounding box on an unrouted net
proc wire_lengths { net } {
  set wire [$net getWire]
  set lengths [dict create]
  if { $wire eq "NULL" } {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] > 1 } {
      set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      dict set lengths unrouted [expr { $span / $::dbu }]
    }
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } { break }
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set last ""
      set layer [[$decoder getLayer] getName]
    } elseif { $op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
      set layer [[$decoder getLayer] getName]
    } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last ne "" } {
        set step [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
        set before [expr { [dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0 }]
        dict set lengths $layer [expr { $before + $step / $::dbu }]
      }
      set last $point
    }
  }
  return $lengths
}

# Clock network, walked from each clock pad through buffers, inverters, gates
# and muxes. A mux is passed only from the input that its select chooses for
# most of the run, so each clock keeps its own branch.
set clock_cells [dict create]
set net_file [open $out/clock_nets.tsv w]
puts $net_file "domain\tnet\tlevel\tdriver\tmaster\tloads\tsinks\ttoggles_per_s\tduty\twire_f\tsink_pin_f\tcell_pin_f\tlayer_um"
set sink_file [open $out/clock_sinks.tsv w]
puts $sink_file "domain\tpin\tkind\tlevel\tgate\tnet"
set cell_file [open $out/clock_cells.tsv w]
puts $cell_file "domain\tinstance\tmaster\tkind\tlevel\tgate"
set gate_file [open $out/clock_gates.tsv w]
puts $gate_file "domain\tgate\tlevel\tclk_toggles_per_s\tgclk_toggles_per_s\tgate_duty"

proc walk { net domain level gate } {
  if { [dict exists $::walked [$net getName]] } { return }
  dict set ::walked [$net getName] 1
  set driver [driver_of $net]
  set sinks 0
  set loads 0
  set sink_cap 0.0
  set cell_cap 0.0
  set next {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    incr loads
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output ""
    set kind ""
    if { [regexp {^sg13g2_(buf|inv)} $master] } {
      set kind buffer
      set output [expr { [string match sg13g2_buf* $master] ? "X" : "Y" }]
    } elseif { [string match sg13g2_slgcp* $master] } {
      set kind gate
      set output GCLK
    } elseif { [string match sg13g2_mux2* $master] } {
      set select [expr { [duty_of [sta_pin [$inst findITerm S]]] < 0.5 ? "A0" : "A1" }]
      set kind [expr { $pin eq $select ? "mux" : "mux_unselected" }]
      set output X
    }
    if { $kind eq "" } {
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        set sink_kind sram
      } elseif { [get_property [sta_pin $iterm] is_register_clock] } {
        set sink_kind register
      } else {
        set sink_kind other
      }
      puts $::sink_file [plain [list $domain [$iterm getName] $sink_kind $level $gate [$net getName]]]
      set sink_cap [expr { $sink_cap + [pin_cap $iterm] }]
      incr sinks
      continue
    }
    if { $kind eq "gate" } {
      # A gate's clock pin is a sink of the tree above it
      puts $::sink_file [plain [list $domain [$iterm getName] gate $level $gate [$net getName]]]
      set sink_cap [expr { $sink_cap + [pin_cap $iterm] }]
      incr sinks
    } else {
      set cell_cap [expr { $cell_cap + [pin_cap $iterm] }]
    }
    if { $kind eq "mux_unselected" || [dict exists $::clock_cells $name] } { continue }
    dict set ::clock_cells $name [list $domain $kind]
    puts $::cell_file [plain [list $domain $name $master $kind $level $gate]]
    set output_net [[$inst findITerm $output] getNet]
    if { $kind eq "gate" } {
      puts $::gate_file [plain [list $domain $name $level [rate_of [sta_pin $iterm]] \
        [rate_of [sta_pin [$inst findITerm GCLK]]] [duty_of [sta_pin [$inst findITerm GATE]]]]]
    }
    if { $output_net ne "NULL" } {
      lappend next [list $output_net [expr { $kind eq "gate" ? $name : $gate }]]
    }
  }
  set driver_name ""
  set driver_master ""
  set rate 0.0
  set duty 0.0
  set wire_cap 0.0
  if { $driver ne "" } {
    set driver_name [[$driver getInst] getName]
    set driver_master [[[$driver getInst] getMaster] getName]
    set driver_pin [sta_pin $driver]
    set rate [rate_of $driver_pin]
    set duty [duty_of $driver_pin]
    set wire_cap [[$driver_pin net] wire_capacitance $::scene max]
  }
  set layers {}
  dict for {layer length} [wire_lengths $net] {
    lappend layers [format "%s=%.1f" $layer $length]
  }
  puts $::net_file [plain [list $domain [$net getName] $level $driver_name $driver_master $loads $sinks \
    $rate $duty $wire_cap $sink_cap $cell_cap [join $layers ,]]]
  foreach item $next {
    lassign $item output_net next_gate
    walk $output_net $domain [expr { $level + 1 }] $next_gate
  }
}

set walked [dict create]
set clock_rates [dict create]
foreach port {clk adc_clk spi_sclk} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    fail "no port $port"
  }
  set core_net ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      set core_net [[[$iterm getInst] findITerm p2c] getNet]
      dict set clock_rates $port [rate_of [sta_pin [[$iterm getInst] findITerm p2c]]]
    }
  }
  if { $core_net eq "" } {
    fail "no input pad on $port"
  }
  walk $core_net $port 0 ""
}
close $net_file
close $sink_file
close $cell_file
close $gate_file
if { [dict size $clock_cells] == 0 } {
  fail "no clock cells found below the clock pads"
}

# Clock mux wrappers
set mux_wrapped [dict create]
foreach module_inst [$block getModInsts] {
  if { [string match clock_mux* [[$module_inst getMaster] getName]] } {
    foreach inst [[$module_inst getMaster] getInsts] {
      dict set mux_wrapped [$inst getName] 1
    }
  }
}

# Unit: the first two levels of hierarchy in the instance name. The scan
# replacement puts every register in the top module, so the name is used
# instead of the module. A slash escaped by the tree builder is no level.
proc unit_of { name } {
  set path [lrange [regexp -all -inline {(?:[^/\\]|\\.)+} $name] 0 end-1]
  return [string map {\\ {}} [join [lrange $path 0 1] /]]
}

# Instance power and class
set registers [dict create]
foreach inst [all_registers -cells] {
  set db_inst [sta::sta_to_db_inst $inst]
  if { [[$db_inst getMaster] getType] ne "BLOCK" } {
    dict set registers [$db_inst getName] 1
  }
}
set instance_file [open $out/instances.tsv w]
puts $instance_file "instance\tmaster\tclass\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
dict for {name inst} $sta_inst {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set unit [unit_of $name]
  if { [string match PAD* [$master getType]] } {
    set class pad
  } elseif { [$master getType] eq "BLOCK" } {
    set class sram
  } elseif { [$inst liberty_cell] eq "NULL" || [$master getType] eq "CORE_SPACER" } {
    set class physical
  } elseif { [dict exists $clock_cells $name] } {
    set class [lindex [dict get $clock_cells $name] 1]
    if { $class eq "buffer" && [dict exists $mux_wrapped $name] } { set class mux }
  } elseif { [dict exists $registers $name] } {
    set class register
  } else {
    set class combinational
  }
  # Tree cells at the top keep their net's hierarchy in their names, with
  # the slashes unescaped in sign-off's copy of the database
  if { $class in {buffer gate mux} && ![string match u_* $name] } {
    set unit "clock tree"
  }
  if { $unit eq "" } {
    set unit [expr { $class in {buffer gate mux} ? "clock tree" : ($class eq "pad" ? "pads" : "top") }]
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage power
  set total [expr { $total + $power }]
  puts $instance_file [plain [list $name [$master getName] $class $unit $internal $switching $leakage $power]]
}
close $instance_file

# Sign-off's instance total
set signoff_total ""
if { [file exists $signoff_table] } {
  set stream [open $signoff_table]
  gets $stream
  set signoff_total 0.0
  set rows 0
  while { [gets $stream line] >= 0 } {
    set power [lindex [split $line \t] 5]
    if { ![string is double -strict $power] } {
      fail "unparsed line in $signoff_table: $line"
    }
    set signoff_total [expr { $signoff_total + $power }]
    incr rows
  }
  close $stream
  if { $rows != [dict size $sta_inst] } {
    fail "$signoff_table holds $rows instances and the database [dict size $sta_inst]"
  }
}

# Register enables. A flop whose D comes from a mux2 (through buffers at
# most) with its own Q on one data input is enabled while the select chooses
# the other input.
proc through_buffers { net } {
  for { set step 0 } { $step < 4 } { incr step } {
    set driver [driver_of $net]
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } { return $inst }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } { return "" }
  }
  return ""
}

proc output_nets { net } {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" } { lappend nets [$output getName] }
    }
  }
  return $nets
}

set register_file [open $out/registers.tsv w]
puts $register_file "instance\tunit\tmaster\tclock_toggles_per_s\tq_toggles_per_s\tmethod\tenabled_share\tselect\tinternal_w\tswitching_w\tleakage_w"
set frozen {}
dict for {name flag} $registers {
  set db_inst [$block findInst $name]
  set clock_pin ""
  foreach pin [get_pins -of_objects [dict get $sta_inst $name]] {
    if { [get_property $pin is_register_clock] } { set clock_pin $pin }
  }
  if { $clock_pin eq "" } {
    fail "register $name has no clock pin"
  }
  set q_iterm [$db_inst findITerm Q]
  set q_rate 0.0
  set q_nets {}
  if { $q_iterm ne "NULL" && [$q_iterm getNet] ne "NULL" } {
    set q_rate [rate_of [sta_pin $q_iterm]]
    set q_nets [output_nets [$q_iterm getNet]]
  }
  set method q_toggle
  set share ""
  set select ""
  set d_iterm [$db_inst findITerm D]
  if { $d_iterm ne "NULL" && [$d_iterm getNet] ne "NULL" } {
    set mux [through_buffers [$d_iterm getNet]]
    if { $mux ne "" && [string match sg13g2_mux2* [[$mux getMaster] getName]] } {
      foreach {input enabled_when_high} {A0 1 A1 0} {
        set input_net [[$mux findITerm $input] getNet]
        if { $input_net ne "NULL" && [$input_net getName] in $q_nets } {
          set select_iterm [$mux findITerm S]
          set duty [duty_of [sta_pin $select_iterm]]
          set share [expr { $enabled_when_high ? $duty : 1.0 - $duty }]
          set method mux_select
          set select [$select_iterm getName]
          break
        }
      }
    }
  }
  lassign [sta::instance_power [dict get $sta_inst $name] $scene] internal switching leakage
  puts $register_file [plain [list $name [unit_of $name] [[$db_inst getMaster] getName] \
    [rate_of $clock_pin] $q_rate $method $share $select $internal $switching $leakage]]
  foreach pin [get_pins -of_objects [dict get $sta_inst $name]] {
    if { ![$pin is_pwr_gnd] && $pin ne $clock_pin } {
      lappend frozen [list $pin [duty_of $pin]]
    }
  }
}
close $register_file
if { [dict size $registers] == 0 } {
  fail "no registers found"
}

# Register clock pins. Each register's data and output pins keep their duty
# but stop toggling, while its clock pin keeps its activity, and what
# internal power remains is taken as the clock pin's.
foreach item $frozen {
  lassign $item pin duty
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_file [open $out/register_clock.tsv w]
puts $clock_file "instance\tclock_internal_w"
set clock_pin_total 0.0
dict for {name flag} $registers {
  set internal [lindex [sta::instance_power [dict get $sta_inst $name] $scene] 0]
  set clock_pin_total [expr { $clock_pin_total + $internal }]
  puts $clock_file [plain [list $name $internal]]
}
close $clock_file
if { $clock_pin_total <= 0.0 } {
  fail "register clock pins draw no power with their data stopped"
}

# Summary
set summary [open $out/summary.tsv w]
puts $summary "key\tvalue"
puts $summary "database\t$odb"
puts $summary "signoff_dir\t$signoff_dir"
puts $summary "parasitics\t$parasitics"
puts $summary "estimated\t$estimated"
puts $summary "supply_v\t$supply"
puts $summary "annotated_pins\t$annotated of $pin_count"
puts $summary "total_w\t$total"
puts $summary "signoff_total_w\t$signoff_total"
dict for {port rate} $clock_rates {
  puts $summary "clock_hz_$port\t[expr { $rate / 2.0 }]"
}
close $summary

puts [format "power_breakdown: %.3f mW with %s" [expr { 1e3 * $total }] $parasitics]
if { $estimated } {
  puts "power_breakdown: not compared with sign-off's total, which rests on extracted parasitics"
} elseif { $signoff_total eq "" } {
  fail "no sign-off total to compare"
} else {
  set difference [expr { ($total - $signoff_total) / $signoff_total }]
  puts [format "power_breakdown: sign-off's instance total %.3f mW, difference %+.2f%%" [expr { 1e3 * $signoff_total }] [expr { 100 * $difference }]]
  if { abs($difference) > 0.005 } {
    fail [format "total %.3f mW differs from sign-off's %.3f mW by more than 0.5%%" [expr { 1e3 * $total }] [expr { 1e3 * $signoff_total }]]
  }
}
