# Slot, frame and epoch strobes at their synchronizer flops
# Usage: openroad -exit -no_splash scripts/strobe_spread.tcl, with STROBE_ODB,
# STROBE_CORNER (slow or fast), STROBE_SPEF (that corner's extraction; placement
# parasitics otherwise) and STROBE_LIMIT (ns) set
set corner $::env(STROBE_CORNER)
set limit $::env(STROBE_LIMIT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
array set names {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if { ![info exists names($corner)] } {
  puts "FAIL unknown corner $corner"
  exit 1
}
lassign $names($corner) cell_corner pad_corner sram_corner

read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $platform/lib/sg13g2_io_${pad_corner}.lib
foreach macro {512x64 512x32 256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_${sram_corner}.lib
}
read_db $::env(STROBE_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/rdm_chip_func.sdc
if { [info exists ::env(STROBE_SPEF)] } {
  read_spef $::env(STROBE_SPEF)
} else {
  estimate_parasitics -placement
}

# First flop on clk behind each strobe pin, through the pad and buffers
proc first_flop_pins { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf* $master] } {
      lappend found {*}[first_flop_pins [[$inst findITerm X] getNet]]
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clock_pins [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "is_clock"]
    if { [llength $pin] != 1 || [llength $clock_pins] != 1 } { continue }
    set clocks [get_property $clock_pins clocks]
    if { [lsearch -exact [get_full_name $clocks] clk] < 0 } { continue }
    lappend found [list $pin $clock_pins]
  }
  return $found
}

proc first_flop_pin { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" } {
    puts "FAIL no port $port"
    exit 1
  }
  set pad [[$bterm getNet] getITerms]
  set core_net ""
  foreach iterm $pad {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      set core_net [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  if { $core_net eq "" } {
    puts "FAIL no input pad on $port"
    exit 1
  }
  set found [first_flop_pins $core_net]
  if { [llength $found] != 1 } {
    puts "FAIL $port reaches [llength $found] flops on clk, not one"
    exit 1
  }
  return [lindex $found 0]
}

proc arrival { pin kind } {
  set value [get_property $pin $kind]
  if { ![string is double -strict $value] || abs($value) > 1.0e3 } {
    puts "FAIL no $kind at [get_full_name $pin]"
    exit 1
  }
  return $value
}

# Late arrival of the rising strobe at the data pin less the clock's late
# arrival at the flop. The sequencer counts a frame or epoch strobe seen at
# edge 0 or 1 of its slot strobe, so one that trails by D at the pins counts
# while D plus the spread below stays within one clk period. The asynchronous
# inputs have no hold check, so there are no early arrivals, and the fast
# corner stands for the early side.
set offsets [dict create]
foreach port {slot_strobe frame_strobe epoch_strobe} {
  lassign [first_flop_pin $port] data_pin clock_pin
  set data [arrival $data_pin arrival_max_rise]
  set clock [arrival $clock_pin arrival_max_rise]
  dict set offsets $port [expr { $data - $clock }]
  puts [format "%s %s: data %.3f ns, clock %.3f ns at %s, offset %.3f ns" \
    $corner $port $data $clock [get_full_name $data_pin] [expr { $data - $clock }]]
}

set spread -1.0e9
foreach port {frame_strobe epoch_strobe} {
  set spread [expr { max($spread, [dict get $offsets $port] - [dict get $offsets slot_strobe]) }]
}
puts [format "%s: frame and epoch strobes trail the slot strobe by at most %.3f ns at their flops (limit %.3f)" \
  $corner $spread $limit]
if { $spread > $limit } {
  puts "FAIL strobe spread [format %.3f $spread] ns over the limit of $limit ns"
  exit 1
}
puts "PASS strobe spread"
