// Memory BIST controller for the nine SRAMs.
// A start raises the functional hold, and A_BIST_EN only changes with
// a cycle of no access on either side of it. March C- then runs on all
// macros in parallel from one address counter, and each read is compared
// three cycles after it is issued, when the wrapper register holds it.
module rdm_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start_spi,
  input  logic        start_pin,
  output logic        hold,
  output logic [2:0]  hold_copy,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  input  logic [63:0] state_dout [4],
  input  logic [31:0] ring_dout [4],
  input  logic [31:0] sums_dout,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [8:0]  fail_vec,
  output logic        done_pulse
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_RAISE,
    S_ENABLE,
    S_MARCH,
    S_DRAIN,
    S_DISABLE,
    S_SETTLE,
    S_RELEASE
  } state_t;

  state_t state;

  logic       pin_sync;
  logic       pin_last;
  logic [1:0] pin_settle;
  logic       pin_armed;
  logic       pin_start;
  logic       start;

  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       two_ops;
  logic       op_read;
  logic       op_value;
  logic       last_address;
  logic       last_op;

  logic [2:0] check_valid;
  logic [2:0] check_value;
  logic [2:0] check_upper;
  logic [8:0] mismatch;

  // Start pin
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_pin),
    .q     (pin_sync)
  );

  // The pin arms only after it has been seen low once the synchronizer
  // has refilled, so a pin left high at reset or at test mode exit does
  // not start a run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_last <= 1'b0;
      pin_settle <= '0;
      pin_armed <= 1'b0;
    end else if (test_mode) begin
      pin_last <= pin_sync;
      pin_settle <= '0;
      pin_armed <= 1'b0;
    end else begin
      pin_last <= pin_sync;
      if (pin_settle != 2'd3) begin
        pin_settle <= pin_settle + 2'd1;
      end
      if (pin_settle == 2'd3 && !pin_sync) begin
        pin_armed <= 1'b1;
      end
    end
  end

  assign pin_start = pin_armed & pin_sync & ~pin_last;
  assign start = (start_spi | pin_start) & (state == S_IDLE);

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0),
  // 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign op_read = (two_ops && !second_op) || (element == 3'd5);
  assign op_value = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign last_address = (element == 3'd3 || element == 3'd4) ? (address == 9'd0) : (address == 9'd511);
  assign last_op = (element == 3'd5) && last_address;

  // Sequence and march counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      hold <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            hold <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            state <= S_RAISE;
          end
        end

        S_RAISE: begin
          bist_en <= 1'b1;
          element <= '0;
          address <= '0;
          second_op <= 1'b0;
          state <= S_ENABLE;
        end

        S_ENABLE: begin
          state <= S_MARCH;
        end

        S_MARCH: begin
          bist_men <= 1'b1;
          bist_wen <= ~op_read;
          bist_ren <= op_read;
          bist_addr <= address;
          bist_data <= op_value;
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (last_op) begin
              state <= S_DRAIN;
            end else if (last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else if (element == 3'd3 || element == 3'd4) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end

        S_DRAIN: begin
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          if (check_valid == '0 && !bist_men) begin
            state <= S_DISABLE;
          end
        end

        S_DISABLE: begin
          bist_en <= 1'b0;
          state <= S_SETTLE;
        end

        S_SETTLE: begin
          state <= S_RELEASE;
        end

        S_RELEASE: begin
          hold <= 1'b0;
          done <= 1'b1;
          fail <= |fail_vec;
          done_pulse <= 1'b1;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != S_IDLE);

  // Hold copies for the ring, the search and the sequencer. Each one feeds
  // its own unit's stall logic, so no single flop drives the whole core.
  // keep stops synthesis from merging the copies.
  for (genvar copy = 0; copy < 3; copy++) begin : g_hold_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        hold_copy[copy] <= 1'b0;
      else if (state == S_IDLE)
        hold_copy[copy] <= start;
      else if (state == S_RELEASE)
        hold_copy[copy] <= 1'b0;
    end
  end

  // Read compare, aligned with the wrapper output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_value <= '0;
      check_upper <= '0;
    end else begin
      check_valid <= {check_valid[1:0], state == S_MARCH && op_read};
      check_value <= {check_value[1:0], op_value};
      check_upper <= {check_upper[1:0], address[8]};
    end
  end

  // The background bit selects between two reductions of each word, so it
  // drives nine multiplexers and not every compare gate.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mismatch[i] = check_value[2] ? !(&state_dout[i]) : (|state_dout[i]);
      mismatch[4 + i] = check_value[2] ? !(&ring_dout[i]) : (|ring_dout[i]);
    end
    mismatch[8] = !check_upper[2] && (check_value[2] ? !(&sums_dout) : (|sums_dout));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_vec <= '0;
    end else if (start) begin
      fail_vec <= '0;
    end else if (check_valid[2]) begin
      fail_vec <= fail_vec | mismatch;
    end
  end

endmodule
