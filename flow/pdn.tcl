# Power grid: top-metal ring and mesh, SRAM grids by orientation

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Lane area: between the south SRAM row and u_state3, from the west end of
# u_ring0 to the east end of the south row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set south_x1 [$core xMin]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  if { [regexp {(u_ring0|u_state3)[./]u_macro$} [$inst getName] -> unit] } {
    set box($unit) [$inst getBBox]
  }
  if { [[$inst getBBox] yMin] == [$core yMin] } {
    set south_x1 [expr { max($south_x1, [[$inst getBBox] xMax]) }]
  }
}
set channel 40.0
set lanes_x0 [expr { ([$box(u_ring0) xMin] - [$core xMin]) / double($dbu) }]
set lanes_x1 [expr { ($south_x1 - [$core xMin]) / double($dbu) }]
set lanes_y0 [expr { ([$box(u_ring0) yMax] - [$core yMin]) / double($dbu) + $channel }]
set lanes_y1 [expr { ([$box(u_state3) yMin] - [$core yMin]) / double($dbu) - $channel }]

# Core grid. The ring's nets are 5 um apart: a TopMetal2 line wider than
# 5 um needs 5 um of space beside it over a run of more than 50 um (the kit's
# rule TM2.bR), and TopMetal1 keeps the same offsets so that the corners meet.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 6.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

set pitch 75.6
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pitch -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $pitch -offset 13.6 -extend_to_core_ring

# The lanes draw the most current, so a second set of straps halves the
# pitch over them. Each set spans the core, so the band gets it both ways.
set quarter [expr { $pitch / 4 }]
set first_x [expr { 13.6 + $quarter + $pitch * ceil(($lanes_x0 - 13.6 - $quarter) / $pitch) }]
set first_y [expr { 13.6 + $quarter + $pitch * ceil(($lanes_y0 - 13.6 - $quarter) / $pitch) }]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pitch -offset $first_x \
  -number_of_straps [expr { int(($lanes_x1 - $first_x) / $pitch) + 1 }] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $pitch -offset $first_y \
  -number_of_straps [expr { int(($lanes_y1 - $first_y) / $pitch) + 1 }] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs in their own frame: Metal5 stripes cross the upright Metal4 supply bars
define_pdn_grid -name sram_upright -macro -default -orient {R0 MX R180 MY} -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Rotated SRAMs have their bars east to west, parallel to Metal5, so vertical
# TopMetal1 straps reach them through via stacks instead.
define_pdn_grid -name sram_rotated -macro -default -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_stripe -grid sram_rotated -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_rotated -layers {TopMetal1 TopMetal2}
