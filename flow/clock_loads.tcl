# Clock buffers and inverters that drive no load
# Usage: openroad -exit -no_splash flow/clock_loads.tcl, with CLOCK_LOADS_ODB set

if { ![info exists ::env(CLOCK_LOADS_ODB)] } {
  puts "FAIL CLOCK_LOADS_ODB is not set"
  exit 1
}
read_db $::env(CLOCK_LOADS_ODB)
set block [ord::get_db_block]

# The tree builder's dummy loads drive nothing on purpose, and antenna
# diodes load no clock
proc real_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [string match clkload* [$inst getName]]
         || [string match sg13g2_antenna* [[$inst getMaster] getName]] } { continue }
    incr loads
  }
  return $loads
}

set roots {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT" } { continue }
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if { [string match sg13g2_IOPad* [[$pad getMaster] getName]] && [$pad findITerm p2c] ne "NULL" } {
      lappend roots [[$pad findITerm p2c] getNet]
    }
  }
}
if { [llength $roots] == 0 } {
  puts "FAIL no clock input pad found"
  exit 1
}

# Walk every tree through buffers, inverters, clock gates and clock muxes
set visited [dict create]
set cells 0
set unloaded {}
set nets $roots
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { $net eq "NULL" || [dict exists $visited [$net getName]] } { continue }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    switch -glob $master {
      sg13g2_buf_* { set output X }
      sg13g2_inv_* { set output Y }
      sg13g2_slgcp* { set output GCLK }
      sg13g2_mux2* { set output X }
    }
    if { $output eq "" || [string match clkload* [$inst getName]] } { continue }
    set next [[$inst findITerm $output] getNet]
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      incr cells
      if { $next eq "NULL" || [real_loads $next] == 0 } {
        lappend unloaded "[$inst getName] ($master)"
      }
    }
    lappend nets $next
  }
}

puts "clock_loads: [llength $roots] clock trees, $cells buffers and inverters, [llength $unloaded] without a load"
foreach cell $unloaded {
  puts "FAIL clock cell drives no load: $cell"
}
if { [llength $unloaded] > 0 } {
  exit 1
}
puts "clock_loads: passed"
