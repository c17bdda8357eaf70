# Reads the hand-off abstract and one netlist in a fresh OpenROAD session
# Usage: openroad -exit -no_splash scripts/handoff_check_design.tcl, with
# HANDOFF_LEF and HANDOFF_NETLIST set
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit, then the abstract
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {512x64 512x32 256x32} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
# The bond pad comes with the flow's platform, not with the kit.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $::env(HANDOFF_LEF)

set abstract [[ord::get_db] findMaster rdm_chip]
if { $abstract eq "NULL" } {
  puts "FAIL $::env(HANDOFF_LEF) defines no rdm_chip"
  exit 1
}

# Netlist
read_verilog $::env(HANDOFF_NETLIST)
link_design rdm_chip
set block [ord::get_db_block]
if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
  puts "FAIL $::env(HANDOFF_NETLIST) links no rdm_chip"
  exit 1
}

# Every port of the netlist is a pin of the abstract, a signal port in the
# same direction, and every signal pin of the abstract is a port. Verilog
# gives supply ports no type, so the abstract's own use decides.
set failed 0
set ports 0
foreach bterm [$block getBTerms] {
  incr ports
  set pin [$abstract findMTerm [$bterm getName]]
  if { $pin eq "NULL" } {
    puts "FAIL port [$bterm getName] is no pin of the abstract"
    set failed 1
  } elseif { [$pin getSigType] ni {POWER GROUND} && [$pin getIoType] ne [$bterm getIoType] } {
    puts "FAIL port [$bterm getName] is [$bterm getIoType] in the netlist and [$pin getIoType] in the abstract"
    set failed 1
  }
}
foreach pin [$abstract getMTerms] {
  if { [$pin getSigType] ni {POWER GROUND} && [$block findBTerm [$pin getName]] eq "NULL" } {
    puts "FAIL pin [$pin getName] of the abstract is no port of the netlist"
    set failed 1
  }
}

# Instances whose cell no LEF defines
set unknown 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getLib] eq "NULL" } {
    incr unknown
  }
}
if { $unknown } {
  puts "FAIL $unknown instances have no cell"
  set failed 1
}
if { $failed } {
  exit 1
}
puts [format "handoff_check_design: %s and %s read, %d instances, %d ports, abstract %.1f x %.1f um" \
  [file tail $::env(HANDOFF_LEF)] [file tail $::env(HANDOFF_NETLIST)] [llength [$block getInsts]] $ports \
  [expr { [$abstract getWidth] / double([$block getDbUnitsPerMicron]) }] \
  [expr { [$abstract getHeight] / double([$block getDbUnitsPerMicron]) }]]
