# rdm_chip board conditions and on-chip variation for every mode

set_units -time ns -capacitance pF

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads. The output load is the most that the 4 mA pads'
# Liberty allows with margin.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.5 [all_outputs]

# Core side of an input pad. Case analysis goes there, because constants do
# not pass the pads' bidirectional pad pins.
proc pad_core_pin { port } {
  return [get_pins -of_objects [get_cells -of_objects [get_nets $port]] -filter "lib_pin_name == p2c"]
}
