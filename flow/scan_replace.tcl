# Scan replacement, ahead of the power grid

source $::env(FLOW_DIR)/pad_nets.tcl

set block [ord::get_db_block]
set db [ord::get_db]
lassign [pad_core_net scan_en p2c] - scan_en

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(dfrbpq?_[12])$} $master -> base] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block [$db findMaster sg13g2_s$base] $name]
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en
  incr replaced
}

global_connect
puts "Scan replacement: $replaced flip-flops"
