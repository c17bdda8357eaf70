# Core clock skew and insertion delay from the clk pad to every register and
# SRAM clock pin, at the slow corner, on a database with its clock tree
# Usage: openroad -exit -no_splash scripts/clock_skew.tcl, with CLOCK_ODB set
# (and CLOCK_SPEF for extracted parasitics; placement parasitics otherwise)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {512x64 512x32 256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(CLOCK_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/rdm_chip_func.sdc
if { [info exists ::env(CLOCK_SPEF)] } {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Rising-edge arrival of clk at each sink, registers and SRAM clock pins. The
# clock gates hold a latch, so all_registers lists them too, but their clock
# pin must lead their branch's flops and is left out.
set groups [dict create \
  registers [get_pins -filter "is_clock" -of_objects \
    [get_cells -filter "ref_name !~ sg13g2_slgcp*" [all_registers -clock clk -cells]]] \
  sram [concat [get_pins -hierarchical */u_macro/A_CLK] [get_pins -hierarchical */u_macro/A_BIST_CLK]]]
set latest -1.0e9
set earliest 1.0e9
set count 0
dict for {group sinks} $groups {
  set group_latest -1.0e9
  set group_earliest 1.0e9
  foreach pin $sinks {
    # Flops of the adc_clk and spi_sclk domains see clk only in test mode
    if { [lsearch -exact [get_full_name [get_property $pin clocks]] clk] < 0 } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set arrival_min [get_property $pin arrival_min_rise]
    if { $arrival eq "" || $arrival_min eq "" } {
      puts "FAIL no arrival at [get_full_name $pin]"
      exit 1
    }
    if { $arrival > $latest } { set latest $arrival; set latest_pin [get_full_name $pin] }
    if { $arrival_min < $earliest } { set earliest $arrival_min; set earliest_pin [get_full_name $pin] }
    set group_latest [expr { max($group_latest, $arrival) }]
    set group_earliest [expr { min($group_earliest, $arrival_min) }]
    incr count
  }
  puts [format "%s: %.3f to %.3f ns" $group $group_earliest $group_latest]
}
if { $count == 0 } {
  puts "FAIL no clk sinks found"
  exit 1
}
set spread [expr { $latest - $earliest }]
puts [format "clk sinks %d, insertion %.3f ns at %s, earliest %.3f ns at %s, spread %.3f ns" \
  $count $latest $latest_pin $earliest $earliest_pin $spread]

# Skew with common path pessimism removed. Two sinks share the tree down to
# the net where their branches part, and that shared delay cannot be late
# for one and early for the other, so the derates' difference there is
# credited back, as in every path report with CRPR. The test clock muxes'
# branches carry adc_clk and spi_sclk in this mode and are left out.
proc pin_of { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_subtree { net } {
  set children {}
  set worst -1.0e9
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm; continue }
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # Antenna diodes on tree nets clock nothing
    if { [string match sg13g2_mux2* $master] || [string match sg13g2_antenna* $master]
         || [string match clkload* [$inst getName]] } { continue }
    set output ""
    if { [string match sg13g2_buf* $master] } { set output X }
    if { [string match sg13g2_slgcp* $master] } { set output GCLK }
    if { $output ne "" } {
      set output_net [[$inst findITerm $output] getNet]
      if { $output_net eq "NULL" } { continue }
      lassign [clock_subtree $output_net] late early below
      if { $late eq "" } { continue }
      set worst [expr { max($worst, $below) }]
      lappend children [list $late $early]
    } else {
      set pin [pin_of $iterm]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if { $late eq "" || $early eq "" } {
        puts "FAIL no arrival at [get_full_name $pin]"
        exit 1
      }
      lappend children [list $late $early]
    }
  }
  if { [llength $children] == 0 } { return [list "" "" $worst] }
  set credit 0.0
  if { $driver ne "" } {
    set pin [pin_of $driver]
    set credit [expr { [get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise] }]
  }
  set index 0
  set late_sorted [lsort -real -decreasing -index 0 [lmap child $children { list [lindex $child 0] [incr index] }]]
  set index 0
  set early_sorted [lsort -real -increasing -index 0 [lmap child $children { list [lindex $child 1] [incr index] }]]
  set max_late [lindex $late_sorted 0 0]
  set min_early [lindex $early_sorted 0 0]
  if { [llength $children] > 1 } {
    if { [lindex $late_sorted 0 1] != [lindex $early_sorted 0 1] } {
      set pair [expr { $max_late - $min_early }]
    } else {
      set pair [expr { max([lindex $late_sorted 0 0] - [lindex $early_sorted 1 0], \
                           [lindex $late_sorted 1 0] - [lindex $early_sorted 0 0]) }]
    }
    set worst [expr { max($worst, $pair - $credit) }]
  }
  return [list $max_late $min_early $worst]
}

set pad_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$pad_net getITerms] {
  if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
    set core_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
set skew [lindex [clock_subtree $core_net] 2]
puts [format "skew with common path pessimism removed %.3f ns" $skew]
set failed 0

# Local skew between each SRAM's clock pin and the registers that take its
# read data, which the read path's 0.9 ns of slack must also cover
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if { [llength $macros] != 9 } {
  puts "FAIL [llength $macros] SRAM macros found, 9 expected"
  exit 1
}
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  # Follow repair buffers from A_DOUT to the first registers
  set drivers [get_pins $name/A_DOUT*]
  set cells {}
  for { set depth 0 } { $depth < 6 && [llength $drivers] > 0 } { incr depth } {
    set next {}
    foreach driver $drivers {
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if { [string match "sg13g2_buf*" [get_property $cell ref_name]] } {
          lappend next [get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend cells $cell
        }
      }
    }
    set drivers $next
  }
  set worst 0.0
  set registers 0
  foreach cell $cells {
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    if { [llength $clock_pin] != 1 } { continue }
    set arrival [get_property $clock_pin arrival_max_rise]
    if { $arrival eq "" } {
      puts "FAIL no arrival at [get_full_name $clock_pin]"
      exit 1
    }
    set worst [expr { max($worst, abs($arrival - $clock_arrival)) }]
    incr registers
  }
  if { $registers == 0 } {
    puts "FAIL no read data register found behind $name"
    exit 1
  }
  puts [format "%s: A_CLK %.3f ns, %d read registers, local skew %.3f ns" $name $clock_arrival $registers $worst]
  if { $worst > 0.5 } { puts "FAIL local skew at $name over 0.5 ns"; set failed 1 }
}

if { $skew > 0.6 } { puts "FAIL skew over 0.6 ns"; set failed 1 }
if { $latest > 3.5 } { puts "FAIL insertion over 3.5 ns"; set failed 1 }
if { $failed } { exit 1 }
puts "clock_skew: passed"
