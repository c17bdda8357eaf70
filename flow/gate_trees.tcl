# Gated branches rebuilt as shallow trees of sized buffers

# The tree builder clusters sinks only on its largest nets. Below a clock
# gate of 32 to 300 registers it builds an H-tree of sixteen-fold buffers
# down to two or three registers per buffer, five levels deep for 64 output
# registers of a state SRAM, with its root at the middle of the registers
# rather than at the gate. Such a branch took up to 1.6 ns and the branches
# of 75 gates could not be levelled. We rebuild each gated branch: the
# registers in clusters of at most 8 by halving along the longer side, a
# four-fold buffer at each cluster's centre, eight-fold buffers over at most
# 8 of those where a gate has more than 8 clusters, and a root buffer beside
# the gate.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster sg13g2_buf_4]
set mid_master [$db findMaster sg13g2_buf_8]
set ::gate_tree_count 0

proc tree_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  return $loads
}

# Every buffer of a branch and the register pins at its ends
proc branch_parts { net } {
  set buffers {}
  set sinks {}
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] } {
      lappend buffers $inst
      set output [$inst findITerm X]
      if { $output eq "NULL" } { set output [$inst findITerm Y] }
      if { [$output getNet] ne "NULL" } {
        lassign [branch_parts [$output getNet]] below_buffers below_sinks
        lappend buffers {*}$below_buffers
        lappend sinks {*}$below_sinks
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

# Groups of at most 8 items by halving at the median along the longer side,
# and also until every item lies within 140 um of its group's centre. A
# register further from its leaf buffer would get a reach buffer of its own
# (flow/clock_reach.tcl) and end 0.2 to 0.5 ns after the rest of its branch.
# Each item is {x y payload}. A reach of -1 groups by count alone.
proc halve { items {reach 140000} } {
  if { [llength $items] == 1 } { return [list $items] }
  if { [llength $items] <= 8 } {
    lassign [centre $items] centre_x centre_y
    set spread 0
    foreach item $items {
      set spread [expr { max($spread, abs([lindex $item 0] - $centre_x) + abs([lindex $item 1] - $centre_y)) }]
    }
    if { $reach < 0 || $spread <= $reach } { return [list $items] }
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [halve [lrange $sorted 0 [expr { $half - 1 }]] $reach] [halve [lrange $sorted $half end] $reach]]
}

proc centre { items } {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  set count [llength $items]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# A buffer at (x, y) that drives the payload pins of the items
proc drive { master x y items } {
  set block [ord::get_db_block]
  set name "gatetree_$::gate_tree_count"
  incr ::gate_tree_count
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  return [$buffer findITerm A]
}

set rebuilt 0
set removed 0
foreach gate [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$gate getMaster] getName]] } { continue }
  set gate_net [[$gate findITerm GCLK] getNet]
  if { $gate_net eq "NULL" } { continue }
  lassign [branch_parts $gate_net] buffers sinks
  if { [llength $sinks] == 0 } { continue }

  foreach sink $sinks { $sink disconnect }
  foreach buffer $buffers {
    foreach pin {X Y} {
      set output [$buffer findITerm $pin]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        odb::dbNet_destroy [$output getNet]
      }
    }
    odb::dbInst_destroy $buffer
    incr removed
  }

  set items {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend items [list $x $y $sink]
  }
  set master $leaf_master
  while { [llength $items] > 8 } {
    set groups [halve $items]

    # Buffers of a level that all lie over 140 um apart come back one to a
    # group, and the level would repeat for ever. Such a level is grouped
    # by count alone.
    if { [llength $groups] == [llength $items] } {
      set groups [halve $items -1]
    }
    set next {}
    foreach group $groups {
      lassign [centre $group] x y
      lappend next [list $x $y [drive $master $x $y $group]]
    }
    set items $next
    set master $mid_master
  }
  lassign [$gate getLocation] x y
  set root_master [expr { [llength $sinks] > 64 ? "sg13g2_buf_16" : "sg13g2_buf_8" }]
  [drive [$db findMaster $root_master] $x $y $items] connect $gate_net
  incr rebuilt
}
utl::info FLW 810 "Rebuilt the branches of $rebuilt clock gates: $removed buffers out, $::gate_tree_count in."
detailed_placement
estimate_parasitics -placement
