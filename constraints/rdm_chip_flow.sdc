# rdm_chip for the implementation flow: functional clocks with the test pins left free

# The flow reads a copy of this file from its results folder, where the
# project's folder comes from the environment.
set constraints_dir [file dirname [file normalize [info script]]]
if { ![file exists [file join $constraints_dir rdm_chip_common.sdc]] } {
  set constraints_dir [file join $::env(PROJECT_DIR) constraints]
}
source [file join $constraints_dir rdm_chip_common.sdc]

# test_mode and scan_en stay free, so shift paths through the test clock
# muxes are timed and get hold repair at the functional period.
set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay -clock clk -max 2.0 $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs

# scan_in[0] is also the asynchronous BIST start pin, so the common
# constraints take its hold check away. In shift it feeds chain 0 like the
# other scan inputs, so the flow puts the check back (with the common -min of
# 0 ns) to get hold repair into the chain's first flop. Sign-off times the
# shift path in the shift constraints.
unset_path_exceptions -hold -from [get_ports {scan_in[0]}]

# scan_out as in the functional and BIST constraints
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -clock clk 0.0 $scan_outputs
set_max_delay $clk_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# With test_mode free, clk also reaches the adc_clk and spi_sclk domains
# through the test clock muxes, and clk launches into spi_sclk ports and
# registers are timed over the two periods' common multiple (repair after the
# clock tree chased spi_miso at -15 ns). The flow therefore drops the paths
# between clk and the two other clocks. The functional crossings among them are
# synchronizers and held words, whose bounds the mode constraints keep and
# sign-off times.
set_false_path -from [get_clocks clk] -to [get_clocks {adc_clk spi_sclk}]
set_false_path -from [get_clocks {adc_clk spi_sclk}] -to [get_clocks clk]
