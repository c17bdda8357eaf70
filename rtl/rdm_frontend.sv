// Sample front end: ADC capture, clock-domain FIFO and integrate-and-dump
// decimation. The adc_clk side only registers the pads and writes the FIFO.
// The clk side pops one ADC sample per cycle, sums D of them into a 16-bit
// decimated sample and counts the decimated samples it has produced.
module rdm_frontend (
  input  logic        adc_clk,
  input  logic        rst_adc_n,
  input  logic        adc_valid,
  input  logic [23:0] adc_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  decim,
  output logic        samp_valid,
  output logic [15:0] samp_i,
  output logic [15:0] samp_q,
  output logic [15:0] samp_count,
  output logic        fe_overflow
);

  logic        capture_valid;
  logic [23:0] capture_data;
  logic        fifo_full;
  logic        overflow_toggle;

  logic        fifo_empty;
  logic [23:0] fifo_data;
  logic        pop_valid;
  logic [23:0] pop_data;
  logic        overflow_sync;
  logic        overflow_seen;

  logic [3:0]  decim_norm;
  logic [3:0]  group_size;
  logic [3:0]  group_size_q;
  logic [3:0]  group_count;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] acc_i;
  logic [15:0] acc_q;

  // ADC capture registers
  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= adc_valid;
  end

  always_ff @(posedge adc_clk) begin
    capture_data <= adc_data;
  end

  // Dropped samples toggle a flag that the clk side turns into a pulse
  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n)
      overflow_toggle <= 1'b0;
    else if (capture_valid && fifo_full)
      overflow_toggle <= ~overflow_toggle;
  end

  rdm_async_fifo #(.WIDTH(24), .ADDR_BITS(3)) u_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (rst_adc_n),
    .wr_en    (capture_valid),
    .wr_data  (capture_data),
    .full     (fifo_full),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_en    (1'b1),
    .rd_data  (fifo_data),
    .empty    (fifo_empty)
  );

  sync_2ff #(.WIDTH(1)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      fe_overflow   <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      fe_overflow   <= overflow_sync ^ overflow_seen;
    end
  end

  // FIFO pop register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pop_valid <= 1'b0;
    else
      pop_valid <= !fifo_empty;
  end

  always_ff @(posedge clk) begin
    if (!fifo_empty)
      pop_data <= fifo_data;
  end

  // Integrate and dump
  // D is taken when the first ADC sample of a decimated sample arrives, so a
  // DECIM write changes the output rate only at a dump boundary.
  assign decim_norm = (decim == 4'd0) ? 4'd1 : decim;
  assign group_size = (group_count == 4'd0) ? decim_norm : group_size_q;
  assign sample_i = {{4{pop_data[11]}}, pop_data[11:0]};
  assign sample_q = {{4{pop_data[23]}}, pop_data[23:12]};
  assign sum_i = acc_i + sample_i;
  assign sum_q = acc_q + sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_size_q <= 4'd1;
      group_count  <= 4'd0;
      acc_i        <= '0;
      acc_q        <= '0;
      samp_valid   <= 1'b0;
      samp_i       <= '0;
      samp_q       <= '0;
    end else begin
      samp_valid <= 1'b0;
      if (pop_valid) begin
        group_size_q <= group_size;
        if (group_count == group_size - 4'd1) begin
          samp_valid  <= 1'b1;
          samp_i      <= sum_i;
          samp_q      <= sum_q;
          acc_i       <= '0;
          acc_q       <= '0;
          group_count <= 4'd0;
        end else begin
          acc_i       <= sum_i;
          acc_q       <= sum_q;
          group_count <= group_count + 4'd1;
        end
      end
    end
  end

  // Index of the sample on samp_i and samp_q, advanced after each output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      samp_count <= '0;
    else if (samp_valid)
      samp_count <= samp_count + 16'd1;
  end

endmodule
