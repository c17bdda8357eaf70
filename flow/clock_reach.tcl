# Clock pins far from their driver

# A register, clock gate or SRAM clock pin more than 150 um from the buffer
# that drives it gets a buffer of its own beside it. In run r13 the tree
# builder hung three registers directly on a tree node 600 um away, and their
# clock pins read 480 ps of slew at the typical corner, against 150.
# Distances are taken to the pin, not to the instance, because an SRAM's
# clock pins lie up to 400 um from its origin (run r27: u_state1's A_CLK at
# 224 ps behind a leaf that looked near). Each far SRAM gets a buffer of its
# own beside its pins, so that two SRAMs on one net do not share a buffer
# placed between them.
set block [ord::get_db_block]
set reach_master [[ord::get_db] findMaster sg13g2_buf_8]
set reach_limit [expr { 150 * [$block getDbUnitsPerMicron] }]
# The balancing sources this file before the post-tree step does, so the
# buffer count carries over and names stay unique
if { ![info exists ::reach_count] } { set ::reach_count 0 }
set reach_first $::reach_count
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" } { continue }
  lassign [[$driver getInst] getLocation] driver_x driver_y

  set far [dict create]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] || [[$inst getMaster] getType] ni {CORE BLOCK} } { continue }
    lassign [$iterm getAvgXY] found x y
    if { !$found } { lassign [$inst getLocation] x y }
    if { abs($x - $driver_x) + abs($y - $driver_y) > $reach_limit } {
      set group [expr { [[$inst getMaster] isBlock] ? [$inst getName] : "cells" }]
      dict lappend far $group [list $iterm $x $y]
    }
  }

  dict for {group pins} $far {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign $pin iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $reach_master "clkreach_$::reach_count"]
    set reach_net [odb::dbNet_create $block "clkreach_net_$::reach_count"]
    $reach_net setSigType CLOCK
    $buffer setLocation [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $reach_net
    foreach pin $pins {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $reach_net
    }
    incr ::reach_count
  }
}
global_connect
utl::info FLW 807 "Put [expr { $::reach_count - $reach_first }] clock buffers beside pins that lay over 150 um from their driver."
estimate_parasitics -placement
