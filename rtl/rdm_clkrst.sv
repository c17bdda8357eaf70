// Test clock muxes and reset synchronizers
module rdm_clkrst (
  input  logic clk,
  input  logic adc_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic fe_reset,
  input  logic dp_reset,
  output logic adc_clk_i,
  output logic sclk_i,
  output logic rst_core_n,
  output logic rst_dp_n,
  output logic rst_fe_n,
  output logic rst_adc_n,
  output logic rst_spi_n
);

  logic dp_rst_n_raw;
  logic fe_rst_n_raw;

  // Test clock muxes
  clock_mux u_adc_clk_mux (
    .clk0    (adc_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (adc_clk_i)
  );

  clock_mux u_sclk_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (sclk_i)
  );

  // The register resets are masked in test mode, so every bypassed
  // synchronizer passes rst_n itself and scan shift cannot reset a domain.
  assign dp_rst_n_raw = rst_n & ~(dp_reset & ~test_mode);
  assign fe_rst_n_raw = rst_n & ~(fe_reset & ~test_mode);

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  reset_sync u_dp_reset (
    .clk       (clk),
    .rst_n_in  (dp_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (rst_dp_n)
  );

  reset_sync u_fe_reset (
    .clk       (clk),
    .rst_n_in  (fe_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (rst_fe_n)
  );

  reset_sync u_adc_reset (
    .clk       (adc_clk_i),
    .rst_n_in  (fe_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (rst_adc_n)
  );

  // The SPI shift logic has no synchronizer because spi_sclk only runs
  // during a transfer. It is cleared while spi_cs_n is high and released
  // as a recovery check against the first spi_sclk edge.
  assign rst_spi_n = test_mode ? rst_n : ~spi_cs_n;

endmodule
