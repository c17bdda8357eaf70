# Rows: cut around the SRAMs' halos and out of the reserved square

set halo 10
cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reserved [expr { round($::env(RESERVED_SQUARE) * $dbu) }]
set edge_x [expr { [$core xMax] - $reserved }]
set edge_y [expr { [$core yMax] - $reserved }]

# Rows that reach into the square end at its west edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $edge_y || [$box xMax] <= $edge_x } {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr { ($edge_x - [lindex $origin 0]) / [$site getWidth] }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}
