# SRAM placement with three state SRAMs on the core edges, an alternative to
# flow/macros.tcl compared at global route in run r18 and not taken. Use it
# with MACRO_PLACEMENT_TCL set to this file and STATE_ARRANGEMENT to south,
# staggered or north.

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
set reserved $::env(RESERVED_SQUARE)

# Channels between macros side by side on an edge are closed on three
# sides, so they get no cells
proc block_channel { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  puts [format "Placement blockage (%.2f, %.2f) to (%.2f, %.2f)" $x0 $y0 $x1 $y1]
}

# Capture ring on the south edge around the front end, pins toward the lanes
lassign [place_sram u_ring0 MX [expr { $core_x0 + $frontend }] $core_y0] - - x0 y1
lassign [place_sram u_ring1 MX [expr { $x0 + $channel }] $core_y0] x1 - x2 -
lassign [place_sram u_ring3 MX [expr { $x2 + $channel }] $core_y0] x3 - - -
block_channel $x0 $core_y0 $x1 $y1
block_channel $x2 $core_y0 $x3 $y1
place_sram u_ring2 R90 $core_x0 [expr { $core_y0 + $frontend }]

# Sums in the southeast corner, pins west toward the lanes' east end
lassign [size_of u_sums R270] width height
lassign [place_sram u_sums R270 [expr { $core_x1 - $width }] [expr { $core_y0 + [lindex [size_of u_ring3 MX] 1] + $channel }]] - - - sums_y1

# State SRAMs on three edges, each facing open core. Two 512x64 macros don't
# fit on one edge beside the ring banks and the reserved square, so u_state3
# stands alone in the core.
lassign [size_of u_state0 R0] width height
set state_x [expr { $core_x1 - $reserved - $channel - $width }]
lassign [place_sram u_state0 R0 $state_x [expr { $core_y1 - $height }]] - y0 x1 -
block_channel $x1 $y0 [expr { $core_x1 - $reserved }] $core_y1
lassign [size_of u_state1 R270] width height
lassign [place_sram u_state1 R270 [expr { $core_x1 - $width }] [expr { $core_y1 - $reserved - $height }]] x0 y0 - -
block_channel $x0 $sums_y1 $core_x1 $y0
lassign [size_of u_state2 R90] width height
place_sram u_state2 R90 $core_x0 [expr { $core_y1 - $height }]

# The lone state SRAM, by arrangement: pins south at the old pair's place
# (south), shifted west to open the band's east end (staggered), or pins north
# facing the sequencer from below (north)
set arrangement [expr { [info exists ::env(STATE_ARRANGEMENT)] ? $::env(STATE_ARRANGEMENT) : "south" }]
lassign [size_of u_state3 R0] width height
switch $arrangement {
  south { place_sram u_state3 R0 $state_x [expr { $core_y1 - 2 * $height - 150.0 - $height }] }
  staggered { place_sram u_state3 R0 [expr { $core_x0 + 400.0 }] [expr { $core_y1 - 2 * $height - 150.0 - $height }] }
  north { place_sram u_state3 MX $state_x [expr { $core_y1 - $height - 540.0 - $height }] }
  default { utl::error FLW 812 "Unknown state SRAM arrangement $arrangement." }
}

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
