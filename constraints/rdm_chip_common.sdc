# rdm_chip clocks, interfaces and crossings shared by the func and bist modes

source [file join [file dirname [info script]] rdm_chip_board.sdc]

set clk_period      8.333
set adc_clk_period  16.667
set spi_sclk_period 40.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name adc_clk -period $adc_clk_period [get_ports adc_clk]
create_clock -name spi_sclk -period $spi_sclk_period [get_ports spi_sclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# ADC port, timed from adc_clk at its pad
set adc_inputs [get_ports {adc_valid adc_data[*]}]
set_input_delay -clock adc_clk -max 7.5 $adc_inputs
set_input_delay -clock adc_clk -min 2.0 $adc_inputs

# SPI target, timed from spi_sclk at its pad
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 16.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# spi_cs_n reaches spi_miso only through the pad's driver enable. The host
# lowers spi_cs_n at least 24 ns before the first SCLK edge and samples the
# first data bit at the 33rd, and raises it after the last sampling edge, so
# the enable has a second SCLK period. The testbench checks that spi_miso is
# released whenever spi_cs_n is high.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# Asynchronous inputs: the strobes, the reset and the BIST start pin
# (scan_in[0] while test_mode is low)
set async_inputs [get_ports {slot_strobe frame_strobe epoch_strobe rst_n scan_in[0]}]
set_input_delay -clock clk 0.0 $async_inputs

# Each asynchronous input enters a two-flop synchronizer or an asynchronous
# clear. One core cycle keeps the reset reaching every domain in the same
# cycle. It does not bound the spread between the strobes, which the
# strobe spread check measures on the final database.
set_max_delay $clk_period -ignore_clock_latency -from $async_inputs
# No hold check on an input that no clock launches
set_false_path -hold -from $async_inputs

# Static status outputs
set status_outputs [get_ports {spi_irq bist_done bist_fail}]
set_output_delay -clock clk 0.0 $status_outputs

# spi_irq, bist_done and bist_fail are registered, change at most once per
# event and are sampled by the host with no clock. One core cycle bounds
# their pad path.
set_max_delay $clk_period -ignore_clock_latency -to $status_outputs
# No hold check on an output that no clock samples
set_false_path -hold -to $status_outputs

# Crossings between the three asynchronous clocks. The ADC FIFO passes Gray
# pointers through two-flop synchronizers and its words as held data, the
# front end passes its Gray coded count of slot strobe rises the same way, and
# the SPI handshake passes request and acknowledge levels beside held command
# and read data.
foreach { from to } { adc_clk clk  clk adc_clk  spi_sclk clk  clk spi_sclk } {
  # One core cycle keeps a pointer's bits, or a held word and its qualifier,
  # from skewing past the sampling edge of the synchronizer.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # No hold check between asynchronous clocks
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
