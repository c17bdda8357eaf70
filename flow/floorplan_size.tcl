# Core and die size from the synthesized netlist

# Buffers that ABC added go first, so they do not count toward the area.
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Every flip-flop is counted at the area of its scan twin, since scan
# replacement follows right after the floorplan.
proc scan_twin { name } {
  if { [regexp {^sg13g2_(dfrbpq?_[12])$} $name -> base] } {
    return sg13g2_s$base
  }
  return ""
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isPad] || [$master getType] == "CORNER" } {
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin != "" } {
    set master [$db findMaster $twin]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]

  # Each tie load gets its own tie cell once the floorplan repairs tie fanout.
  if { [string match sg13g2_tie* [$master getName]] } {
    set loads 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set loads [expr { [llength [[$iterm getNet] getITerms]] - 1 }]
      }
    }
    set area [expr { $area * max(1, $loads) }]
  }
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# The core keeps the frozen outline. The edge that the utilization target
# would give is reported beside it.
set utilization [expr { $::env(CORE_UTILIZATION_TARGET) / 100.0 }]
set target_edge [expr { 5.0 * round(sqrt(($cell_area + $macro_area) / $utilization) / 5.0) }]
set core_edge [expr { double($::env(CORE_EDGE)) }]

# Pads sit behind the seal ring and the bond pads, with a channel to the core
# for the core ring and the Q-data wires.
set io_depth [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) }]
set core_margin [expr { $io_depth + $::env(PAD_TO_CORE) }]
set die_edge [expr { $core_edge + 2 * $core_margin }]

set ::env(DIE_AREA) "0 0 $die_edge $die_edge"
set ::env(CORE_AREA) "$core_margin $core_margin [expr { $core_margin + $core_edge }] [expr { $core_margin + $core_edge }]"

puts [format "Floorplan size: cells %.0f um2 (scan flops), macros %.0f um2, target utilization %.1f%%" \
  $cell_area $macro_area [expr { 100 * $utilization }]]
puts [format "Floorplan size: core edge %.1f um (%.1f um at the target), die edge %.1f um, utilization %.2f%%" \
  $core_edge $target_edge $die_edge [expr { 100 * ($cell_area + $macro_area) / ($core_edge * $core_edge) }]]
