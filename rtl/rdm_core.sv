// Core of the chip: units, SRAM wrappers, clocks and resets
module rdm_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic        adc_valid,
  input  logic [23:0] adc_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        spi_irq,
  input  logic        slot_strobe,
  input  logic        frame_strobe,
  input  logic        epoch_strobe,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  output logic        bist_done,
  output logic        bist_fail
);

  // Clocks and resets
  logic adc_clk_i;
  logic sclk_i;
  logic rst_core_n;
  logic rst_dp_n;
  logic rst_fe_n;
  logic rst_adc_n;
  logic rst_spi_n;

  // Register file
  logic       ctrl_enable;
  logic       fe_reset;
  logic       dp_reset;
  logic       bist_start;
  logic [3:0] decim;
  logic [9:0] nslots;

  // Samples and ring
  logic         samp_valid;
  logic [15:0]  samp_i;
  logic [15:0]  samp_q;
  logic         samp_mark;
  logic         samp_cut;
  logic         mark_cut;
  logic         strobe_rise;
  logic         strobe_accept;
  logic         marks_pending;
  logic         mark_restart;
  logic [15:0]  mark_count;
  logic         mark;
  logic [11:0]  mark_index;
  logic         fe_overflow;
  logic [11:0]  wr_index;
  logic [11:0]  commit_index;
  logic         prot_valid;
  logic [11:0]  prot_index;
  logic         overrun;
  logic         sr_req;
  logic [9:0]   sr_group;
  logic         sr_grant;
  logic         sr_rvalid;
  logic [127:0] sr_rdata;
  logic         tr_req;
  logic [9:0]   tr_group;
  logic         tr_grant;
  logic         tr_rvalid;
  logic [127:0] tr_rdata;
  logic [3:0]   ring_men;
  logic [3:0]   ring_wen;
  logic [3:0]   ring_ren;
  logic [8:0]   ring_addr [4];
  logic [31:0]  ring_din [4];
  logic [31:0]  ring_dout [4];

  // Search
  logic         search_start;
  logic         search_abort;
  logic [11:0]  window_base;
  logic [8:0]   pn_seed;
  logic [31:0]  freq_est;
  logic         search_busy;
  logic         search_done;
  logic [7:0]   peak_hyp;
  logic [22:0]  peak_val;
  logic         sums_men;
  logic         sums_wen;
  logic         sums_ren;
  logic [7:0]   sums_addr;
  logic [31:0]  sums_din;
  logic [31:0]  sums_dout;
  logic         hr_req;
  logic [7:0]   hr_addr;
  logic         hr_ack;
  logic [31:0]  hr_data;

  // Tracking and NCO
  logic         track_restore;
  logic         track_restore_next;
  logic [63:0]  restore_g0;
  logic [63:0]  restore_g1;
  logic [63:0]  restore_g2;
  logic [63:0]  restore_g3;
  logic         track_freeze;
  logic         track_start;
  logic         track_start_next;
  logic         track_use_search;
  logic         track_busy;
  logic [11:0]  track_index;
  logic [63:0]  save_g0;
  logic [63:0]  save_g1;
  logic [63:0]  save_g2;
  logic         loops_live;
  logic [31:0]  nco_phase;
  logic [31:0]  nco_freq;
  logic         nco_restore;
  logic [31:0]  nco_restored_phase;
  logic         nco_in_valid;
  logic [15:0]  nco_in_i;
  logic [15:0]  nco_in_q;
  logic         nco_out_valid;
  logic [15:0]  nco_out_i;
  logic [15:0]  nco_out_q;

  // State SRAMs
  logic [3:0]   st_men;
  logic [3:0]   st_wen;
  logic [3:0]   st_ren;
  logic [8:0]   st_addr;
  logic [63:0]  st_din [4];
  logic [63:0]  st_bm [4];
  logic [63:0]  st_dout [4];

  // Host port and status
  logic         hp_req;
  logic         hp_we;
  logic [15:0]  hp_addr;
  logic [31:0]  hp_wdata;
  logic         hp_ack;
  logic [31:0]  hp_rdata;
  logic         hp_err;
  logic [2:0]   queue_count;
  logic         slot_active;
  logic         irq_record;
  logic         irq_drop;
  logic         irq_overrun;
  logic         irq_search_done;
  logic         irq_fifo_overflow;

  // BIST
  logic         hold;
  logic [2:0]   hold_copy;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_data;
  logic         sums_bist_men;
  logic         bist_busy;
  logic [8:0]   bist_fail_vec;
  logic         bist_done_pulse;

  // Scan chains are stitched after placement, which connects scan_en,
  // scan_in and scan_out.
  assign scan_out = '0;

  rdm_clkrst u_clkrst (
    .clk        (clk),
    .adc_clk    (adc_clk),
    .spi_sclk   (spi_sclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .spi_cs_n   (spi_cs_n),
    .fe_reset   (fe_reset),
    .dp_reset   (dp_reset),
    .adc_clk_i  (adc_clk_i),
    .sclk_i     (sclk_i),
    .rst_core_n (rst_core_n),
    .rst_dp_n   (rst_dp_n),
    .rst_fe_n   (rst_fe_n),
    .rst_adc_n  (rst_adc_n),
    .rst_spi_n  (rst_spi_n)
  );

  // Reset status as data. The released resets fan out to thousands of flops,
  // so the control logic reads a registered copy one cycle late.
  logic dp_in_reset;
  logic fe_in_reset;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_in_reset <= 1'b1;
      fe_in_reset <= 1'b1;
    end else begin
      dp_in_reset <= ~rst_dp_n;
      fe_in_reset <= ~rst_fe_n;
    end
  end

  // Sample path
  rdm_frontend u_frontend (
    .adc_clk     (adc_clk_i),
    .rst_adc_n   (rst_adc_n),
    .adc_valid   (adc_valid),
    .adc_data    (adc_data),
    .slot_strobe (slot_strobe),
    .clk         (clk),
    .rst_n       (rst_fe_n),
    .decim       (decim),
    .strobe_rise   (strobe_rise),
    .strobe_accept (strobe_accept),
    .marks_pending (marks_pending),
    .mark_restart  (mark_restart),
    .samp_valid  (samp_valid),
    .samp_i      (samp_i),
    .samp_q      (samp_q),
    .samp_mark   (samp_mark),
    .samp_cut    (samp_cut),
    .mark_count  (mark_count),
    .fe_overflow (fe_overflow)
  );

  rdm_ring u_ring (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .hold         (hold_copy[0]),
    .wr_valid     (samp_valid),
    .wr_data      ({samp_q, samp_i}),
    .wr_mark      (samp_mark),
    .wr_cut       (samp_cut),
    .wr_index     (wr_index),
    .mark         (mark),
    .mark_cut     (mark_cut),
    .mark_index   (mark_index),
    .commit_index (commit_index),
    .prot_valid   (prot_valid),
    .prot_index   (prot_index),
    .overrun      (overrun),
    .sr_req       (sr_req),
    .sr_group     (sr_group),
    .sr_grant     (sr_grant),
    .sr_rvalid    (sr_rvalid),
    .sr_rdata     (sr_rdata),
    .tr_req       (tr_req),
    .tr_group     (tr_group),
    .tr_grant     (tr_grant),
    .tr_rvalid    (tr_rvalid),
    .tr_rdata     (tr_rdata),
    .ram_men      (ring_men),
    .ram_wen      (ring_wen),
    .ram_ren      (ring_ren),
    .ram_addr     (ring_addr),
    .ram_din      (ring_din),
    .ram_dout     (ring_dout)
  );

  // An abort in the same cycle as the start wins, because the sequencer has
  // already dropped the slot that asked for the search.
  rdm_search u_search (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .hold         (hold_copy[1]),
    .test_mode    (test_mode),
    .start        (search_start & ~search_abort),
    .abort        (search_abort),
    .window_base  (window_base),
    .pn_seed      (pn_seed),
    .freq_est     (freq_est),
    .busy         (search_busy),
    .done         (search_done),
    .peak_hyp     (peak_hyp),
    .peak_val     (peak_val),
    .sr_req       (sr_req),
    .sr_group     (sr_group),
    .sr_grant     (sr_grant),
    .sr_rvalid    (sr_rvalid),
    .sr_rdata     (sr_rdata),
    .commit_index (commit_index),
    .sums_men     (sums_men),
    .sums_wen     (sums_wen),
    .sums_ren     (sums_ren),
    .sums_addr    (sums_addr),
    .sums_din     (sums_din),
    .sums_dout    (sums_dout),
    .hr_req       (hr_req),
    .hr_addr      (hr_addr),
    .hr_ack       (hr_ack),
    .hr_data      (hr_data)
  );

  rdm_nco u_nco (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .restore        (nco_restore),
    .restored_phase (nco_restored_phase),
    .freq           (nco_freq),
    .in_valid       (nco_in_valid),
    .in_i           (nco_in_i),
    .in_q           (nco_in_q),
    .out_valid      (nco_out_valid),
    .out_i          (nco_out_i),
    .out_q          (nco_out_q),
    .phase          (nco_phase)
  );

  rdm_track u_track (
    .clk                (clk),
    .rst_n              (rst_dp_n),
    .rst_state_n        (rst_core_n),
    .hold               (hold),
    .test_mode          (test_mode),
    .restore            (track_restore),
    .restore_next       (track_restore_next),
    .restore_g0         (restore_g0),
    .restore_g1         (restore_g1),
    .restore_g2         (restore_g2),
    .restore_g3         (restore_g3),
    .freeze             (track_freeze),
    .start              (track_start),
    .start_next         (track_start_next),
    .window_base        (window_base),
    .use_search         (track_use_search),
    .peak_hyp           (peak_hyp),
    .nco_phase          (nco_phase),
    .nco_freq           (nco_freq),
    .nco_restore        (nco_restore),
    .nco_restored_phase (nco_restored_phase),
    .nco_in_valid       (nco_in_valid),
    .nco_in_i           (nco_in_i),
    .nco_in_q           (nco_in_q),
    .nco_out_valid      (nco_out_valid),
    .nco_out_i          (nco_out_i),
    .nco_out_q          (nco_out_q),
    .tr_req             (tr_req),
    .tr_group           (tr_group),
    .tr_grant           (tr_grant),
    .tr_rvalid          (tr_rvalid),
    .tr_rdata           (tr_rdata),
    .commit_index       (commit_index),
    .busy               (track_busy),
    .track_index        (track_index),
    .save_g0            (save_g0),
    .save_g1            (save_g1),
    .save_g2            (save_g2),
    .loops_live         (loops_live)
  );

  // Control
  rdm_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .hold              (hold_copy[2]),
    .test_mode         (test_mode),
    .slot_strobe       (slot_strobe),
    .frame_strobe      (frame_strobe),
    .epoch_strobe      (epoch_strobe),
    .enable            (ctrl_enable),
    .nslots            (nslots),
    .dp_in_reset       (dp_in_reset),
    .st_men            (st_men),
    .st_wen            (st_wen),
    .st_ren            (st_ren),
    .st_addr           (st_addr),
    .st_din            (st_din),
    .st_bm             (st_bm),
    .st_dout           (st_dout),
    .wr_index          (wr_index),
    .commit_index      (commit_index),
    .overrun           (overrun),
    .fe_overflow       (fe_overflow),
    .prot_valid        (prot_valid),
    .prot_index        (prot_index),
    .search_start      (search_start),
    .search_abort      (search_abort),
    .window_base       (window_base),
    .pn_seed           (pn_seed),
    .freq_est          (freq_est),
    .search_busy       (search_busy),
    .search_done       (search_done),
    .peak_hyp          (peak_hyp),
    .peak_val          (peak_val),
    .track_restore     (track_restore),
    .track_restore_next (track_restore_next),
    .restore_g0        (restore_g0),
    .restore_g1        (restore_g1),
    .restore_g2        (restore_g2),
    .restore_g3        (restore_g3),
    .track_freeze      (track_freeze),
    .track_start       (track_start),
    .track_start_next  (track_start_next),
    .track_use_search  (track_use_search),
    .track_busy        (track_busy),
    .track_index       (track_index),
    .save_g0           (save_g0),
    .save_g1           (save_g1),
    .save_g2           (save_g2),
    .loops_live        (loops_live),
    .mark              (mark),
    .mark_cut          (mark_cut),
    .mark_index        (mark_index),
    .mark_count        (mark_count),
    .strobe_rise       (strobe_rise),
    .strobe_accept     (strobe_accept),
    .marks_pending     (marks_pending),
    .mark_restart      (mark_restart),
    .fe_in_reset       (fe_in_reset),
    .hr_req            (hr_req),
    .hr_addr           (hr_addr),
    .hr_ack            (hr_ack),
    .hr_data           (hr_data),
    .hp_req            (hp_req),
    .hp_we             (hp_we),
    .hp_addr           (hp_addr),
    .hp_wdata          (hp_wdata),
    .hp_ack            (hp_ack),
    .hp_rdata          (hp_rdata),
    .hp_err            (hp_err),
    .queue_count       (queue_count),
    .slot_active       (slot_active),
    .irq_record        (irq_record),
    .irq_drop          (irq_drop),
    .irq_overrun       (irq_overrun),
    .irq_search_done   (irq_search_done),
    .irq_fifo_overflow (irq_fifo_overflow)
  );

  rdm_spi u_spi (
    .sclk              (sclk_i),
    .rst_spi_n         (rst_spi_n),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .spi_miso_en       (spi_miso_en),
    .clk               (clk),
    .rst_n             (rst_core_n),
    .hp_req            (hp_req),
    .hp_we             (hp_we),
    .hp_addr           (hp_addr),
    .hp_wdata          (hp_wdata),
    .hp_ack            (hp_ack),
    .hp_rdata          (hp_rdata),
    .hp_err            (hp_err),
    .ctrl_enable       (ctrl_enable),
    .fe_reset          (fe_reset),
    .dp_reset          (dp_reset),
    .bist_start        (bist_start),
    .decim             (decim),
    .nslots            (nslots),
    .queue_count       (queue_count),
    .search_busy       (search_busy),
    .track_busy        (track_busy),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_vec     (bist_fail_vec),
    .slot_active       (slot_active),
    .dp_in_reset       (dp_in_reset),
    .fe_in_reset       (fe_in_reset),
    .irq_record        (irq_record),
    .irq_drop          (irq_drop),
    .irq_overrun       (irq_overrun),
    .irq_search_done   (irq_search_done),
    .irq_bist_done     (bist_done_pulse),
    .irq_fifo_overflow (irq_fifo_overflow),
    .spi_irq           (spi_irq)
  );

  rdm_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .start_spi  (bist_start),
    .start_pin  (scan_in[0]),
    .hold       (hold),
    .hold_copy  (hold_copy),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .state_dout (st_dout),
    .ring_dout  (ring_dout),
    .sums_dout  (sums_dout),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_vec   (bist_fail_vec),
    .done_pulse (bist_done_pulse)
  );

  // The sums SRAM has 256 words, so it sits out the upper half of the march
  assign sums_bist_men = bist_men & ~bist_addr[8];

  // State SRAMs, one field group each
  sram_512x64 u_state0 (
    .clk       (clk),
    .hold      (hold),
    .men       (st_men[0]),
    .wen       (st_wen[0]),
    .ren       (st_ren[0]),
    .addr      (st_addr),
    .din       (st_din[0]),
    .bm        (st_bm[0]),
    .dout      (st_dout[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}}),
    .bist_bm   ({64{1'b1}})
  );

  sram_512x64 u_state1 (
    .clk       (clk),
    .hold      (hold),
    .men       (st_men[1]),
    .wen       (st_wen[1]),
    .ren       (st_ren[1]),
    .addr      (st_addr),
    .din       (st_din[1]),
    .bm        (st_bm[1]),
    .dout      (st_dout[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}}),
    .bist_bm   ({64{1'b1}})
  );

  sram_512x64 u_state2 (
    .clk       (clk),
    .hold      (hold),
    .men       (st_men[2]),
    .wen       (st_wen[2]),
    .ren       (st_ren[2]),
    .addr      (st_addr),
    .din       (st_din[2]),
    .bm        (st_bm[2]),
    .dout      (st_dout[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}}),
    .bist_bm   ({64{1'b1}})
  );

  sram_512x64 u_state3 (
    .clk       (clk),
    .hold      (hold),
    .men       (st_men[3]),
    .wen       (st_wen[3]),
    .ren       (st_ren[3]),
    .addr      (st_addr),
    .din       (st_din[3]),
    .bm        (st_bm[3]),
    .dout      (st_dout[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}}),
    .bist_bm   ({64{1'b1}})
  );

  // Capture ring banks, interleaved by sample index
  sram_512x32 u_ring0 (
    .clk       (clk),
    .hold      (hold),
    .men       (ring_men[0]),
    .wen       (ring_wen[0]),
    .ren       (ring_ren[0]),
    .addr      (ring_addr[0]),
    .din       (ring_din[0]),
    .bm        ({32{1'b1}}),
    .dout      (ring_dout[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}}),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_ring1 (
    .clk       (clk),
    .hold      (hold),
    .men       (ring_men[1]),
    .wen       (ring_wen[1]),
    .ren       (ring_ren[1]),
    .addr      (ring_addr[1]),
    .din       (ring_din[1]),
    .bm        ({32{1'b1}}),
    .dout      (ring_dout[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}}),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_ring2 (
    .clk       (clk),
    .hold      (hold),
    .men       (ring_men[2]),
    .wen       (ring_wen[2]),
    .ren       (ring_ren[2]),
    .addr      (ring_addr[2]),
    .din       (ring_din[2]),
    .bm        ({32{1'b1}}),
    .dout      (ring_dout[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}}),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_ring3 (
    .clk       (clk),
    .hold      (hold),
    .men       (ring_men[3]),
    .wen       (ring_wen[3]),
    .ren       (ring_ren[3]),
    .addr      (ring_addr[3]),
    .din       (ring_din[3]),
    .bm        ({32{1'b1}}),
    .dout      (ring_dout[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}}),
    .bist_bm   ({32{1'b1}})
  );

  // Hypothesis sums
  sram_256x32 u_sums (
    .clk       (clk),
    .hold      (hold),
    .men       (sums_men),
    .wen       (sums_wen),
    .ren       (sums_ren),
    .addr      (sums_addr),
    .din       (sums_din),
    .bm        ({32{1'b1}}),
    .dout      (sums_dout),
    .bist_en   (bist_en),
    .bist_men  (sums_bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({32{bist_data}}),
    .bist_bm   ({32{1'b1}})
  );

endmodule
