# A copy of a database with one clock leaf buffer left without loads, for
# the bad-input run of flow/clock_loads.tcl
# Usage: openroad -exit -no_splash scripts/clock_loads_bad.tcl, with
# CLOCK_LOADS_GOOD and CLOCK_LOADS_BAD set to the input and output databases
read_db $::env(CLOCK_LOADS_GOOD)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } { continue }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" } { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  if { [llength $loads] == 0 } { continue }
  foreach iterm $loads { $iterm disconnect }
  puts "clock_loads_bad: [$inst getName] left without its [llength $loads] loads"
  write_db $::env(CLOCK_LOADS_BAD)
  exit 0
}
puts "FAIL no clock buffer with loads found"
exit 1
