# Clock gates beside their registers, before the clock tree

# The placer puts each gate between its enable logic and its registers, up
# to a few hundred um from them, and the weak one-fold gate then drives the
# long wire to its branch's root. That added up to 1.1 ns of branch delay
# and left the branches too far apart for the balancing. We move each gate
# to the centre of its registers and let the enable wire take the distance.
set block [ord::get_db_block]

# The placement's timing repair clones a gate that drives many registers
# (run r32: clone_1_u_core/u_track/u_sample_gate/u_gate). The clone sits at
# the top level with a hierarchical-looking name that no parasitics reader
# resolves, and it adds a latch that the RTL does not have. Its registers go
# back to the gate that it copies, whose branch the tree step rebuilds.
set gate_of [dict create]
set merged 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } { continue }
  set key [lmap pin {CLK GATE SCE} { [[$inst findITerm $pin] getNet] getName }]
  dict lappend gate_of $key $inst
}
dict for {key gates} $gate_of {
  set keeper [lindex [lsort -command {apply {{a b} {
    expr { [string match clone_* [$a getName]] - [string match clone_* [$b getName]] }
  }}} $gates] 0]
  set keeper_net [[$keeper findITerm GCLK] getNet]
  foreach gate $gates {
    if { $gate eq $keeper } { continue }
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $keeper_net
      }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr merged
  }
}
utl::info FLW 811 "Merged $merged cloned clock gates back into the gates that they copy."

set moved 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } { continue }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } { continue }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if { $count == 0 } { continue }
  $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  incr moved
}
utl::info FLW 809 "Moved $moved clock gates to the centre of their registers."
detailed_placement
