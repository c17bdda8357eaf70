# Scan chains, stitched by location after global placement

source $::env(FLOW_DIR)/pad_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Serpentine order over bands of 40 um (lsort keeps the x order within a
# band), so that each chain is one
# contiguous stretch of the die and its hops stay short.
set band [expr { 40 * $dbu }]
set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 831 "Only $count scan flip-flops."
}

# Q, with a net of its own where the design reads only Q_N
proc q_net { inst } {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# A chain never ends on a synchronizer's first stage, whose output may feed
# nothing but the second stage.
proc first_stage { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "D"
         && [regexp -nocase {sync} [[$iterm getInst] getName]] && [regexp -nocase {sync} [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Nor on a flop of the adc_clk or spi_sclk domain, because the functional
# and BIST constraints time scan_out against clk. The clock is traced back
# through the clock gates to its mux.
proc other_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 8 } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return 0
    }
    if { [regexp {u_sclk_mux|u_adc_clk_mux} [$driver getName]] } {
      return 1
    }
    set clock_input [$driver findITerm CLK]
    if { $clock_input eq "NULL" } {
      set clock_input [$driver findITerm A]
    }
    if { $clock_input eq "NULL" } {
      return 0
    }
    set net [$clock_input getNet]
  }
  return 0
}

set first 0
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set length [expr { $count / $chains + ($chain < $count % $chains) }]
  set members [lrange $flops $first [expr { $first + $length - 1 }]]
  incr first $length

  set last [expr { $length - 1 }]
  while { [first_stage [lindex $members $last 2]] || [other_domain [lindex $members $last 2]] } {
    incr last -1
  }
  if { $last != $length - 1 } {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

  lassign [pad_core_net "scan_in\[$chain\]" p2c] - previous
  foreach member $members {
    set inst [lindex $member 2]
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [q_net $inst]
  }

  # The RTL ties the scan outputs low: drop the tie and drive the pad.
  lassign [pad_core_net "scan_out\[$chain\]" c2p] c2p tie_net
  $c2p disconnect
  $c2p connect $previous
  foreach iterm [$tie_net getITerms] {
    if { [$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1 } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbNet_destroy $tie_net
  }
  lappend lengths $length
}
puts "Scan chains: $chains stitched, lengths $lengths"
