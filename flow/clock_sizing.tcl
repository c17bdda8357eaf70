# Tree buffers sized to the load they drive

# The tree builder keeps sixteen-fold buffers on every trunk net, many of
# them driving a few four-fold leaf buffers over 50 to 150 um (40 to 60 fF).
# At the slow corner an eight-fold buffer is 3 to 15 ps slower up to 50 fF,
# with half the input capacitance and half the internal power. A four-fold
# buffer is at least 35 ps slower at any load, so it stays at the leaves.
# Only the level just above the leaves (or above the sinks of a gated tree
# without leaf buffers) is sized. Higher up, the nets are longer and each
# buffer carries more of the tree, so a few picoseconds there turn into skew.
set block [ord::get_db_block]
set small_load 50e-15
set short_reach [expr { 150 * [$block getDbUnitsPerMicron] }]

proc tree_buffers { net depth } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    switch -glob $master {
      sg13g2_buf_* { set output X }
      sg13g2_slgcp* { set output GCLK }
      sg13g2_mux2* { set output X }
    }
    if { $output eq "" || [string match clkload* [$inst getName]] } { continue }
    set next [[$inst findITerm $output] getNet]
    if { $next eq "NULL" || [dict exists $::sizing_seen [$next getName]] } { continue }
    dict set ::sizing_seen [$next getName] 1
    if { $master eq "sg13g2_buf_16" } {
      lappend ::sizing_buffers [list $depth $inst $next]
    }
    tree_buffers $next [expr { $depth + 1 }]
  }
}

# Whether no buffer below the net drives another buffer
proc above_leaves { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [string match clkload* [$inst getName]] || ![string match sg13g2_buf* [[$inst getMaster] getName]] } { continue }
    set below [[$inst findITerm X] getNet]
    if { $below eq "NULL" } { continue }
    foreach load [$below getITerms] {
      set load_inst [$load getInst]
      if { [$load isInputSignal] && ![string match clkload* [$load_inst getName]]
           && [string match sg13g2_buf* [[$load_inst getMaster] getName]] } { return 0 }
    }
  }
  return 1
}

set ::sizing_seen [dict create]
set ::sizing_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } { continue }
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if { [string match sg13g2_IOPad* [[$pad getMaster] getName]] } {
      tree_buffers [[$pad findITerm p2c] getNet] 0
    }
  }
}

# Buffers on one net are sized together, so that the branches parting there
# stay level. Sized one by one, siblings on either side of the load limit
# drift apart, and the hold repair pays for it.
estimate_parasitics -placement
set siblings [dict create]
foreach entry $::sizing_buffers {
  lassign $entry depth inst net
  dict lappend siblings [[[$inst findITerm A] getNet] getName] $entry
}
set groups [lsort -integer -decreasing -index 0 [lmap {parent entries} $siblings { list [lindex $entries 0 0] $entries }]]

set resized 0
foreach group $groups {
  set small 1
  foreach entry [lindex $group 1] {
    lassign $entry depth inst net
    lassign [$inst getLocation] x y
    set reach 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set reach [expr { max($reach, abs($load_x - $x) + abs($load_y - $y)) }]
    }
    set sta_net [get_nets -of_objects [get_pins "[$inst getName]/X"]]
    set load 0.0
    foreach scene [sta::scenes] {
      set load [expr { max($load, [$sta_net capacitance [sta::find_scene $scene] max]) }]
    }
    if { $load > $small_load || $reach > $short_reach || ![above_leaves $net] } { set small 0 }
  }
  if { !$small } { continue }
  foreach entry [lindex $group 1] {
    replace_cell [get_cells -of_objects [get_pins "[[lindex $entry 1] getName]/X"]] sg13g2_buf_8
    incr resized
  }
}
estimate_parasitics -placement
utl::info FLW 808 "Sized $resized of [llength $::sizing_buffers] sixteen-fold tree buffers to eight-fold."
