# Clock pins far from their driver

# A register, clock gate or SRAM clock pin more than 150 um from the buffer
# that drives it gets a buffer of its own beside it. In run r13 the tree
# builder hung three registers directly on a tree node 600 um away, and their
# clock pins read 480 ps of slew at the typical corner, against 150.
# Distances run from pin to pin, because an SRAM's clock pin can lie several
# hundred um from the macro's origin.
set block [ord::get_db_block]
set reach_master [[ord::get_db] findMaster sg13g2_buf_8]
set reach_limit [expr { 150 * [$block getDbUnitsPerMicron] }]
set reach_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" } { continue }
  lassign [$driver getAvgXY] found driver_x driver_y

  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] || [[$inst getMaster] getType] ni {CORE BLOCK} } { continue }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $reach_limit } {
      lappend far $iterm
    }
  }
  if { [llength $far] == 0 } { continue }

  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $reach_master "clkreach_$reach_count"]
  set reach_net [odb::dbNet_create $block "clkreach_net_$reach_count"]
  $reach_net setSigType CLOCK
  $buffer setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $reach_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $reach_net
  }
  incr reach_count
}
global_connect
utl::info FLW 807 "Buffered $reach_count clock nets whose pins lay over 150 um from their driver."
estimate_parasitics -placement
