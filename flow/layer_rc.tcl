# Wire estimates scaled to the extraction that sign-off reads

# The platform's values, scaled by the median ratio of extracted to
# estimated wire capacitance and resistance per net on the routed database of
# run r13 (scripts/rc_calibration.tcl and .py), and by sign-off's capacitance
# spread at each corner. The extraction has the LEF's 20 ohms a cut, where the
# platform's estimates take 2, so the resistance factors carry the vias too.
source $::env(PLATFORM_DIR)/setRC.tcl

set estimate_scale {
  signal_c 0.935 signal_r 2.14
  clock_c  0.936 clock_r  1.81
  layer_c  0.77  layer_r  1.43
}
set layer_values {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}

foreach scene [sta::scenes] {
  switch -glob $scene {
    slow* { set spread 1.12 }
    fast* { set spread 0.88 }
    default { set spread 1.0 }
  }
  set_wire_rc -signal -corner $scene \
    -resistance [expr { 2.07259E-03 * [dict get $estimate_scale signal_r] }] \
    -capacitance [expr { 1.73072E-04 * [dict get $estimate_scale signal_c] * $spread }]
  set_wire_rc -clock -corner $scene \
    -resistance [expr { 2.48603E-03 * [dict get $estimate_scale clock_r] }] \
    -capacitance [expr { 1.44812E-04 * [dict get $estimate_scale clock_c] * $spread }]
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $scene -layer $layer \
      -resistance [expr { $resistance * [dict get $estimate_scale layer_r] }] \
      -capacitance [expr { $capacitance * [dict get $estimate_scale layer_c] * $spread }]
  }
}
