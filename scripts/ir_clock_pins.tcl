# Static IR drop at every clock buffer, clock gate and clock mux, from the
# instance voltages of sign-off's IR run, scaled from virus power to 1.25
# times virus power. Static drop is linear in the load current, so the scale
# applies to the drop itself.
# Usage: openroad -exit -no_splash scripts/ir_clock_pins.tcl, with IR_ODB
# (the routed database) and IR_DIR (sign-off's ir folder) set, and
# IR_CELL_GOAL_MV for a goal at the clock cells inside their limit, and
# IR_SUPPLY_V for a corner other than the typical one
package require csv

set scale 1.25
set supply 1.2
if { [info exists ::env(IR_SUPPLY_V)] } { set supply $::env(IR_SUPPLY_V) }
set cell_limit_mv 18.0
set rail_limit_mv 24.0

foreach name {IR_ODB IR_DIR} {
  if { ![info exists ::env($name)] } {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]

# Clock cells, walked from each clock pad through buffers, gates and muxes
proc walk_clock { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if { [string match sg13g2_buf* $master] } { set output X }
    if { [string match sg13g2_inv* $master] } { set output Y }
    if { [string match sg13g2_mux2* $master] } { set output X }
    if { [string match sg13g2_slgcp* $master] } { set output GCLK }
    if { $output eq "" || [dict exists $::clock_cells [$inst getName]] } { continue }
    dict set ::clock_cells [$inst getName] $master
    set output_net [[$inst findITerm $output] getNet]
    if { $output_net ne "NULL" } { walk_clock $output_net }
  }
}

set clock_cells [dict create]
foreach port {clk adc_clk spi_sclk} {
  set pad_net [[$block findBTerm $port] getNet]
  foreach iterm [$pad_net getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      walk_clock [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
}
if { [dict size $clock_cells] == 0 } {
  puts "FAIL no clock cells found"
  exit 1
}

# Instance voltages of each rail
proc read_voltages { file } {
  if { ![file exists $file] } {
    puts "FAIL $file missing"
    exit 1
  }
  set stream [open $file]
  set header [csv::split [gets $stream]]
  set instance_column [lsearch -exact $header Instance]
  set voltage_column [lsearch -exact $header Voltage]
  if { $instance_column < 0 || $voltage_column < 0 } {
    puts "FAIL $file has no Instance and Voltage columns"
    exit 1
  }
  set voltages [dict create]
  while { [gets $stream line] >= 0 } {
    set fields [csv::split $line]
    set voltage [lindex $fields $voltage_column]
    if { ![string is double -strict $voltage] } {
      puts "FAIL unparsed line in $file: $line"
      exit 1
    }
    dict set voltages [string map {\\ {}} [lindex $fields $instance_column]] $voltage
  }
  close $stream
  if { [dict size $voltages] == 0 } {
    puts "FAIL no voltages in $file"
    exit 1
  }
  return $voltages
}

set vdd [read_voltages $::env(IR_DIR)/VDD.voltage.csv]
set vss [read_voltages $::env(IR_DIR)/VSS.voltage.csv]

# Rail figures over every instance, as sign-off reports them
set rail_vdd 0.0
dict for {name voltage} $vdd { set rail_vdd [expr { max($rail_vdd, $supply - $voltage) }] }
set rail_vss 0.0
dict for {name voltage} $vss { set rail_vss [expr { max($rail_vss, $voltage) }] }

# Clock cells: supply drop and ground rise together
set worst 0.0
set worst_name ""
set rows {}
dict for {name master} $clock_cells {
  set key [string map {\\ {}} $name]
  if { ![dict exists $vdd $key] || ![dict exists $vss $key] } {
    puts "FAIL no voltage for clock cell $key"
    exit 1
  }
  set drop [expr { $supply - [dict get $vdd $key] + [dict get $vss $key] }]
  lappend rows [list $key $master $drop]
  if { $drop > $worst } {
    set worst $drop
    set worst_name $key
  }
}

puts [format "clock cells %d (buffers, gates and muxes of clk, adc_clk and spi_sclk)" [dict size $clock_cells]]
puts "worst clock cells at 1.25 times virus power (mV):"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 9] {
  lassign $row name master drop
  puts [format "  %-60s %-16s %6.2f" $name $master [expr { 1e3 * $scale * $drop }]]
}
# A drop of zero means the supply does not fit the voltages read
if { $worst_name eq "" || $rail_vdd <= 0 } {
  puts "FAIL no clock cell or VDD pin below $supply V: the supply does not fit $::env(IR_DIR)"
  exit 1
}
set cell_mv [expr { 1e3 * $scale * $worst }]
set vdd_mv [expr { 1e3 * $scale * $rail_vdd }]
set vss_mv [expr { 1e3 * $scale * $rail_vss }]
puts [format "clock cell drop %.2f mV (%.2f%%) at %s, limit %.0f mV" \
  $cell_mv [expr { 100 * $scale * $worst / $supply }] $worst_name $cell_limit_mv]
puts [format "rail drop VDD %.2f mV (%.2f%%), VSS %.2f mV (%.2f%%), limit %.0f mV" \
  $vdd_mv [expr { 100 * $scale * $rail_vdd / $supply }] $vss_mv [expr { 100 * $scale * $rail_vss / $supply }] $rail_limit_mv]

set failed 0
if { $cell_mv > $cell_limit_mv } { puts "FAIL clock cell drop over $cell_limit_mv mV"; set failed 1 }
if { $vdd_mv > $rail_limit_mv || $vss_mv > $rail_limit_mv } { puts "FAIL rail drop over $rail_limit_mv mV"; set failed 1 }
if { [info exists ::env(IR_CELL_GOAL_MV)] } {
  puts [format "clock cell goal %.1f mV" $::env(IR_CELL_GOAL_MV)]
  if { $cell_mv > $::env(IR_CELL_GOAL_MV) } { puts "FAIL clock cell drop over the goal of $::env(IR_CELL_GOAL_MV) mV"; set failed 1 }
}
if { $failed } { exit 1 }
puts "ir_clock_pins: passed"
