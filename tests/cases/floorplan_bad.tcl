# Bad placed database for scripts/check_floorplan.tcl, which must fail on it
# Usage: openroad -exit with CHECK_ODB (a good placed database) and BAD_ODB set

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# A cell in the reserved square
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setLocation [expr { [$core xMax] - 100 * $dbu }] [expr { [$core yMax] - 100 * $dbu }]
    break
  }
}

# A rotated ring bank with its pins to the west
foreach inst [$block getInsts] {
  if { [regexp {u_ring2[./]u_macro$} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    $inst setPlacementStatus FIRM
  }
}

# One broken scan hop
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    [$inst findITerm SCD] disconnect
    break
  }
}

# One standard cell with its VDD pin off the supply net
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "POWER" } {
        $iterm disconnect
        break
      }
    }
    break
  }
}

# The sums SRAM pushed into its neighbour
foreach inst [$block getInsts] {
  if { [regexp {u_sums[./]u_macro$} [$inst getName]] } {
    foreach other [$block getInsts] {
      if { [regexp {u_ring1[./]u_macro$} [$other getName]] } {
        set box [$other getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr { [$box xMax] - 20 * $dbu }] [$box yMin]
        $inst setPlacementStatus FIRM
      }
    }
  }
}

write_db $::env(BAD_ODB)
