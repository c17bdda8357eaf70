# Floorplan and scan check on a placed rdm_chip database
# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl, with CHECK_ODB and FLOW_CONFIG set

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass { message } {
  puts "ok   $message"
}

foreach name {CHECK_ODB FLOW_CONFIG} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL $name is not set or does not exist"
    exit 1
  }
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } {
  global dbu
  return [expr { $value / $dbu }]
}

# Flow settings
set config [read [open $::env(FLOW_CONFIG)]]
proc setting { name } {
  global config
  if { [regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $config -> value] } {
    return $value
  }
  return ""
}
set target [setting CORE_UTILIZATION_TARGET]
set reserved [setting RESERVED_SQUARE]
set chains_planned [setting SCAN_CHAINS]
if { [setting MAX_ROUTING_LAYER] eq "Metal5" && [setting MIN_ROUTING_LAYER] eq "Metal2" } {
  pass "signal routing on Metal2 to Metal5 (MAX_ROUTING_LAYER Metal5)"
} else {
  fail "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], planned Metal2 to Metal5"
}

# Routed signal and clock wires stay on Metal1 to Metal5. The ports' pins are
# the bond pads on TopMetal2, which belong to the pad cells, not to any wire.
set top_signal_level [[$tech findLayer Metal5] getRoutingLevel]
array set layer_length {}
set wired_nets 0
set high_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set wire [$net getWire]
  if { $wire eq "NULL" } { continue }
  incr wired_nets
  set high 0
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [[$shape getVia] getTechVia]
        }
        set layer [$via getTopLayer]
        set name "[[$via getBottomLayer] getName]-[$layer getName] vias"
        set amount 1
      } else {
        set layer [$shape getTechLayer]
        set name [$layer getName]
        set long [expr { max([$shape getDX], [$shape getDY]) }]
        set short [expr { min([$shape getDX], [$shape getDY]) }]
        set amount [um [expr { $long - $short }]]
      }
      if { ![info exists layer_length($name)] } {
        set layer_length($name) 0
      }
      set layer_length($name) [expr { $layer_length($name) + $amount }]
      if { [$layer getRoutingLevel] > $top_signal_level } {
        set high 1
      }
    }
  }
  if { $high } {
    lappend high_nets [$net getName]
  }
}
if { $wired_nets > 0 } {
  foreach name [lsort [array names layer_length]] {
    if { [string match "* vias" $name] } {
      puts [format "     %-22s %12.0f" $name $layer_length($name)]
    } else {
      puts [format "     %-22s %12.1f um" $name $layer_length($name)]
    }
  }
  if { [llength $high_nets] == 0 } {
    pass "routed wires of $wired_nets signal and clock nets on Metal1 to Metal5"
  } else {
    fail "[llength $high_nets] signal or clock nets routed above Metal5: [lrange $high_nets 0 4]"
  }
}

foreach name {target reserved chains_planned} {
  if { ![string is double -strict [set $name]] } {
    puts "FAIL flow setting for $name is missing"
    exit 1
  }
}

# Utilization: standard cells after scan replacement plus macros, over the
# whole core with the reserved square. Buffers that placement repair added
# carry the resizer's names (fanout123, wire45), unlike synthesized cells
# (_123_), and are left out.
set cell_area 0.0
set repair_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { [$master isCore] && ![$master isFiller] } {
    set leaf [lindex [split [$inst getName] /] end]
    if { [regexp {^[a-z_]+[0-9]+$} $leaf] && ![string match _* $leaf]
         && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
      set repair_area [expr { $repair_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
set placed_utilization [expr { 100 * ($cell_area + $repair_area + $macro_area) / $core_area }]
set message [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.1f um square); %.2f%% with %.0f um2 of repair buffers" \
  $utilization $cell_area $macro_area [um [$core dx]] $placed_utilization $repair_area]

# The 53% fixed the outline at RTL freeze. Later RTL, the tree and the
# repairs change the cell area, so a database is then held to the frozen die
# area (CHECK_FREEZE_DIE_UM2), and its utilization is only reported.
if { [info exists ::env(CHECK_FREEZE_DIE_UM2)] } {
  set frozen $::env(CHECK_FREEZE_DIE_UM2)
  set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
  set message [format "%s; die %.0f um2, frozen at %.0f um2" $message $die_area $frozen]
  if { abs($die_area - $frozen) <= 1.0 && abs([um [$core dx]] - [um [$core dy]]) <= 8.0 } {
    pass $message
  } else {
    fail "$message, on a square core"
  }
} elseif { abs($utilization - $target) <= 1.0 && abs([um [$core dx]] - [um [$core dy]]) <= 8.0 } {
  pass $message
} else {
  fail "$message, planned $target% +- 1.0 on a square core"
}

# Reserved square at the core's northeast corner
set square [odb::Rect]
$square init [expr { [$core xMax] - round($reserved * $dbu) }] [expr { [$core yMax] - round($reserved * $dbu) }] \
  [$core xMax] [$core yMax]
proc overlaps { box rect } {
  return [expr { [$box xMin] < [$rect xMax] && [$box xMax] > [$rect xMin]
                 && [$box yMin] < [$rect yMax] && [$box yMax] > [$rect yMin] }]
}
proc covers { box rect } {
  return [expr { [$box xMin] <= [$rect xMin] && [$box xMax] >= [$rect xMax]
                 && [$box yMin] <= [$rect yMin] && [$box yMax] >= [$rect yMax] }]
}
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "CORNER" } {
    continue
  }
  if { [$inst isPlaced] && [overlaps [$inst getBBox] $square] } {
    lappend intruders [$inst getName]
  }
}
set rows 0
foreach row [$block getRows] {
  if { [overlaps [$row getBBox] $square] } {
    incr rows
  }
}
if { [llength $intruders] == 0 && $rows == 0 } {
  pass "reserved square ${reserved} um: no cell, macro or row"
} else {
  fail "reserved square holds [llength $intruders] instances ([lrange $intruders 0 4]) and $rows rows"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [covers $box $square] } {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if { [lsearch -exact $blocked $layer] < 0 } {
    lappend open_layers $layer
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [covers [$blockage getBBox] $square] } {
    set placement_blocked 1
  }
}
if { [llength $open_layers] == 0 && $placement_blocked } {
  pass "reserved square: placement blockage and routing blockage on Metal1 to Metal5"
} else {
  fail "reserved square: placement blockage $placement_blocked, no routing blockage on $open_layers"
}

# Pads on their planned sides
array set port_side {
  adc_clk w adc_valid w spi_sclk n spi_cs_n n spi_mosi n spi_miso n spi_irq n
  slot_strobe n frame_strobe n epoch_strobe n clk e rst_n e test_mode e scan_en e
  bist_done e bist_fail e
}
for { set bit 0 } { $bit < 24 } { incr bit } {
  set port_side(adc_data\[$bit\]) [expr { $bit < 12 ? "w" : "s" }]
}
for { set bit 0 } { $bit < 4 } { incr bit } {
  set port_side(scan_in\[$bit\]) e
  set port_side(scan_out\[$bit\]) e
}
proc side_of { inst } {
  global die
  set box [$inst getBBox]
  set distances [list \
    w [expr { [$box xMin] - [$die xMin] }] e [expr { [$die xMax] - [$box xMax] }] \
    s [expr { [$box yMin] - [$die yMin] }] n [expr { [$die yMax] - [$box yMax] }]]
  set best ""
  foreach { side distance } $distances {
    if { $best eq "" || $distance < $nearest } {
      set best $side
      set nearest $distance
    }
  }
  return $best
}
set pads 0
set misplaced {}
set per_side(n) 0; set per_side(s) 0; set per_side(e) 0; set per_side(w) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_IOPad* [$master getName]] } {
    continue
  }
  incr pads
  set planned ""
  if { [regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [$master getName]] } {
    regexp {_([nsew])[0-9]+$} [$inst getName] -> planned
  } else {
    set pad_pin [$inst findITerm pad]
    set net [$pad_pin getNet]
    if { $net ne "NULL" && [llength [$net getBTerms]] } {
      set port [[lindex [$net getBTerms] 0] getName]
      if { [info exists port_side($port)] } {
        set planned $port_side($port)
      }
    }
  }
  if { ![$inst isPlaced] } {
    lappend misplaced "[$inst getName] (unplaced)"
    continue
  }
  set side [side_of $inst]
  incr per_side($side)
  if { $planned ne $side } {
    lappend misplaced "[$inst getName] ($side, planned '$planned')"
  }
}
if { $pads == 68 && [llength $misplaced] == 0
     && $per_side(n) == 17 && $per_side(s) == 17 && $per_side(e) == 17 && $per_side(w) == 17 } {
  pass "68 pads, 17 a side, each on its planned side"
} else {
  fail "$pads pads (n $per_side(n) s $per_side(s) e $per_side(e) w $per_side(w)), off their side: [lrange $misplaced 0 5]"
}

# SRAM orientation, edges and pin channels
array set orient_planned {
  u_ring0 MX u_ring1 MX u_sums MX u_ring2 R90 u_ring3 R90
  u_state0 R0 u_state1 R270 u_state2 MX u_state3 R0
}
array set edge_planned {
  u_ring0 s u_ring1 s u_sums s u_ring2 w u_ring3 w u_state0 n u_state1 e
}
# Side of the placed macro that carries the pins, by orientation
array set pin_edge { R0 s MX n R90 e R270 w R180 n MY s }
set channel 40.0
set found {}
foreach inst $macros {
  if { ![regexp {(u_ring[0-3]|u_sums|u_state[0-3])[./]u_macro$} [$inst getName] -> unit] } {
    fail "macro [$inst getName] is not one of the planned SRAMs"
    continue
  }
  lappend found $unit
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set problems {}
  if { $orient ne $orient_planned($unit) } {
    lappend problems "orientation $orient, planned $orient_planned($unit)"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "placement [$inst getPlacementStatus]"
  }
  if { [info exists edge_planned($unit)] } {
    set gap [dict get [list s [expr { [$box yMin] - [$core yMin] }] n [expr { [$core yMax] - [$box yMax] }] \
      w [expr { [$box xMin] - [$core xMin] }] e [expr { [$core xMax] - [$box xMax] }]] $edge_planned($unit)]
    if { $gap != 0 } {
      lappend problems "[um $gap] um off the $edge_planned($unit) core edge"
    }
  }
  # The channel in front of the pin edge is free of other macros.
  set reach [expr { round($channel * $dbu) }]
  set front [odb::Rect]
  switch $pin_edge($orient) {
    s { $front init [$box xMin] [expr { [$box yMin] - $reach }] [$box xMax] [$box yMin] }
    n { $front init [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $reach }] }
    w { $front init [expr { [$box xMin] - $reach }] [$box yMin] [$box xMin] [$box yMax] }
    e { $front init [$box xMax] [$box yMin] [expr { [$box xMax] + $reach }] [$box yMax] }
  }
  foreach other $macros {
    if { $other ne $inst && [overlaps [$other getBBox] $front] } {
      lappend problems "[$other getName] within $channel um of its pins"
    }
  }
  if { [llength $problems] } {
    fail "$unit: [join $problems {, }]"
  } else {
    pass "$unit $orient, pins $pin_edge($orient)"
  }
}
if { [llength $found] != 9 } {
  fail "[llength $found] of the nine SRAMs found: $found"
}

# Macro legality: inside the core, on the manufacturing grid, no overlap
set grid_dbu [expr { round([$tech getManufacturingGrid]) }]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$inst getName] outside the core"
  }
  if { $grid_dbu > 0 && ([$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu) } {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if { [string compare [$inst getName] [$other getName]] < 0 } {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
if { [llength $illegal] == 0 } {
  pass "[llength $macros] macros inside the core, on grid, without overlap"
} else {
  fail "illegal macros: [lrange $illegal 0 5]"
}

# Every supply pin of every instance is on a supply net
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] == 0 } {
  pass "$supply_pins supply pins on supply nets"
} else {
  fail "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 5]"
}

# SRAM supply pins: every bar of VDD!, VDDARRAY! and VSS! meets a via of the grid
proc placed_box { inst box } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  switch [$inst getOrient] {
    R0   { set corners [list $x0 $y0 $x1 $y1] }
    MX   { set corners [list $x0 [expr { $height - $y1 }] $x1 [expr { $height - $y0 }]] }
    MY   { set corners [list [expr { $width - $x1 }] $y0 [expr { $width - $x0 }] $y1] }
    R180 { set corners [list [expr { $width - $x1 }] [expr { $height - $y1 }] [expr { $width - $x0 }] [expr { $height - $y0 }]] }
    R90  { set corners [list [expr { $height - $y1 }] $x0 [expr { $height - $y0 }] $x1] }
    R270 { set corners [list $y0 [expr { $width - $x1 }] $y1 [expr { $width - $x0 }]] }
  }
  lassign $corners a b c d
  set rect [odb::Rect]
  $rect init [expr { $a + [$origin xMin] }] [expr { $b + [$origin yMin] }] [expr { $c + [$origin xMin] }] [expr { $d + [$origin yMin] }]
  return $rect
}
proc via_bottom { sbox } {
  if { [$sbox getTechVia] ne "NULL" } {
    return [[[$sbox getTechVia] getBottomLayer] getName]
  }
  if { [$sbox getBlockVia] ne "NULL" } {
    return [[[$sbox getBlockVia] getBottomLayer] getName]
  }
  return ""
}
array set vias {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias($net_name) {}
  if { $net eq "NULL" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] && [via_bottom $sbox] eq "Metal4" } {
        lappend vias($net_name) $sbox
      }
    }
  }
}
set supply_problems {}
set supply_pins 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr { [$mterm getSigType] eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $expected } {
      lappend supply_problems "[$inst getName]/[$mterm getName] not on $expected"
      continue
    }
    set bars 0
    set fed 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal4" } {
          continue
        }
        incr bars
        set placed [placed_box $inst $box]
        foreach via $vias($expected) {
          if { [overlaps $via $placed] } {
            incr fed
            break
          }
        }
      }
    }
    if { $bars == 0 || $fed < $bars } {
      lappend supply_problems "[$inst getName]/[$mterm getName] $fed of $bars bars fed"
    }
  }
}
if { $supply_pins > 0 && [llength $supply_problems] == 0 } {
  pass "$supply_pins SRAM supply pins, every Metal4 bar fed by a grid via"
} else {
  fail "SRAM supply: [llength $supply_problems] pins short of the grid: [lrange $supply_problems 0 5]"
}

# Scan chains, traced from each scan_in pad through buffers and SCD pins
proc pad_pin_of { port pin } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    return "NULL"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  return "NULL"
}
# Loads of a net that matter to the chain: SCD pins and pad inputs, seen
# through any buffers or delay cells that repair inserted.
proc chain_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SCD" || [[$inst getMaster] isPad] } {
        lappend found $iterm
      } elseif { [regexp {^sg13g2_(buf_|dlygate)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdfrbp* $master] } {
    incr scan_flops
  } elseif { [regexp {^sg13g2_df} $master] } {
    incr plain_flops
  }
}
set lengths {}
set chain_problems {}
array set visited {}
for { set chain 0 } { $chain < $chains_planned } { incr chain } {
  set start [pad_pin_of "scan_in\[$chain\]" p2c]
  set stop [pad_pin_of "scan_out\[$chain\]" c2p]
  if { $start eq "NULL" || $stop eq "NULL" || [$start getNet] eq "NULL" } {
    lappend chain_problems "chain $chain has no scan_in or scan_out pad net"
    continue
  }
  set net [$start getNet]
  set length 0
  set ended 0
  while { !$ended } {
    set loads [chain_loads $net]
    set next {}
    foreach iterm $loads {
      if { [[$iterm getInst] getName] eq [[$stop getInst] getName] } {
        set ended 1
      } elseif { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend next [$iterm getInst]
      }
    }
    if { $ended } {
      break
    }
    if { [llength $next] != 1 } {
      lappend chain_problems "chain $chain breaks after $length flops ([llength $next] scan loads)"
      break
    }
    set flop [lindex $next 0]
    if { [info exists visited([$flop getName])] } {
      lappend chain_problems "chain $chain meets [$flop getName] twice"
      break
    }
    set visited([$flop getName]) $chain
    incr length
    set net [[$flop findITerm Q] getNet]
    if { $net eq "NULL" } {
      lappend chain_problems "chain $chain ends at [$flop getName] with Q open"
      break
    }
  }
  lappend lengths $length
}
set stitched [array size visited]
if { [llength $lengths] } {
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
} else {
  set spread -1
}
if { [llength $chain_problems] == 0 && [llength $lengths] == $chains_planned && $spread >= 0 && $spread <= 1
     && $stitched == $scan_flops && $plain_flops == 0 && $scan_flops > 0 } {
  pass "$chains_planned scan chains of $lengths flops, every flop stitched"
} else {
  fail "scan: chains $lengths, $stitched of $scan_flops scan flops stitched, $plain_flops flops without scan: [lrange $chain_problems 0 3]"
}

if { $failures } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
