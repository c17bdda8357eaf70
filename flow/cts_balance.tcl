# Branch balancing on the built core clock tree

# The tree builder hangs the clock gates, the clk inputs of the test clock
# muxes and the SRAM clock pins on a short macro tree of its own, so the
# gated branches and the SRAMs came out up to 2 ns apart from the free
# registers. We move each of those branch heads onto the register tree, at
# the node whose arrival lets its branch end level with the free registers,
# and then remove the emptied macro tree. A head whose node is far away gets
# a head buffer beside its pin first, so the corrections see that stage.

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

# An SRAM's clock pin sits on its pin edge, hundreds of um from the macro's
# origin, so distances are taken from the pin itself.
proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc distance { iterm_a iterm_b } {
  lassign [pin_location $iterm_a] xa ya
  lassign [pin_location $iterm_b] xb yb
  return [expr { (abs($xa - $xb) + abs($ya - $yb)) / 1000.0 }]
}

# The median, because the tree builder's dummy loads and the few sinks
# near the root would pull the mean of the extremes well below the bulk of
# the registers.
proc middle { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Buffers, register clock pins and branch heads below a net. A buffer's entry
# holds its output pin and whether any register lies below it. A head holds
# the pin that moves and the net below it.
proc walk_tree { net } {
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match clkhead_* [$inst getName]] } {
      lappend ::heads [list $iterm [[$inst findITerm X] getNet]]
    } elseif { [[$inst getMaster] isBlock] } {
      lappend ::heads [list $iterm {}]
    } elseif { [string match sg13g2_slgcp* $master] } {
      lappend ::heads [list $iterm [[$inst findITerm GCLK] getNet]]
    } elseif { [string match sg13g2_mux2* $master] } {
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

# Sinks at the end of a branch, through its buffers and its clock gate
proc branch_registers { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output "NULL"
    if { [string match sg13g2_buf* $master] || [string match sg13g2_mux2* $master] } {
      set output [$inst findITerm X]
    } elseif { [string match sg13g2_slgcp* $master] } {
      set output [$inst findITerm GCLK]
    }
    if { $output eq "NULL" } {
      if { ![string match clkload* [$inst getName]] } { lappend pins $iterm }
    } elseif { [$output getNet] ne "NULL" } {
      lappend pins {*}[branch_registers [$output getNet]]
    }
  }
  return $pins
}

proc branch_end { pin branch_net } {
  if { $branch_net eq "" } {
    return [arrival $pin]
  }
  return [middle [lmap sink [branch_registers $branch_net] { arrival $sink }]]
}

proc walk_core_tree {} {
  set ::buffers {}
  set ::registers {}
  set ::heads {}
  walk_tree $::core_clock_net
  set ::free_middle [middle [lmap pin $::registers { arrival $pin }]]
}

# The pins that move with a head. The tree builder can put an SRAM's A_CLK
# and A_BIST_CLK on different leaves, and both go to the same node.
proc head_pins { pin } {
  set inst [$pin getInst]
  if { ![[$inst getMaster] isBlock] } {
    return [list $pin]
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      lappend pins $iterm
    }
  }
  return $pins
}

# A head buffer beside the pin, driven from the head's old net
set ::head_count 0
proc insert_head_buffer { pin } {
  set block [ord::get_db_block]
  set driver_net [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clkhead_$::head_count"]
  set net [odb::dbNet_create $block "clkhead_net_$::head_count"]
  $net setSigType CLOCK
  lassign [pin_location $pin] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  foreach iterm [head_pins $pin] {
    $iterm disconnect
    $iterm connect $net
  }
  incr ::head_count
  return [$buffer findITerm A]
}

# Each head goes onto the register tree buffer nearest in arrival to what
# its branch needs, below the kit's fanout limit of 8 and up to 800 um away.
# A head that takes a node more than 150 um away gets a head buffer beside
# its pin, worth about 0.16 ns at the slow corner. An SRAM always gets one.
# In run r39 state SRAM 0 hung on a leaf net 140 um from its clock pins, and
# global routing put those pins 0.3 ns later than the placement estimate, so
# hold repair at global route met 259 SRAM data pins and stalled. In run r38 the code
# register's gate found no node earlier than 2.51 ns within 400 um, so its
# branch ended 0.6 ns after the free registers.
set ::head_stage 0.16
proc move_heads { adjust } {
  set moved 0
  set done {}
  foreach head $::heads {
    lassign $head pin branch_net
    if { [lsearch -exact $done [$pin getInst]] >= 0 } { continue }
    lappend done [$pin getInst]
    set head_arrival [arrival $pin]
    set target [expr { $::free_middle - ([branch_end $pin $branch_net] - $head_arrival) }]
    if { $adjust && abs($target - $head_arrival) < 0.05 } { continue }

    set bare [expr { ![string match clkhead_* [[$pin getInst] getName]] }]
    set sram [[[$pin getInst] getMaster] isBlock]
    set best ""
    set best_cost 1e9
    set best_reach 0
    foreach buffer $::buffers {
      lassign $buffer output registers
      if { $registers == 0 } { continue }
      set net [$output getNet]
      if { $net eq [$pin getNet] } { continue }
      if { [load_count $net] >= 8 } { continue }
      set reach [distance $output $pin]
      if { $reach > 800 } { continue }
      set expected [arrival $output]
      if { $bare && ($reach > 150 || $sram) } {
        set expected [expr { $expected + $::head_stage }]
      }
      set cost [expr { abs($expected - $target) + 0.0001 * $reach }]
      if { $cost < $best_cost } {
        set best $net
        set best_cost $cost
        set best_reach $reach
      }
    }
    if { $best eq "" } {
      utl::warn FLW 802 "No tree node within reach for [pin_name $pin]."
      continue
    }
    # A correction moves a head only when it gains 30 ps, because otherwise
    # the heads kept trading nodes until the last pass
    if { $adjust && $best_cost > abs($target - $head_arrival) - 0.03 } { continue }
    if { $bare && ($best_reach > 150 || $sram) } {
      set pin [insert_head_buffer $pin]
    }
    foreach iterm [head_pins $pin] {
      $iterm disconnect
      $iterm connect $best
    }
    incr moved
  }
  return $moved
}

# Nets of the register tree that can take another load, with their driver's
# arrival and the places of their pins
proc tree_nodes { masters } {
  set nodes {}
  foreach buffer $::buffers {
    lassign $buffer output registers
    if { $registers == 0 } { continue }
    if { [[[$output getInst] getMaster] getName] ni $masters } { continue }
    set net [$output getNet]
    set points [lmap iterm [$net getITerms] { pin_location $iterm }]
    lappend nodes [list $net [arrival $output] $points]
  }
  return $nodes
}

proc nearest { iterm points } {
  lassign [pin_location $iterm] x y
  set best 1e9
  foreach point $points {
    lassign $point point_x point_y
    set best [expr { min($best, abs($point_x - $x) + abs($point_y - $y)) }]
  }
  return [expr { $best / 1000.0 }]
}

# Median register arrival below each register tree net
proc subtree_arrivals { net } {
  set values {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match clkload* [$inst getName]] || [string match clkhead_* [$inst getName]] } { continue }
    if { [[$inst getMaster] isBlock] || [regexp {^sg13g2_(slgcp|mux2)} $master] } { continue }
    if { [string match sg13g2_buf* $master] } {
      set output [$inst findITerm X]
      if { [$output getNet] eq "NULL" } { continue }
      lappend values {*}[subtree_arrivals [$output getNet]]
    } else {
      lappend values [arrival $iterm]
    }
  }
  if { [llength $values] > 0 } {
    dict set ::subtree_middle [$net getName] [middle $values]
  }
  return $values
}

proc subtree_buffers { net } {
  set names {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set output [[$iterm getInst] findITerm X]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } { continue }
    lappend names [[$iterm getInst] getName] {*}[subtree_buffers [$output getNet]]
  }
  return $names
}

# A register subtree whose median ends more than 0.09 ns after the free
# registers moves its top buffer onto an earlier net of the register tree
# that passes within 200 um, so that it skips tree levels without a long
# new wire. In run r38 the subtrees of the sequencer band hung behind a
# trunk wires of about 1 mm and ended 0.25 to 0.35 ns late. Only
# sixteen- and eight-fold drivers take a subtree, because the new load
# slows every sink already on the net. The new net must be earlier than
# the buffer's own input, so no loop can form.
proc move_late_subtrees {} {
  set ::subtree_middle [dict create]
  subtree_arrivals $::core_clock_net
  set nodes [tree_nodes {sg13g2_buf_8 sg13g2_buf_16}]
  set moved_below {}
  set moved 0
  foreach buffer [lreverse $::buffers] {
    lassign $buffer output registers
    set net [$output getNet]
    set inst [$output getInst]
    if { $registers == 0 || ![dict exists $::subtree_middle [$net getName]] } { continue }
    if { [lsearch -exact $moved_below [$inst getName]] >= 0 } { continue }
    set late [expr { [dict get $::subtree_middle [$net getName]] - $::free_middle }]
    if { $late < 0.09 } { continue }

    set input [$inst findITerm A]
    set input_arrival [arrival $input]
    set target [expr { $input_arrival - $late }]
    set best ""
    set best_cost 1e9
    foreach node $nodes {
      lassign $node node_net node_arrival points
      if { $node_net eq [$input getNet] || $node_arrival > $input_arrival - 0.05 } { continue }
      if { [load_count $node_net] >= 8 } { continue }
      set reach [nearest $input $points]
      if { $reach > 200 } { continue }
      set cost [expr { abs($node_arrival - $target) + 0.0001 * $reach }]
      if { $cost < $best_cost } {
        set best $node_net
        set best_arrival $node_arrival
        set best_cost $cost
      }
    }
    if { $best eq "" || $input_arrival - $best_arrival < 0.08 } { continue }
    $input disconnect
    $input connect $best
    lappend moved_below {*}[subtree_buffers $net]
    incr moved
  }
  return $moved
}

# A register more than 0.09 ns ahead of the free registers, most often one
# that the tree builder hung straight on a trunk net, moves onto a leaf net
# within 100 um whose arrival is nearer the median. This adds no buffer.
proc move_early_registers {} {
  set nodes [tree_nodes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
  set moved 0
  foreach pin $::registers {
    set early [expr { $::free_middle - [arrival $pin] }]
    if { $early < 0.09 } { continue }

    set best ""
    set best_cost 1e9
    foreach node $nodes {
      lassign $node node_net node_arrival points
      if { $node_net eq [$pin getNet] || [load_count $node_net] >= 8 } { continue }
      set reach [nearest $pin $points]
      if { $reach > 100 } { continue }
      set cost [expr { abs($node_arrival + 0.02 - $::free_middle) + 0.0002 * $reach }]
      if { $cost < $best_cost } {
        set best $node_net
        set best_cost $cost
      }
    }
    if { $best eq "" || $best_cost > $early - 0.05 } { continue }
    $pin disconnect
    $pin connect $best
    incr moved
  }
  return $moved
}

# The tree builder's dummy loads are buffers with a free output. A clock
# buffer that drives nothing else goes, together with its dummy loads.
proc remove_empty_buffers {} {
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![string match clkbuf_* [$inst getName]] } { continue }
      set net [[$inst findITerm X] getNet]
      set dummies {}
      if { $net ne "NULL" } {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } { continue }
          set load [$iterm getInst]
          set load_output [$load findITerm X]
          if { $load_output eq "NULL" || [$load_output getNet] ne "NULL" } {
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

# Register tree first, so that the heads aim at its final median
foreach pass {1 2} {
  estimate_parasitics -placement
  walk_core_tree
  utl::info FLW 809 "Pass $pass moved [move_late_subtrees] late register subtrees onto earlier nets."
}
estimate_parasitics -placement
walk_core_tree
utl::info FLW 810 "Moved [move_early_registers] early registers onto later leaf nets."

# Heads in a first pass, then three corrections with the new loads
estimate_parasitics -placement
walk_core_tree
utl::info FLW 803 "Moved [move_heads 0] clock branch heads onto the register tree."
utl::info FLW 804 "Removed [remove_empty_buffers] emptied clock buffers."
foreach pass {1 2 3} {
  estimate_parasitics -placement
  walk_core_tree
  utl::info FLW 805 "Correction $pass moved [move_heads 1] clock branch heads."
}
utl::info FLW 808 "Put head buffers beside $::head_count far branch heads."

# A branch that still ends early, because no node of the right arrival was
# within reach, gets clock buffers in front of its head, one per pass.
set delay_master [[ord::get_db] findMaster sg13g2_buf_1]
set delay_count 0
foreach pass {1 2 3} {
  estimate_parasitics -placement
  walk_core_tree
  set added 0
  set done {}
  foreach head $::heads {
    lassign $head pin branch_net
    if { [lsearch -exact $done [$pin getInst]] >= 0 } { continue }
    lappend done [$pin getInst]
    if { $::free_middle - [branch_end $pin $branch_net] < 0.06 } { continue }

    set driver_net [$pin getNet]
    set buffer [odb::dbInst_create $block $delay_master "clkdelay_$delay_count"]
    set net [odb::dbNet_create $block "clkdelay_net_$delay_count"]
    $net setSigType CLOCK
    lassign [pin_location $pin] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    foreach iterm [head_pins $pin] {
      $iterm disconnect
      $iterm connect $net
    }
    incr delay_count
    incr added
  }
  utl::info FLW 806 "Delay pass $pass put buffers in front of $added early branch heads."
  if { $added == 0 } { break }
}
global_connect

unset_case_analysis $test_mode_pin
estimate_parasitics -placement
