# Pad ring: 17 pads a side, signal pads found through their ports

set block [ord::get_db_block]

# Slots on each side, west and east from bottom to top, south and north from
# left to right. A word in capitals takes the next supply pad of that kind
# named for the side (u_pad_vdd_w0 and so on). Core supplies sit nearest the
# lanes and away from the reserved northeast corner.
proc bits { name first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set slots(w) [list adc_clk adc_valid {*}[bits adc_data 0 5] VDD VSS {*}[bits adc_data 6 11] IO]
set slots(s) [list {*}[bits adc_data 12 17] VDD VSS IO VDD VSS {*}[bits adc_data 18 23]]
set slots(e) [list {*}[bits scan_in 0 1] VDD VSS {*}[bits scan_in 2 3] scan_en test_mode clk rst_n IO \
  {*}[bits scan_out 0 3] bist_done bist_fail]
set slots(n) [list IO VDD VSS IO spi_sclk spi_cs_n spi_mosi spi_miso IO spi_irq \
  slot_strobe frame_strobe epoch_strobe IO IO IO IO]

# Signal pads by the port on their pad pin
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      set pad_of([$bterm getName]) [[$iterm getInst] getName]
    }
  }
}

# Supply pads by kind and side letter
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind] } {
    continue
  }
  if { ![regexp {_([nsew])[0-9]+$} [$inst getName] -> side] } {
    utl::error FLW 801 "Supply pad [$inst getName] does not name its side."
  }
  set kind [expr { [string match IO* $kind] ? "IO" : [string toupper $kind] }]
  lappend supplies($side,$kind) [$inst getName]
}

set placed {}
foreach side {w s e n} {
  foreach kind {VDD VSS IO} {
    set queue($kind) [lsort -dictionary [expr { [info exists supplies($side,$kind)] ? $supplies($side,$kind) : {} }]]
  }
  set row($side) {}
  foreach slot $slots($side) {
    if { [info exists queue($slot)] } {
      if { [llength $queue($slot)] == 0 } {
        utl::error FLW 802 "Side $side has fewer $slot pads than slots."
      }
      set queue($slot) [lassign $queue($slot) name]
    } elseif { [info exists pad_of($slot)] } {
      set name $pad_of($slot)
    } else {
      utl::error FLW 803 "Port $slot has no pad."
    }
    lappend row($side) $name
    lappend placed $name
  }
  foreach kind {VDD VSS IO} {
    if { [llength $queue($kind)] } {
      utl::error FLW 804 "Side $side has $kind pads without a slot: $queue($kind)"
    }
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] && [lsearch -exact $placed [$inst getName]] < 0 } {
    utl::error FLW 805 "Pad [$inst getName] has no slot."
  }
}

# Ring rows
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pads, corners and fillers
place_pads -row IO_WEST {*}$row(w)
place_pads -row IO_SOUTH {*}$row(s)
place_pads -row IO_EAST {*}$row(e)
place_pads -row IO_NORTH {*}$row(n)

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach side {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $side {*}$io_fillers
}

connect_by_abutment

# Bond pads outside each pad, and the ports on them
place_bondpad -bond $::env(IO_BONDPAD_NAME) $placed -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]
remove_io_rows
