# rdm_chip, scan shift mode

source [file join [file dirname [info script]] rdm_chip_board.sdc]

set clk_period 40.0

# Shift clock, which the test clock muxes put on every flop
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# test_mode high puts clk on every flop and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The same on the pad output, which is where the constant takes effect
set_case_analysis 1 [pad_core_pin test_mode]
# scan_en high puts every flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# The same on the pad output, which is where the constant takes effect
set_case_analysis 1 [pad_core_pin scan_en]

# Scan ports, timed from clk at its pad
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock clk -max 10.0 $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs
set_output_delay -clock clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# The reset reaches every flop's asynchronous clear in test mode and is held
# high through the shift. One shift cycle bounds it.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an input that no clock launches
set_false_path -hold -from [get_ports rst_n]

# Functional pins are held by the tester during shift. We time them as if
# they changed no earlier than a quarter cycle after the shift edge, which
# leaves them no hold check to fail and keeps every endpoint constrained.
set functional_inputs [get_ports {adc_clk adc_valid adc_data[*] spi_sclk spi_cs_n spi_mosi slot_strobe frame_strobe epoch_strobe}]
set_input_delay -clock clk -max 10.0 $functional_inputs
set_input_delay -clock clk -min 10.0 $functional_inputs
set functional_outputs [get_ports {spi_miso spi_irq bist_done bist_fail}]
set_output_delay -clock clk -max 10.0 $functional_outputs
set_output_delay -clock clk -min 0.0 $functional_outputs
