# SRAM placement and the reserved northeast square

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# Every SRAM pin lies on the bottom edge of its LEF, so the orientation
# decides which way the pins face: R0 south, MX north, R90 east, R270 west.
proc sram { unit } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "(^|\[./\])${unit}\[./\]u_macro$" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 811 "No SRAM found for $unit."
}

proc size_of { unit orient } {
  set master [[sram $unit] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  if { $orient in {R90 R270 MXR90 MYR90} } {
    return [list $height $width]
  }
  return [list $width $height]
}

proc place_sram { unit orient x y } {
  set inst [sram $unit]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu / 10) * 10 }] [expr { round($y * $dbu / 10) * 10 }]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-10s %-5s at (%.2f, %.2f) to (%.2f, %.2f)" $unit $orient \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# The southwest corner is left to the ADC capture registers and the FIFO's
# write side. Channels at pin edges are 40 um, the least that routed.
set frontend 250.0
set channel 40.0
set band 150.0
set reserved $::env(RESERVED_SQUARE)

# Capture ring around the front end, pins toward the lanes
lassign [place_sram u_ring0 MX [expr { $core_x0 + $frontend }] $core_y0] - - x -
lassign [place_sram u_ring1 MX [expr { $x + $channel }] $core_y0] - - x -
place_sram u_sums MX [expr { $x + $channel }] $core_y0
lassign [place_sram u_ring2 R90 $core_x0 [expr { $core_y0 + $frontend }]] - - - y
place_sram u_ring3 R90 $core_x0 [expr { $y + $channel }]

# State SRAMs around the sequencer band
lassign [size_of u_state0 R0] width height
set state_x [expr { $core_x1 - $reserved - $channel - $width }]
lassign [place_sram u_state0 R0 $state_x [expr { $core_y1 - $height }]] - y - -
lassign [place_sram u_state2 MX $state_x [expr { $y - $band - $height }]] - y - -
place_sram u_state3 R0 $state_x [expr { $y - $height }]
lassign [size_of u_state1 R270] width height
place_sram u_state1 R270 [expr { $core_x1 - $width }] [expr { $core_y1 - $reserved - $height }]

# Reserved square for the next revision's process monitor: no cells and no
# signal routing on Metal1 to Metal5. Only the top-metal grid crosses it.
set x0 [expr { round(($core_x1 - $reserved) * $dbu) }]
set y0 [expr { round(($core_y1 - $reserved) * $dbu) }]
set x1 [expr { round($core_x1 * $dbu) }]
set y1 [expr { round($core_y1 * $dbu) }]
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $x0 $y0 $x1 $y1
}
puts [format "Reserved square (%.2f, %.2f) to (%.2f, %.2f), Metal1 to Metal5 blocked" \
  [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
