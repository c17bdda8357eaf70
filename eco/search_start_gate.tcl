# Search start gated by the abort of the same cycle, as eco/rtl.patch does at
# the u_search instance: one sg13g2_nor2b_1 (Y = B_N & !A) between the
# sequencer's search_start register and the search's start logic.
# Sourced by flow/eco.tcl with ECO_STEP=function, on the released database.
set block [ord::get_db_block]
set start_net [$block findNet u_core/search_start]
set abort_net [$block findNet u_core/search_abort]
if { $start_net eq "NULL" || $abort_net eq "NULL" } {
  puts "FAIL u_core/search_start or u_core/search_abort is not in the database"
  exit 1
}

# Loads of the start register inside the search, through the repair buffers
# of its fanout tree. The other loads (the scan chain's next flop) keep the
# ungated register.
proc search_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set name [$inst getName]
    if { [string match u_core/u_search/* $name] } {
      lappend found $iterm
    } elseif { [string match sg13g2_buf* [[$inst getMaster] getName]] && ![string match u_core/u_* $name] } {
      lappend found {*}[search_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set loads [search_loads $start_net]
if { [llength $loads] == 0 || [llength $loads] > 8 } {
  puts "FAIL [llength $loads] loads of the search start found inside u_search, 1 to 8 expected"
  exit 1
}

set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nor2b_1] u_core/eco_search_start_gate]
set gated_net [odb::dbNet_create $block u_core/eco_search_start_gated]
[$gate findITerm B_N] connect $start_net
[$gate findITerm A] connect $abort_net
[$gate findITerm Y] connect $gated_net
lappend ::extra_touched $start_net $abort_net $gated_net
set x 0
set y 0
foreach iterm $loads {
  lappend ::extra_touched [$iterm getNet]
  lassign [[$iterm getInst] getLocation] load_x load_y
  incr x $load_x
  incr y $load_y
  $iterm disconnect
  $iterm connect $gated_net
  puts "ECO function: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$gated_net getName]"
}

# A repair buffer of the tree that now drives nothing goes
foreach iterm [$start_net getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]] } { continue }
  set output [[$inst findITerm X] getNet]
  set read 0
  foreach other [$output getITerms] {
    if { [$other isInputSignal] } { incr read }
  }
  if { $read == 0 } {
    puts "ECO function: [$inst getName] drives nothing now and is removed"
    set ::extra_touched [lsearch -all -inline -not -exact $::extra_touched $output]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# At the loads' centre; legalization then takes the nearest free sites
$gate setLocation [expr { $x / [llength $loads] }] [expr { $y / [llength $loads] }]
$gate setPlacementStatus PLACED
puts "ECO function: [$gate getName] ([[$gate getMaster] getName]) drives [llength $loads] loads"
