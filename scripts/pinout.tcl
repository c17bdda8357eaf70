# Pinout of the pad ring as CSV, one row a pad, read from the database
# Usage: openroad -exit -no_splash scripts/pinout.tcl, with PINOUT_ODB and PINOUT_CSV set
read_db $::env(PINOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Pads and bond pads
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match bondpad* [$master getName]] } {
    lappend bond_pads $inst
  } elseif { [$master isPad] && [$master getType] ne "PAD_SPACER" } {
    lappend pads $inst
  }
}
if { [llength $pads] == 0 || [llength $pads] != [llength $bond_pads] } {
  puts "FAIL [llength $pads] pads against [llength $bond_pads] bond pads"
  exit 1
}

# The side is the die edge nearest to the pad's centre.
proc side_of { inst } {
  global die
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    west [expr { $x - [$die xMin] }] south [expr { $y - [$die yMin] }] \
    east [expr { [$die xMax] - $x }] north [expr { [$die yMax] - $y }]]
  set best ""
  foreach { side distance } $distances {
    if { $best eq "" || $distance < $nearest } {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

# Position along the side: west and east from south to north, south and
# north from west to east
proc position_of { inst } {
  set box [$inst getBBox]
  if { [side_of $inst] in {west east} } {
    return [$box yMin]
  }
  return [$box xMin]
}

# place_bondpad puts each bond pad against the outer edge of its pad.
proc touches { a b } {
  set first [$a getBBox]
  set second [$b getBBox]
  return [expr { [$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax] &&
                 [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax] }]
}

set rows {}
foreach pad $pads {
  set bond ""
  foreach candidate $bond_pads {
    if { [touches $pad $candidate] } {
      set bond $candidate
    }
  }
  if { $bond eq "" } {
    puts "FAIL pad [$pad getName] has no bond pad"
    exit 1
  }

  # The port is the one on the bond pad's net: a signal or a supply.
  set net [[lindex [$bond getITerms] 0] getNet]
  set port ""
  if { $net ne "NULL" && [llength [$net getBTerms]] == 1 } {
    set port [lindex [$net getBTerms] 0]
  }
  if { $port eq "" } {
    puts "FAIL bond pad [$bond getName] reaches no port"
    exit 1
  }
  set direction [string tolower [$port getIoType]]
  if { [$port getSigType] in {POWER GROUND} } {
    set direction [string tolower [$port getSigType]]
  }

  set box [$bond getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set side [side_of $pad]
  set order [lsearch -exact {west south east north} $side]
  lappend rows [list $order [position_of $pad] [$pad getName] [$port getName] $direction $side $x $y [[$pad getMaster] getName]]
}

set csv [open $::env(PINOUT_CSV) w]
puts $csv "pad,port,direction,side,bond_x_um,bond_y_um,pad_cell"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row order position pad port direction side x y cell
  puts $csv [format "%s,%s,%s,%s,%.2f,%.2f,%s" $pad $port $direction $side $x $y $cell]
}
close $csv
puts "pinout: [llength $rows] pads written to $::env(PINOUT_CSV)"
