// Correlator lane: one code offset and Doppler bin per search pass.
// Each pass it picks its bin from the four rotated sample streams and its
// chip from the code delay line, integrates 128-sample blocks coherently and
// adds each block's magnitude into a non-coherent sum. The sums leave through
// a shift chain from lane to lane while the next pass is already running.
module rdm_lane #(
  parameter int INDEX = 0,
  parameter int TAPS  = 4
) (
  input  logic                   clk,
  input  logic                   free_clk,
  input  logic                   lane_enable,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   prime,

  input  logic                   pass_first,
  input  logic [7:0]             pass_base,
  input  logic [3:0][12:0]       bin_i,
  input  logic [3:0][12:0]       bin_q,
  input  logic [3:0]             bin_negate,
  input  logic [TAPS-1:0]        tap_chip,
  input  logic [TAPS-1:0]        tap_valid,
  input  logic [TAPS-1:0]        tap_end,
  input  logic [TAPS-1:0]        tap_first,

  input  logic                   shift,
  input  logic [22:0]            shift_in,
  output logic [22:0]            sum
);

  localparam int TAP_BITS = (TAPS > 1) ? $clog2(TAPS) : 1;

  logic [4:0]          position;
  logic [2:0]          next_tap;
  logic                next_active;
  logic [TAP_BITS-1:0] tap;
  logic [1:0]          bin;
  logic                active;
  logic [TAP_BITS-1:0] use_tap;
  logic [1:0]          use_bin;
  logic                use_active;
  logic                flip;
  logic                pick_valid;

  logic [12:0]         term_i;
  logic [12:0]         term_q;
  logic                term_carry;
  logic                term_valid;
  logic                term_end;
  logic                term_first;

  logic signed [19:0]  acc_i;
  logic signed [19:0]  acc_q;
  logic signed [19:0]  next_i;
  logic signed [19:0]  next_q;

  logic signed [19:0]  block_i;
  logic signed [19:0]  block_q;
  logic [1:0]          block_flag;
  logic [19:0]         abs_i;
  logic [19:0]         abs_q;
  logic [1:0]          abs_flag;
  logic [19:0]         mag;
  logic [1:0]          mag_flag;
  logic                block_clk;

  // Block clock. The magnitude registers have no enable and copy the block
  // registers one and two steps after a block end, so the end flags open
  // the gate for them. The gate hangs on the free clock with the lane gate's
  // enable ANDed in, rather than below the lane gate, so that the block
  // registers sit one gate deep in the tree like every other register.
  clock_gate u_block_gate (
    .clk         (free_clk),
    .enable      (lane_enable && (term_end || block_flag[1] || abs_flag[1] || mag_flag[1] || shift || pass_first || prime)),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  // Pass assignment: hypothesis pass_base + INDEX
  assign position    = 5'(pass_base[1:0]) + 5'(INDEX);
  assign next_tap    = position[4:2];
  assign next_active = ({1'b0, pass_base} + 9'(INDEX)) < 9'd256;

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap    <= '0;
      bin    <= 2'd0;
      active <= 1'b0;
    end else if (pass_first) begin
      tap    <= TAP_BITS'(next_tap);
      bin    <= position[1:0];
      active <= next_active;
    end
  end

  // The first step of a pass already uses the new assignment, because tap 0
  // can be valid in that step when the window starts on a group boundary.
  assign use_tap    = pass_first ? TAP_BITS'(next_tap) : tap;
  assign use_bin    = pass_first ? position[1:0] : bin;
  assign use_active = pass_first ? next_active : active;

  // Bin and chip select
  assign flip       = tap_chip[use_tap] ^ bin_negate[use_bin];
  assign pick_valid = tap_valid[use_tap] && use_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_end   <= 1'b0;
      term_first <= 1'b0;
    end else begin
      term_valid <= pick_valid;
      term_end   <= pick_valid && tap_end[use_tap];
      term_first <= tap_first[use_tap];
    end
  end

  // A negative term is added as its complement plus a carry in
  always_ff @(posedge clk) begin
    term_i     <= bin_i[use_bin] ^ {13{flip}};
    term_q     <= bin_q[use_bin] ^ {13{flip}};
    term_carry <= flip;
  end

  // Coherent integration
  assign next_i = acc_i + 20'(signed'(term_i)) + 20'(term_carry);
  assign next_q = acc_q + 20'(signed'(term_q)) + 20'(term_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (term_valid && !term_end) begin
      acc_i <= next_i;
      acc_q <= next_q;
    end else begin
      acc_i <= '0;
      acc_q <= '0;
    end
  end

  always_ff @(posedge block_clk) begin
    if (term_end) begin
      block_i <= next_i;
      block_q <= next_q;
    end
  end

  // Block magnitude
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_flag <= 2'b00;
      abs_flag   <= 2'b00;
      mag_flag   <= 2'b00;
    end else begin
      block_flag <= {term_end, term_first};
      abs_flag   <= block_flag;
      mag_flag   <= abs_flag;
    end
  end

  always_ff @(posedge block_clk) begin
    abs_i <= block_i[19] ? 20'(-block_i) : 20'(block_i);
    abs_q <= block_q[19] ? 20'(-block_q) : 20'(block_q);
    mag   <= (abs_i >= abs_q) ? abs_i + (abs_q >> 1) : abs_q + (abs_i >> 1);
  end

  // Non-coherent sum and result chain
  always_ff @(posedge block_clk) begin
    if (mag_flag[1]) begin
      sum <= (mag_flag[0] ? 23'd0 : sum) + 23'(mag);
    end else if (shift) begin
      sum <= shift_in;
    end
  end

endmodule
