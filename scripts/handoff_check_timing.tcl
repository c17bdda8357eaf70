# Reads one corner's hand-off Liberty, the netlist, that corner's SPEF and
# one mode's SDC in a fresh OpenSTA session, and times them
# Usage: sta -no_splash -exit scripts/handoff_check_timing.tcl, with
# HANDOFF_DIR, HANDOFF_CORNER and HANDOFF_MODE set
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# Kit libraries of the corner, named as in the flow
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set io_corner [dict get {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C   typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $corner]
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {512x64 512x32 256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_corner.lib
}

read_verilog $views/rdm_chip.v
link_design rdm_chip

# The chip's own model, read after linking so that the netlist stays the
# top. Its pins must be the netlist's ports.
set model rdm_chip_$corner
read_liberty $views/$model.lib
set model_cell [get_lib_cells -quiet $model/rdm_chip]
if { [llength $model_cell] != 1 } {
  puts "FAIL $model.lib has no cell rdm_chip"
  exit 1
}
set model_names [lmap pin [get_lib_pins -quiet $model/rdm_chip/*] { get_name $pin }]
set port_names [lmap port [get_ports *] { get_name $port }]
set missing {}
foreach port $port_names {
  if { $port ni $model_names } {
    lappend missing $port
  }
}
if { [llength $missing] } {
  puts "FAIL ports without a pin in $model.lib: $missing"
  exit 1
}
set arcs [llength [concat {*}[get_timing_edges -of_objects $model_cell]]]
if { $arcs == 0 } {
  puts "FAIL $model.lib has no timing arcs"
  exit 1
}

# Constraints before parasitics, because a load set after read_spef is
# timed wrongly
set ::clock_tree_built 1
read_sdc $views/rdm_chip_$mode.sdc
read_spef $views/rdm_chip_$corner.spef

report_checks -path_delay min_max -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min

# Parasitic annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  puts "FAIL no parasitic annotation report"
  exit 1
}

# Unannotated drivers by kind. Dummy clock loads drive no net, and a port
# reaches its pad through the bond pad by abutment, without a wire.
set no_net 0
set pad_side 0
set other 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if { [string match "Found *" $name] } {
    break
  }
  if { $name eq "" } {
    continue
  }
  if { [llength [get_ports -quiet $name]] } {
    incr pad_side
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    incr other
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || $net eq "NULL" } {
    incr no_net
  } elseif { [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]] } {
    incr pad_side
  } else {
    incr other
  }
}
puts [format "handoff_check_timing: %s %s read, %s with %d timing arcs, %d unannotated drivers (%d outputs without a net, %d pad nets without a wire, %d other nets)" \
  $corner $mode $model.lib $arcs $unannotated $no_net $pad_side $other]
