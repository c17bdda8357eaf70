// Carrier NCO and rotator for the tracking path. The 32-bit phase advances
// by freq for every input sample, and a restore loads it in the same cycle.
// Each sample is rotated by the phase held before its own advance, using
// cos and sin from a quarter-wave table, through four multipliers and an
// add-and-saturate stage. out_valid follows in_valid by exactly three cycles.
module rdm_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restore,
  input  logic [31:0] restored_phase,
  input  logic [31:0] freq,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [31:0] phase
);

  logic               operand_clk;
  logic               product_clk;
  logic               output_clk;

  logic [1:0]         quadrant;
  logic [5:0]         offset;
  logic [8:0]         table_rising;
  logic [8:0]         table_falling;
  logic [9:0]         sin_value;
  logic [9:0]         cos_value;

  logic               table_valid;
  logic signed [9:0]  cos_i;
  logic signed [9:0]  cos_q;
  logic signed [9:0]  sin_i;
  logic signed [9:0]  sin_q;
  logic signed [15:0] sample_i_cos;
  logic signed [15:0] sample_i_sin;
  logic signed [15:0] sample_q_cos;
  logic signed [15:0] sample_q_sin;

  logic               product_valid;
  logic signed [25:0] product_ic;
  logic signed [25:0] product_qs;
  logic signed [25:0] product_qc;
  logic signed [25:0] product_is;

  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  // Clock gates, one for each sample stage
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (restore || in_valid),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (table_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // Phase accumulator with restore
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else if (restore)
      phase <= restored_phase;
    else if (in_valid)
      phase <= phase + freq;
  end

  // Table lookup
  assign quadrant = phase[31:30];
  assign offset   = phase[29:24];

  rdm_sine_table u_table_rising (
    .index (offset),
    .value (table_rising)
  );

  rdm_sine_table u_table_falling (
    .index (~offset),
    .value (table_falling)
  );

  always_comb begin
    unique case (quadrant)
      2'd0: begin
        sin_value = {1'b0, table_rising};
        cos_value = {1'b0, table_falling};
      end
      2'd1: begin
        sin_value = {1'b0, table_falling};
        cos_value = -{1'b0, table_rising};
      end
      2'd2: begin
        sin_value = -{1'b0, table_rising};
        cos_value = -{1'b0, table_falling};
      end
      default: begin
        sin_value = -{1'b0, table_falling};
        cos_value = {1'b0, table_rising};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid   <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      table_valid   <= in_valid;
      product_valid <= table_valid;
      out_valid     <= product_valid;
    end
  end

  // Every multiplier gets its own copy of both operands, because a shared
  // operand register fanned out to two multipliers' encoders missed the
  // cycle at placement. keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge operand_clk) begin
    if (in_valid) begin
      cos_i        <= cos_value;
      sample_i_cos <= in_i;
    end
  end

  (* keep *)
  always_ff @(posedge operand_clk) begin
    if (in_valid) begin
      sin_q        <= sin_value;
      sample_q_sin <= in_q;
    end
  end

  (* keep *)
  always_ff @(posedge operand_clk) begin
    if (in_valid) begin
      cos_q        <= cos_value;
      sample_q_cos <= in_q;
    end
  end

  (* keep *)
  always_ff @(posedge operand_clk) begin
    if (in_valid) begin
      sin_i        <= sin_value;
      sample_i_sin <= in_i;
    end
  end

  // Products
  always_ff @(posedge product_clk) begin
    if (table_valid) begin
      product_ic <= sample_i_cos * cos_i;
      product_qs <= sample_q_sin * sin_q;
      product_qc <= sample_q_cos * cos_q;
      product_is <= sample_i_sin * sin_i;
    end
  end

  // Sum, scale and saturate
  assign sum_i    = product_ic + product_qs;
  assign sum_q    = product_qc - product_is;
  assign scaled_i = 18'(sum_i >>> 9);
  assign scaled_q = 18'(sum_q >>> 9);

  always_ff @(posedge output_clk) begin
    if (product_valid) begin
      out_i <= sat16(scaled_i);
      out_q <= sat16(scaled_q);
    end
  end

  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'h7FFF;
    else if (value < -18'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
