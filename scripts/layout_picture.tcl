# Instance boxes of a database, one line each, for scripts/layout_picture.py
# Usage: openroad -exit -no_splash scripts/layout_picture.tcl, with
# PICTURE_ODB and PICTURE_BOXES set
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
set core [$block getCoreArea]
puts $out "core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst getPlacementStatus] eq "NONE" || [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set name [$inst getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master isPad] || [string match PAD* [$master getType]] } {
    set kind pad
  } elseif { [regexp {^u_core/u_search/g_lane} $name] } {
    set kind lane
  } elseif { [regexp {^u_core/u_(search|track|nco|sequencer|spi|mbist|frontend|ring)/} $name -> unit] } {
    set kind $unit
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
close $out
