# Outline, supply pads, SRAMs, reserved square and instances of a database, for scripts/ir_map.py
# Usage: openroad -exit -no_splash scripts/ir_map_geometry.tcl, with IR_MAP_ODB and IR_MAP_GEOMETRY set
foreach name {IR_MAP_ODB IR_MAP_GEOMETRY} {
  if { ![info exists ::env($name)] } {
    puts "FAIL $name is not set"
    exit 1
  }
}
if { ![file exists $::env(IR_MAP_ODB)] } {
  puts "FAIL $::env(IR_MAP_ODB) does not exist"
  exit 1
}
read_db $::env(IR_MAP_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(IR_MAP_GEOMETRY) w]

proc box_um { box } {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
    [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [box_um $die]"
puts $out "core [box_um $core]"

# Reserved square: the placement blockage in the core's northeast corner
set reserved 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax] } {
    puts $out "reserved [box_um $box]"
    incr reserved
  }
}
if { $reserved != 1 } {
  puts "FAIL $reserved placement blockages end at the core's northeast corner, 1 expected"
  exit 1
}

# Core supply pads, with the side of the die they sit on
set die_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set die_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_IOPad(Vdd|Vss)$} [[$inst getMaster] getName] -> kind] } {
    continue
  }
  set box [$inst getBBox]
  set dx [expr { ([$box xMin] + [$box xMax]) / 2 - $die_x }]
  set dy [expr { ([$box yMin] + [$box yMax]) / 2 - $die_y }]
  if { abs($dx) > abs($dy) } {
    set side [expr { $dx > 0 ? "east" : "west" }]
  } else {
    set side [expr { $dy > 0 ? "north" : "south" }]
  }
  puts $out "pad [string toupper $kind] [$inst getName] $side [box_um $box]"
}

# SRAMs
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_um [$inst getBBox]]"
  }
}

# Clock cells, walked from each clock pad through buffers, inverters, gates and muxes
proc walk_clock { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf* { set output X; set kind buffer }
      sg13g2_inv* { set output Y; set kind inverter }
      sg13g2_mux2* { set output X; set kind mux }
      sg13g2_slgcp* - sg13g2_lgcp* { set output GCLK; set kind gate }
      default { continue }
    }
    if { [info exists ::clock_kind([$inst getName])] } { continue }
    set output_net [[$inst findITerm $output] getNet]

    # The tree builder's dummy loads drive nothing
    if { $output_net eq "NULL" || [llength [$output_net getITerms]] < 2 } {
      set ::clock_kind([$inst getName]) load
      continue
    }
    set ::clock_kind([$inst getName]) $kind
    walk_clock $output_net
  }
}

array set clock_kind {}
foreach port {clk adc_clk spi_sclk} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    puts "FAIL no port $port"
    exit 1
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      walk_clock [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
}
if { [array size clock_kind] == 0 } {
  puts "FAIL no clock cells found"
  exit 1
}

# Placed instances: centre, and whether a pin is on each core supply
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "NONE" } { continue }
  set master [$inst getMaster]
  if { [$master isPad] || [string match PAD* [$master getType]] || [string match COVER* [$master getType]] } { continue }
  set supplies {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getName] in {VDD VSS} && [$net getName] ni $supplies } {
      lappend supplies [$net getName]
    }
  }
  set name [$inst getName]
  set kind [expr { [info exists clock_kind($name)] ? $clock_kind($name) : "-" }]
  set box [$inst getBBox]
  puts $out [format "inst %s %s %.3f %.3f %s %s" $name [$master getName] \
    [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2 / $dbu }] \
    [expr { [llength $supplies] ? [join [lsort $supplies] ,] : "none" }] $kind]
}
close $out
