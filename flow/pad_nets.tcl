# Core-side nets of the pads, found through the ports

# The net on the core-side pin of the pad that carries a port, created if
# synthesis left the pin open (scan pins are unused in the RTL).
proc pad_core_net { port pin } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 821 "Port $port is missing."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isPad] } {
      continue
    }
    set core_pin [$inst findITerm $pin]
    set net [$core_pin getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_$pin"]
      $core_pin connect $net
    }
    return [list $core_pin $net]
  }
  utl::error FLW 822 "Port $port has no pad."
}
