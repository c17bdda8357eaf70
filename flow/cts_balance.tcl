# Branch balancing on the built core clock tree

# The tree builder ends the clock gates, the clk inputs of the test clock
# muxes and the SRAM clock pins like registers, at leaves of the register
# tree, so a gated branch ends its own delay after the free registers. We
# move each of those branch heads onto the node of the register tree whose
# arrival lets its branch end level with the free registers, and then
# remove the buffers that the moves emptied.

set block [ord::get_db_block]
set pad_net [[$block findBTerm clk] getNet]
foreach iterm [$pad_net getITerms] {
  if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
    set ::core_clock_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival { iterm } {
  set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if { $value eq "" } {
    utl::error FLW 801 "No clock arrival at [pin_name $iterm]."
  }
  return $value
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr count }
  }
  return $count
}

# The median, because the tree builder's dummy loads and the few sinks
# near the root would pull the mean of the extremes well below the bulk of
# the registers.
proc middle { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

proc macro_pins_only { net } {
  set pins 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    if { ![[[$iterm getInst] getMaster] isBlock] } { return 0 }
    incr pins
  }
  return [expr { $pins > 0 }]
}

# Buffers, register clock pins and branch heads below a net. A buffer's entry
# holds its output pin and whether any register lies below it. A reach buffer
# that drives only SRAM clock pins is a head, so that it moves with them.
proc walk_tree { net } {
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      lappend ::heads [list $iterm {}]
    } elseif { [string match sg13g2_slgcp* $master] } {
      lappend ::heads [list $iterm [[$inst findITerm GCLK] getNet]]
    } elseif { [string match sg13g2_mux2* $master] } {
      lappend ::heads [list $iterm [[$inst findITerm X] getNet]]
    } elseif { [string match clkreach_* [$inst getName]] && [macro_pins_only [[$inst findITerm X] getNet]] } {
      lappend ::heads [list $iterm [[$inst findITerm X] getNet]]
    } elseif { [string match sg13g2_buf* $master] } {
      set output [$inst findITerm X]
      if { [$output getNet] eq "NULL" } { continue }
      set below [walk_tree [$output getNet]]
      lappend ::buffers [list $output $below]
      incr registers $below
    } elseif { ![string match clkload* [$inst getName]] } {
      lappend ::registers $iterm
      incr registers
    }
  }
  return $registers
}

proc branch_registers { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf* [[$inst getMaster] getName]] } {
      set output [$inst findITerm X]
      if { [$output getNet] ne "NULL" } {
        lappend pins {*}[branch_registers [$output getNet]]
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc distance { iterm_a iterm_b } {
  lassign [[$iterm_a getInst] getLocation] xa ya
  lassign [[$iterm_b getInst] getLocation] xb yb
  return [expr { (abs($xa - $xb) + abs($ya - $yb)) / 1000.0 }]
}

proc walk_core_tree {} {
  set ::buffers {}
  set ::registers {}
  set ::heads {}
  walk_tree $::core_clock_net
  set ::free_middle [middle [lmap pin $::registers { arrival $pin }]]
}

# Delay from a tree node to a head this far away. A head over 150 um away
# gets a reach buffer afterwards (flow/clock_reach.tcl), which cost 0.17 to
# 0.30 ns on the tree step of run r31, so a node is judged by its arrival
# plus that step. Judged by its own arrival, each head landed about 0.2 ns
# late and the corrections moved most heads back and forth.
proc reach_delay { reach } {
  return [expr { $reach > 150 ? 0.19 + 0.0001 * ($reach - 150) : 0.01 }]
}

# Each head goes onto the register tree buffer nearest in arrival to what
# its branch needs, within reach and below the kit's fanout limit of 8.
# With most registers behind gates the register tree is sparse, so the reach
# is 700 um, and the reach buffers that follow drive the longer wires.
# Placement parasitics give the latencies; the wire to the new node is short
# against a buffer stage.
# The output of the tree buffer that feeds a head, past its reach and delay
# buffers
proc tree_node { pin } {
  set net [$pin getNet]
  while { 1 } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    set name [[$driver getInst] getName]
    if { ![string match clkreach_* $name] && ![string match clkdelay_* $name] } { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc move_heads { adjust } {
  set moved 0
  foreach head $::heads {
    lassign $head pin branch_net
    set head_arrival [arrival $pin]
    if { $branch_net eq "" } {
      set branch_delay 0.0
    } else {
      set branch_delay [expr { [middle [lmap sink [branch_registers $branch_net] { arrival $sink }]] - $head_arrival }]
    }
    set target [expr { $::free_middle - $branch_delay }]
    if { $adjust && abs($target - $head_arrival) < 0.08 } { continue }

    # In a correction the head's own miss against the prediction carries
    # over to every node, because the loads that the first moves hung on
    # the trunk slow it by 0.1 to 0.3 ns where they join it
    set error 0.0
    if { $adjust } {
      set node [tree_node $pin]
      set error [expr { $head_arrival - [arrival $node] - [reach_delay [distance $node $pin]] }]
    }

    set best ""
    set best_cost 1e9
    foreach buffer $::buffers {
      lassign $buffer output registers
      if { $registers == 0 } { continue }
      set net [$output getNet]
      if { $net eq [$pin getNet] } { continue }
      if { [load_count $net] >= 8 } { continue }
      set reach [distance $output $pin]
      if { $reach > 700 } { continue }
      set cost [expr { abs([arrival $output] + [reach_delay $reach] + $error - $target) + 0.0001 * $reach }]
      if { $cost < $best_cost } {
        set best $net
        set best_cost $cost
      }
    }
    if { $best eq "" } {
      utl::warn FLW 802 "No tree node within reach for [pin_name $pin]."
      continue
    }
    $pin disconnect
    $pin connect $best
    incr moved
  }
  return $moved
}

# The tree builder's dummy loads (clkload*) are buffers or inverters with a
# free output. A clock buffer that drives nothing else goes, together with
# its dummy loads. Testing for a free X pin alone missed the inverters, and
# run r29 kept two four-fold leaf buffers of the macro tree driving one each.
proc remove_empty_buffers {} {
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![string match clkbuf_* [$inst getName]] && ![string match clkreach_* [$inst getName]] } { continue }
      set net [[$inst findITerm X] getNet]
      set dummies {}
      if { $net ne "NULL" } {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } { continue }
          set load [$iterm getInst]
          if { ![string match clkload* [$load getName]] } {
            set dummies {}
            break
          }
          lappend dummies $load
        }
        if { [llength $dummies] != [load_count $net] } { continue }
      }
      foreach load $dummies { odb::dbInst_destroy $load }
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } { odb::dbNet_destroy $net }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Branches are timed with test_mode high, so that arrivals behind the test
# clock muxes are those of clk and not of adc_clk or spi_sclk.
set test_mode_pin [get_pins -of_objects [get_cells -of_objects [get_nets test_mode]] -filter "lib_pin_name == p2c"]
set_case_analysis 1 $test_mode_pin

# First pass from the built tree, then two corrections with the new loads
walk_core_tree
utl::info FLW 803 "Moved [move_heads 0] clock branch heads onto the register tree."
utl::info FLW 804 "Removed [remove_empty_buffers] emptied clock buffers."

# Pins that the moves left far from their driver get their own buffer now,
# and a buffer beside SRAM clock pins is a branch head in the corrections
# below. Added after the balancing, the buffers beside the state SRAMs'
# clock pins would make those pins the latest sinks of the tree.
source $::env(FLOW_DIR)/clock_reach.tcl
# A head that a correction moves far from its node gets its reach buffer in
# the same pass, since the node was chosen with that buffer's delay.
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  walk_core_tree
  utl::info FLW 805 "Correction $pass moved [move_heads 1] clock branch heads."
  utl::info FLW 804 "Removed [remove_empty_buffers] emptied clock buffers."
  source $::env(FLOW_DIR)/clock_reach.tcl
}

# A branch that still ends early, because no node of the right arrival was
# within reach, gets clock buffers in front of its head, one per pass. Each
# goes beside the head's pin, since an SRAM's origin can lie 400 um from its
# clock pin (run r26: u_state1's A_CLK at 692 ps through such a buffer).
set delay_master [[ord::get_db] findMaster sg13g2_buf_1]
set delay_count 0
foreach pass {1 2 3} {
  estimate_parasitics -placement
  walk_core_tree
  set added 0
  foreach head $::heads {
    lassign $head pin branch_net
    if { $branch_net eq "" } {
      set branch_end [arrival $pin]
    } else {
      set branch_end [middle [lmap sink [branch_registers $branch_net] { arrival $sink }]]
    }
    if { $::free_middle - $branch_end < 0.06 } { continue }

    set driver_net [$pin getNet]
    set buffer [odb::dbInst_create $block $delay_master "clkdelay_$delay_count"]
    set net [odb::dbNet_create $block "clkdelay_net_$delay_count"]
    $net setSigType CLOCK
    lassign [$pin getAvgXY] found x y
    if { !$found } { lassign [[$pin getInst] getLocation] x y }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    $pin connect $net
    incr delay_count
    incr added
  }
  utl::info FLW 806 "Delay pass $pass put buffers in front of $added early branch heads."
  if { $added == 0 } { break }
}
global_connect

unset_case_analysis $test_mode_pin
estimate_parasitics -placement
