// Chip top: pad ring around the core
module rdm_chip (
  input  wire         adc_clk,
  input  wire         adc_valid,
  input  wire [23:0]  adc_data,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  input  wire         slot_strobe,
  input  wire         frame_strobe,
  input  wire         epoch_strobe,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire         spi_miso,
  output wire         spi_irq,
  output wire [3:0]   scan_out,
  output wire         bist_done,
  output wire         bist_fail
);

  // Pad supply pins are joined by the flow's global connections

  // Core side of the signal pads
  logic adc_clk_core;
  logic adc_valid_core;
  logic [23:0] adc_data_core;
  logic spi_sclk_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic slot_strobe_core;
  logic frame_strobe_core;
  logic epoch_strobe_core;
  logic clk_core;
  logic rst_n_core;
  logic test_mode_core;
  logic scan_en_core;
  logic [3:0] scan_in_core;
  logic spi_miso_core;
  logic spi_miso_en_core;
  logic spi_irq_core;
  logic [3:0] scan_out_core;
  logic bist_done_core;
  logic bist_fail_core;

  // West: ADC clock, valid and I data
  sg13g2_IOPadIn u_pad_adc_clk (
    .pad   (adc_clk),
    .p2c   (adc_clk_core)
  );

  sg13g2_IOPadIn u_pad_adc_valid (
    .pad   (adc_valid),
    .p2c   (adc_valid_core)
  );

  sg13g2_IOPadIn u_pad_adc_data_0 (
    .pad   (adc_data[0]),
    .p2c   (adc_data_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_data_1 (
    .pad   (adc_data[1]),
    .p2c   (adc_data_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_data_2 (
    .pad   (adc_data[2]),
    .p2c   (adc_data_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_data_3 (
    .pad   (adc_data[3]),
    .p2c   (adc_data_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_data_4 (
    .pad   (adc_data[4]),
    .p2c   (adc_data_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_data_5 (
    .pad   (adc_data[5]),
    .p2c   (adc_data_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_data_6 (
    .pad   (adc_data[6]),
    .p2c   (adc_data_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_data_7 (
    .pad   (adc_data[7]),
    .p2c   (adc_data_core[7])
  );

  sg13g2_IOPadIn u_pad_adc_data_8 (
    .pad   (adc_data[8]),
    .p2c   (adc_data_core[8])
  );

  sg13g2_IOPadIn u_pad_adc_data_9 (
    .pad   (adc_data[9]),
    .p2c   (adc_data_core[9])
  );

  sg13g2_IOPadIn u_pad_adc_data_10 (
    .pad   (adc_data[10]),
    .p2c   (adc_data_core[10])
  );

  sg13g2_IOPadIn u_pad_adc_data_11 (
    .pad   (adc_data[11]),
    .p2c   (adc_data_core[11])
  );

  // South: ADC Q data
  sg13g2_IOPadIn u_pad_adc_data_12 (
    .pad   (adc_data[12]),
    .p2c   (adc_data_core[12])
  );

  sg13g2_IOPadIn u_pad_adc_data_13 (
    .pad   (adc_data[13]),
    .p2c   (adc_data_core[13])
  );

  sg13g2_IOPadIn u_pad_adc_data_14 (
    .pad   (adc_data[14]),
    .p2c   (adc_data_core[14])
  );

  sg13g2_IOPadIn u_pad_adc_data_15 (
    .pad   (adc_data[15]),
    .p2c   (adc_data_core[15])
  );

  sg13g2_IOPadIn u_pad_adc_data_16 (
    .pad   (adc_data[16]),
    .p2c   (adc_data_core[16])
  );

  sg13g2_IOPadIn u_pad_adc_data_17 (
    .pad   (adc_data[17]),
    .p2c   (adc_data_core[17])
  );

  sg13g2_IOPadIn u_pad_adc_data_18 (
    .pad   (adc_data[18]),
    .p2c   (adc_data_core[18])
  );

  sg13g2_IOPadIn u_pad_adc_data_19 (
    .pad   (adc_data[19]),
    .p2c   (adc_data_core[19])
  );

  sg13g2_IOPadIn u_pad_adc_data_20 (
    .pad   (adc_data[20]),
    .p2c   (adc_data_core[20])
  );

  sg13g2_IOPadIn u_pad_adc_data_21 (
    .pad   (adc_data[21]),
    .p2c   (adc_data_core[21])
  );

  sg13g2_IOPadIn u_pad_adc_data_22 (
    .pad   (adc_data[22]),
    .p2c   (adc_data_core[22])
  );

  sg13g2_IOPadIn u_pad_adc_data_23 (
    .pad   (adc_data[23]),
    .p2c   (adc_data_core[23])
  );

  // North: SPI and strobes
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad   (spi_sclk),
    .p2c   (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad   (spi_cs_n),
    .p2c   (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad   (spi_mosi),
    .p2c   (spi_mosi_core)
  );

  sg13g2_IOPadTriOut4mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (spi_miso_core),
    .c2p_en (spi_miso_en_core)
  );

  sg13g2_IOPadOut4mA u_pad_spi_irq (
    .pad   (spi_irq),
    .c2p   (spi_irq_core)
  );

  sg13g2_IOPadIn u_pad_slot_strobe (
    .pad   (slot_strobe),
    .p2c   (slot_strobe_core)
  );

  sg13g2_IOPadIn u_pad_frame_strobe (
    .pad   (frame_strobe),
    .p2c   (frame_strobe_core)
  );

  sg13g2_IOPadIn u_pad_epoch_strobe (
    .pad   (epoch_strobe),
    .p2c   (epoch_strobe_core)
  );

  // East: core clock, reset, test and BIST
  sg13g2_IOPadIn u_pad_clk (
    .pad   (clk),
    .p2c   (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad   (rst_n),
    .p2c   (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad   (test_mode),
    .p2c   (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad   (scan_en),
    .p2c   (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad   (scan_in[0]),
    .p2c   (scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad   (scan_in[1]),
    .p2c   (scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad   (scan_in[2]),
    .p2c   (scan_in_core[2])
  );

  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad   (scan_in[3]),
    .p2c   (scan_in_core[3])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_0 (
    .pad   (scan_out[0]),
    .c2p   (scan_out_core[0])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_1 (
    .pad   (scan_out[1]),
    .c2p   (scan_out_core[1])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_2 (
    .pad   (scan_out[2]),
    .c2p   (scan_out_core[2])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_3 (
    .pad   (scan_out[3]),
    .c2p   (scan_out_core[3])
  );

  sg13g2_IOPadOut4mA u_pad_bist_done (
    .pad   (bist_done),
    .c2p   (bist_done_core)
  );

  sg13g2_IOPadOut4mA u_pad_bist_fail (
    .pad   (bist_fail),
    .c2p   (bist_fail_core)
  );

  // Supply pads, kept although they drive no signal
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0  ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0  ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w0  ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0  ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1  ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0  ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1  ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s0  ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0  ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0  ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0  ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0  ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0  ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0  ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n1  ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n2  ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n3  ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0  ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n1  ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n2  ();

  rdm_core u_core (
    .adc_clk      (adc_clk_core),
    .adc_valid    (adc_valid_core),
    .adc_data     (adc_data_core),
    .spi_sclk     (spi_sclk_core),
    .spi_cs_n     (spi_cs_n_core),
    .spi_mosi     (spi_mosi_core),
    .slot_strobe  (slot_strobe_core),
    .frame_strobe (frame_strobe_core),
    .epoch_strobe (epoch_strobe_core),
    .spi_miso     (spi_miso_core),
    .spi_miso_en  (spi_miso_en_core),
    .spi_irq      (spi_irq_core),
    .clk          (clk_core),
    .rst_n        (rst_n_core),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .scan_in      (scan_in_core),
    .scan_out     (scan_out_core),
    .bist_done    (bist_done_core),
    .bist_fail    (bist_fail_core)
  );


endmodule
