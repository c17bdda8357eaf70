# rdm_chip, memory BIST mode

source [file join [file dirname [info script]] rdm_chip_common.sdc]

# Test pins are static in BIST mode. test_mode low selects the functional
# clocks and resets.
set_case_analysis 0 [get_ports test_mode]
# The same on the pad output, which is where the constant takes effect
set_case_analysis 0 [pad_core_pin test_mode]
# scan_en low keeps every flop on its D input.
set_case_analysis 0 [get_ports scan_en]
# The same on the pad output, which is where the constant takes effect
set_case_analysis 0 [pad_core_pin scan_en]

# BIST enable register, traced back from an SRAM's A_BIST_EN pin through
# any buffers that repair inserted
set bist_enable [get_pins -of_objects [get_nets -of_objects [lindex [get_pins -hierarchical */A_BIST_EN] 0]] -filter "direction == output"]
while { [string match sg13g2_buf* [get_property [get_cells -of_objects $bist_enable] ref_name]] } {
  set buffer_input [get_pins -of_objects [get_cells -of_objects $bist_enable] -filter "direction == input"]
  set bist_enable [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]
}
# The BIST enable is high during a March, so the SRAMs' BIST ports are the
# timed ones.
set_case_analysis 1 $bist_enable

# Scan ports as in the flow, so that chain 0's first flop keeps its hold
# repair. scan_in[0] is also the asynchronous BIST start pin above.
set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay -clock clk -max 2.0 $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs

# Outside shift, scan_out follows the last flop of its chain and nothing
# samples it, so it is timed like the static status outputs. The tester reads
# it only in shift, where the shift constraints give it a clocked budget.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -clock clk 0.0 $scan_outputs
# One core cycle bounds the pad path.
set_max_delay $clk_period -ignore_clock_latency -to $scan_outputs
# No hold check on an output that no clock samples
set_false_path -hold -to $scan_outputs
