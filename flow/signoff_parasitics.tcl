# Extraction as sign-off does it, read at every loaded corner

# The platform's set_layer_rc lowers the cut resistances to 2 ohms, while the
# technology LEF states 20 ohms a cut (4.0 and 2.2 on the top vias). We put
# the LEF's values back before extraction, as sign-off does.
proc restore_cut_resistances { } {
  set tech [ord::get_db_tech]
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set restored 0
  while { [gets $lef line] >= 0 } {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
      set layer ""
    } elseif { $layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      set db_layer [$tech findLayer $layer]
      if { $db_layer ne "NULL" && [$db_layer getType] eq "CUT" } {
        $db_layer setResistance $ohms
        incr restored
      }
    }
  }
  close $lef
  if { $restored == 0 } {
    utl::error FLW 840 "No cut resistance found in $::env(TECH_LEF)."
  }
}

# The kit's extraction rules are nominal. Sign-off scales the capacitance by
# 1.12 at the slow corner (maximum RC) and by 0.88 at the fast one, which is
# the spread of the kit's other rule sets, so we do the same.
proc read_signoff_parasitics { spef_base } {
  restore_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_base.spef

  set source [open $spef_base.spef]
  set text [read $source]
  close $source

  foreach name [sta::scenes] {
    switch -glob $name {
      slow* { set scale 1.12 }
      fast* { set scale 0.88 }
      default { set scale 1 }
    }
    if { [string first "*C_UNIT 1 PF" $text] < 0 } {
      utl::error FLW 841 "$spef_base.spef has no *C_UNIT 1 PF line."
    }
    set scaled [open ${spef_base}_$name.spef w]
    puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $scaled
    read_spef -corner $name ${spef_base}_$name.spef
  }
}
