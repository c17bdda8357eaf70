# The flow's view of a routed database: one mode, the slow, typical and fast
# corners, parasitics extracted and scaled as the repair stage reads them
# Usage: openroad -exit -no_splash scripts/flow_timing.tcl, with TIMING_ODB,
# TIMING_MODE (func, bist or shift) and TIMING_OUT (a folder) set

foreach name {TIMING_ODB TIMING_MODE TIMING_OUT} {
  if { ![info exists ::env($name)] } {
    puts "FAIL $name is not set"
    exit 1
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
set ::env(RCX_RULES) $platform/rcx_patterns.rules

define_corners slow typ fast
foreach {corner cells pads memories} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $platform/lib/sg13g2_io_$pads.lib
  foreach macro {512x64 512x32 256x32} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$memories.lib
  }
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc constraints/rdm_chip_$::env(TIMING_MODE).sdc
source flow/signoff_parasitics.tcl
file mkdir $::env(TIMING_OUT)
read_signoff_parasitics $::env(TIMING_OUT)/extracted

proc compare_slack { a b } {
  return [expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 }]
}

# Worst slack and the ten worst endpoints at each corner
set summary [open $::env(TIMING_OUT)/$::env(TIMING_MODE)_summary.csv w]
puts $summary "mode,corner,check,worst_slack_ns"
foreach corner {slow typ fast} {
  foreach {check path_delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $path_delay -scenes $corner \
      -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set paths [lrange [lsort -command compare_slack $paths] 0 9]
    set endpoints [open $::env(TIMING_OUT)/$::env(TIMING_MODE)_${corner}_$check.csv w]
    puts $endpoints "endpoint,slack_ns"
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if { $worst eq "" } {
        set worst $slack
      }
      puts $endpoints "[get_full_name [get_property $path endpoint]],[format %.3f $slack]"
    }
    close $endpoints
    if { $worst eq "" } {
      puts "FAIL no $check path at the $corner corner"
      exit 1
    }
    puts $summary "$::env(TIMING_MODE),$corner,$check,[format %.3f $worst]"
    puts [format "%-5s %-4s %-5s worst %8.3f ns" $::env(TIMING_MODE) $corner $check $worst]
  }
}
close $summary
