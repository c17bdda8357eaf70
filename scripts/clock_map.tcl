# Latency map of the core clock tree at the slow corner (or the fast one, with
# CLOCK_CORNER=fast): every sink's arrival with its path of tree nets, and
# every tree net's driver, routed length, cell and wire delay and the
# arrivals below it
# Usage: openroad -exit -no_splash scripts/clock_map.tcl, with CLOCK_ODB,
# CLOCK_SPEF and CLOCK_MAP (the output folder) set
foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_MAP} {
  if { ![info exists ::env($name)] } {
    puts "FAIL $name is not set"
    exit 1
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Corner libraries
set corner slow
if { [info exists ::env(CLOCK_CORNER)] } { set corner $::env(CLOCK_CORNER) }
switch $corner {
  slow { lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} cells pads memories }
  fast { lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} cells pads memories }
  default { puts "FAIL CLOCK_CORNER must be slow or fast"; exit 1 }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/sg13g2_io_$pads.lib
foreach macro {512x64 512x32 256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$memories.lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc constraints/rdm_chip_func.sdc
read_spef $::env(CLOCK_SPEF)
# An arrival asked for before the first timing update crashes the timer
report_worst_slack -max
file mkdir $::env(CLOCK_MAP)

proc pin_of { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival { pin kind } {
  set value [get_property $pin arrival_${kind}_rise]
  if { $value eq "" } {
    puts "FAIL no arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

# Depth-first walk below the clk pad, through buffers and clock gates. The
# test clock muxes' branches carry adc_clk and spi_sclk in this mode and are
# left out, as in clock_skew.tcl.
set sink_file [open $::env(CLOCK_MAP)/sinks.tsv w]
set net_file [open $::env(CLOCK_MAP)/nets.tsv w]
puts $sink_file "sink\tlate_ns\tearly_ns\tnets"
puts $net_file "net\tlevel\tdriver\tmaster\tx_um\ty_um\tlength_um\tloads\tsinks\tdriver_late_ns\tdriver_early_ns\tcell_ns\twire_ns\tlate_max_ns\tlate_min_ns\tearly_min_ns\tearly_max_ns"

# Routed lengths come from scripts/wire_lengths.py, since the wire length
# reaches Tcl only as a pointer
set lengths [dict create]
set length_file [open $::env(CLOCK_MAP)/lengths.tsv]
while { [gets $length_file line] >= 0 } {
  dict set lengths {*}[split $line "\t"]
}
close $length_file
proc routed_length { net } {
  if { ![dict exists $::lengths [$net getName]] } { return 0.0 }
  return [dict get $::lengths [$net getName]]
}

proc walk { net level path } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm }
  }
  set path [concat $path [list [$net getName]]]
  set late_max -1.0e9
  set late_min 1.0e9
  set early_min 1.0e9
  set early_max -1.0e9
  set sinks 0
  set loads 0
  set wire 0.0
  set driver_late 0.0
  set driver_early 0.0
  set cell_delay 0.0
  if { $driver ne "" } {
    set driver_pin [pin_of $driver]
    set driver_late [arrival $driver_pin max]
    set driver_early [arrival $driver_pin min]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    foreach input {A CLK p2c} {
      set input_iterm [$inst findITerm $input]
      if { $input_iterm ne "NULL" && [$input_iterm isInputSignal] } {
        set cell_delay [expr { $driver_late - [arrival [pin_of $input_iterm] max] }]
        break
      }
    }
    lassign [$inst getLocation] x y
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    # The tree builder's dummy loads count against the fanout limit too (run
    # r28: two nets of 8 heads and a dummy)
    if { [string match clkload* [$inst getName]] } { incr loads }
    if { [string match sg13g2_mux2* $name] || [string match clkload* [$inst getName]] } { continue }
    incr loads
    # An antenna diode on a tree net is a load but no sink. Taken as a sink it
    # is the earliest pin on the tree (run r26: 2.34 ns of skew to a diode).
    if { [string match sg13g2_antenna* $name] } { continue }
    set pin [pin_of $iterm]
    set late [arrival $pin max]
    if { $driver ne "" } { set wire [expr { max($wire, $late - $driver_late) }] }
    set output ""
    if { [string match sg13g2_buf* $name] } { set output X }
    if { [string match sg13g2_slgcp* $name] } { set output GCLK }
    if { $output ne "" } {
      set next [[$inst findITerm $output] getNet]
      if { $next eq "NULL" } { continue }
      lassign [walk $next [expr { $level + 1 }] $path] child_late_max child_late_min child_early_min child_early_max child_sinks
      if { $child_sinks == 0 } { continue }
      set late_max [expr { max($late_max, $child_late_max) }]
      set late_min [expr { min($late_min, $child_late_min) }]
      set early_min [expr { min($early_min, $child_early_min) }]
      set early_max [expr { max($early_max, $child_early_max) }]
      incr sinks $child_sinks
    } else {
      set early [arrival $pin min]
      puts $::sink_file [format "%s\t%.4f\t%.4f\t%s" [get_full_name $pin] $late $early [join $path ,]]
      set late_max [expr { max($late_max, $late) }]
      set late_min [expr { min($late_min, $late) }]
      set early_min [expr { min($early_min, $early) }]
      set early_max [expr { max($early_max, $early) }]
      incr sinks
    }
  }
  set length [routed_length $net]
  if { $driver ne "" } {
    puts $::net_file [format "%s\t%d\t%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" \
      [$net getName] $level [[$driver getInst] getName] $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      $length $loads $sinks $driver_late $driver_early $cell_delay $wire $late_max $late_min $early_min $early_max]
  }
  return [list $late_max $late_min $early_min $early_max $sinks]
}

set block [ord::get_db_block]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
    set core_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
lassign [walk $core_net 0 {}] late_max late_min early_min early_max sinks
close $sink_file
close $net_file
if { $sinks == 0 } {
  puts "FAIL no clk sinks found"
  exit 1
}
puts [format "clock_map: %d sinks, late %.3f to %.3f ns, early from %.3f ns" $sinks $late_min $late_max $early_min]
