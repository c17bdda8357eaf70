# Routed database with one signal wire on TopMetal1, for scripts/check_floorplan.tcl
# Usage: openroad -exit with CHECK_ODB (a routed database) and BAD_ODB set

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
    $encoder addPoint [expr { [$core xMin] + 100 * $dbu }] [expr { [$core yMin] + 100 * $dbu }]
    $encoder addPoint [expr { [$core xMin] + 200 * $dbu }] [expr { [$core yMin] + 100 * $dbu }]
    $encoder end
    puts "[$net getName] now runs on TopMetal1"
    break
  }
}
write_db $::env(BAD_ODB)
