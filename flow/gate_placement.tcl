# Clock gates beside their registers, before the clock tree

# The placer puts each gate between its enable logic and its registers, up
# to a few hundred um from them, and the weak one-fold gate then drives the
# long wire to its branch's root. That added up to 1.1 ns of branch delay
# and left the branches too far apart for the balancing. We move each gate
# to the centre of its registers and let the enable wire take the distance.
set block [ord::get_db_block]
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
