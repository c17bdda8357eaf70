// Early, prompt and late tracking with a Costas carrier loop and a delay-lock
// code loop, run in sample time over the capture ring from window sample 0.
// Samples are fed one per cycle through the carrier NCO while the code NCO
// picks the three chips. At every 64-chip block end the feed stops, the loops
// update over five cycles and the saved state (the checkpoint) is replaced in
// one cycle, so a freeze always leaves the state after a whole block.
module rdm_track (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         test_mode,

  input  logic         restore,
  input  logic [63:0]  restore_g0,
  input  logic [63:0]  restore_g1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  restore_g2,
  input  logic [63:0]  restore_g3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         freeze,
  input  logic         start,
  input  logic [11:0]  window_base,
  input  logic         use_search,
  input  logic [7:0]   peak_hyp,

  input  logic [31:0]  nco_phase,
  output logic [31:0]  nco_freq,
  output logic         nco_restore,
  output logic [31:0]  nco_restored_phase,
  output logic         nco_in_valid,
  output logic [15:0]  nco_in_i,
  output logic [15:0]  nco_in_q,
  input  logic         nco_out_valid,
  input  logic [15:0]  nco_out_i,
  input  logic [15:0]  nco_out_q,

  output logic         tr_req,
  output logic [9:0]   tr_group,
  input  logic         tr_grant,
  input  logic         tr_rvalid,
  input  logic [127:0] tr_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  commit_index,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         busy,
  output logic [11:0]  track_index,
  output logic [63:0]  save_g0,
  output logic [63:0]  save_g1,
  output logic [63:0]  save_g2,
  output logic         loops_live
);

  localparam logic [31:0] HALF_CHIP = 32'h0080_0000;

  typedef enum logic [3:0] {
    IDLE,
    WAIT_CODE,
    RUN,
    DRAIN,
    LOOP_ABS,
    LOOP_MAG,
    LOOP_ERR,
    LOOP_STEP,
    LOOP_COMMIT
  } state_t;

  state_t state;

  // Loop state and checkpoint
  logic [31:0] code_phase;
  logic [31:0] code_rate;
  logic [31:0] code_start;
  logic [31:0] freq_int;
  logic [31:0] checkpoint_phase;
  logic [15:0] lock_count;
  logic        locked;
  logic        acquired;
  logic [7:0]  search_hyp;
  logic [15:0] blocks;
  logic [3:0]  kp_c;
  logic [3:0]  ki_c;
  logic [3:0]  kd;
  logic [3:0]  kr;

  // Code register
  logic         correlator_clk;
  logic         correlator_enable;
  logic         fill_active;
  logic [7:0]   fill_count;
  logic         code_chip;
  logic [255:0] code_chips;

  // Ring fetch
  logic [9:0]   fetch_group;
  logic [9:0]   commit_distance;
  logic         group_committed;
  logic         fetch_taken;
  logic         fetch_return;
  logic [1:0]   credits;
  logic [1:0]   in_flight;
  logic [127:0] group_buffer [2];
  logic         buffer_write;
  logic         buffer_read;
  logic [1:0]   buffer_count;

  // Sample feed
  logic         feed;
  logic         pop;
  logic [127:0] feed_group;
  logic [31:0]  feed_sample;
  logic [31:0]  code_phase_next;
  logic         block_end;
  logic [7:0]   early_index;
  logic [7:0]   late_index;
  logic         early_chip;
  logic         prompt_chip;
  logic         late_chip;
  logic [2:0]   pipe_valid;
  logic [2:0]   pipe_last;
  logic [2:0]   pipe_early;
  logic [2:0]   pipe_prompt;
  logic [2:0]   pipe_late;

  // Correlators
  logic               accumulate;
  logic signed [23:0] early_i;
  logic signed [23:0] early_q;
  logic signed [23:0] prompt_i;
  logic signed [23:0] prompt_q;
  logic signed [23:0] late_i;
  logic signed [23:0] late_q;

  // Loop update
  logic [23:0]        abs_early_i;
  logic [23:0]        abs_early_q;
  logic [23:0]        abs_late_i;
  logic [23:0]        abs_late_q;
  logic signed [23:0] carrier_error;
  logic               lock_ok;
  logic [24:0]        mag_early;
  logic [24:0]        mag_late;
  logic [31:0]        freq_next;
  logic signed [25:0] code_error;
  logic signed [31:0] carrier_error_wide;
  logic signed [31:0] code_error_wide;
  logic signed [31:0] correction;
  logic signed [31:0] freq_step;
  logic signed [31:0] nco_step;
  logic signed [31:0] rate_step;
  logic signed [31:0] correction_q;
  logic signed [31:0] rate_step_q;
  logic [15:0]        lock_count_next;
  logic [31:0]        search_code_start;
  logic [8:0]         bin_offset;
  logic [31:0]        search_freq;

  // Restore into the NCO in the same cycle
  assign nco_restore        = restore;
  assign nco_restored_phase = restore_g0[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loops_live <= 1'b0;
    else
      loops_live <= restore;
  end

  // Correlator clock gate
  assign correlator_enable = restore || start || fill_active || (state != IDLE);

  clock_gate u_correlator_gate (
    .clk         (clk),
    .enable      (correlator_enable),
    .test_enable (test_mode),
    .gclk        (correlator_clk)
  );

  // Code register fill after restore
  rdm_pn_gen u_code_gen (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (restore),
    .seed  (restore_g3[8:0]),
    .step  (fill_active),
    .chip  (code_chip)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_count  <= '0;
    end else if (restore) begin
      fill_active <= 1'b1;
      fill_count  <= '0;
    end else if (fill_active) begin
      fill_count <= fill_count + 8'd1;
      if (fill_count == 8'd255)
        fill_active <= 1'b0;
    end
  end

  // Chip t of the code ends up in bit t after 256 shifts
  always_ff @(posedge correlator_clk) begin
    if (fill_active)
      code_chips <= {code_chip, code_chips[255:1]};
  end

  // Ring fetch
  // A group may be read once all four of its samples are committed. The
  // writer stays within 2048 samples of the reader, so a distance of 512
  // groups is a full ring and not a reader ahead of the writer.
  assign commit_distance = commit_index[11:2] - fetch_group;
  assign group_committed = (commit_distance != 10'd0) && (commit_distance <= 10'd512);
  assign tr_req = (state != IDLE) && !hold && !freeze && !restore && (credits != 2'd0) && group_committed;
  assign tr_group = fetch_group;
  assign fetch_taken = tr_req && tr_grant;
  assign fetch_return = tr_rvalid && (in_flight != 2'd0);

  // A read still in flight at a restore or start is forgotten, and its data
  // is dropped, so it can never land in the buffer of the new run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= '0;
    else if (restore || start)
      in_flight <= '0;
    else
      in_flight <= in_flight + {1'b0, fetch_taken} - {1'b0, fetch_return};
  end

  always_ff @(posedge correlator_clk) begin
    if (fetch_return && (state != IDLE))
      group_buffer[buffer_write] <= tr_rdata;
  end

  // Sample feed
  assign feed = (state == RUN) && (buffer_count != 2'd0) && !freeze && !restore;
  assign pop = feed && (track_index[1:0] == 2'd3);
  assign feed_group = group_buffer[buffer_read];
  assign feed_sample = feed_group[32 * track_index[1:0] +: 32];

  assign nco_in_valid = feed;
  assign nco_in_i = feed_sample[15:0];
  assign nco_in_q = feed_sample[31:16];

  assign code_phase_next = code_phase + code_rate;
  assign block_end = (code_phase_next[31:30] != code_phase[31:30]);
  assign early_index = 8'((code_phase + HALF_CHIP) >> 24);
  assign late_index = 8'((code_phase - HALF_CHIP) >> 24);

  // Chips wait in step with the NCO's three-cycle latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_last  <= '0;
    end else if (freeze || restore) begin
      pipe_valid <= '0;
      pipe_last  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], feed};
      pipe_last  <= {pipe_last[1:0], feed && block_end};
    end
  end

  // The prompt chip is the early chip in the first half of a chip and the
  // late chip in the second, so two table reads cover all three.
  assign early_chip = code_chips[early_index];
  assign late_chip = code_chips[late_index];
  assign prompt_chip = code_phase[23] ? late_chip : early_chip;

  always_ff @(posedge clk) begin
    pipe_early  <= {pipe_early[1:0], early_chip};
    pipe_prompt <= {pipe_prompt[1:0], prompt_chip};
    pipe_late   <= {pipe_late[1:0], late_chip};
  end

  // Early, prompt and late correlators, chip 1 subtracts
  assign accumulate = nco_out_valid && pipe_valid[2] && ((state == RUN) || (state == DRAIN));

  always_ff @(posedge correlator_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i  <= '0;
      early_q  <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i   <= '0;
      late_q   <= '0;
    end else if (restore || start || (state == LOOP_ABS)) begin
      early_i  <= '0;
      early_q  <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i   <= '0;
      late_q   <= '0;
    end else if (accumulate) begin
      early_i  <= add_chip(early_i, nco_out_i, pipe_early[2]);
      early_q  <= add_chip(early_q, nco_out_q, pipe_early[2]);
      prompt_i <= add_chip(prompt_i, nco_out_i, pipe_prompt[2]);
      prompt_q <= add_chip(prompt_q, nco_out_q, pipe_prompt[2]);
      late_i   <= add_chip(late_i, nco_out_i, pipe_late[2]);
      late_q   <= add_chip(late_q, nco_out_q, pipe_late[2]);
    end
  end

  // Loop update pipeline
  assign carrier_error_wide = 32'(carrier_error);
  assign code_error_wide = 32'(code_error);
  assign correction = (code_error_wide <<< 8) >>> kd;
  assign freq_step = carrier_error_wide >>> ki_c;
  assign nco_step = carrier_error_wide >>> kp_c;
  assign rate_step = code_error_wide >>> kr;
  assign lock_count_next = !lock_ok ? 16'd0 : (lock_count == 16'hFFFF) ? lock_count : lock_count + 16'd1;

  always_ff @(posedge correlator_clk) begin
    if (state == LOOP_ABS) begin
      abs_early_i   <= absolute(early_i);
      abs_early_q   <= absolute(early_q);
      abs_late_i    <= absolute(late_i);
      abs_late_q    <= absolute(late_q);
      carrier_error <= prompt_i[23] ? -prompt_q : prompt_q;
      lock_ok       <= {1'b0, absolute(prompt_i)} > {absolute(prompt_q), 1'b0};
    end

    if (state == LOOP_MAG) begin
      mag_early <= magnitude(abs_early_i, abs_early_q);
      mag_late  <= magnitude(abs_late_i, abs_late_q);
      freq_next <= freq_int + freq_step;
    end

    if (state == LOOP_ERR)
      code_error <= $signed({1'b0, mag_early}) - $signed({1'b0, mag_late});

    if (state == LOOP_STEP) begin
      correction_q <= correction;
      rate_step_q  <= rate_step;
    end
  end

  // Search result at start
  assign search_code_start = {9'd0 - {3'd0, peak_hyp[7:2]}, 23'd0};
  assign bin_offset = {6'd0, peak_hyp[1:0], 1'b0} - 9'd3;
  assign search_freq = freq_int + {bin_offset, 23'd0};

  // Sequencing and loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      code_phase       <= '0;
      code_rate        <= '0;
      code_start       <= '0;
      freq_int         <= '0;
      nco_freq         <= '0;
      checkpoint_phase <= '0;
      lock_count       <= '0;
      locked           <= 1'b0;
      acquired         <= 1'b0;
      search_hyp       <= '0;
      blocks           <= '0;
      kp_c             <= '0;
      ki_c             <= '0;
      kd               <= '0;
      kr               <= '0;
      track_index      <= '0;
      fetch_group      <= '0;
      credits          <= '0;
      buffer_count     <= '0;
      buffer_write     <= 1'b0;
      buffer_read      <= 1'b0;
    end else if (restore) begin
      state            <= IDLE;
      checkpoint_phase <= restore_g0[31:0];
      freq_int         <= restore_g0[63:32];
      nco_freq         <= restore_g0[63:32];
      code_start       <= restore_g1[31:0];
      code_rate        <= restore_g1[63:32];
      lock_count       <= restore_g2[15:0];
      locked           <= restore_g2[16];
      acquired         <= restore_g2[17];
      search_hyp       <= restore_g2[25:18];
      blocks           <= restore_g2[47:32];
      kp_c             <= restore_g3[14:11];
      ki_c             <= restore_g3[18:15];
      kd               <= restore_g3[22:19];
      kr               <= restore_g3[26:23];
    end else if (freeze) begin
      state <= IDLE;
    end else if (start) begin
      state        <= WAIT_CODE;
      track_index  <= window_base;
      fetch_group  <= window_base[11:2];
      credits      <= 2'd2;
      buffer_count <= '0;
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      if (use_search) begin
        code_start <= search_code_start;
        code_phase <= search_code_start;
        freq_int   <= search_freq;
        nco_freq   <= search_freq;
        acquired   <= 1'b1;
        search_hyp <= peak_hyp;
      end else begin
        code_phase <= code_start;
      end
    end else begin
      // Fetch accounting
      if (fetch_taken)
        fetch_group <= fetch_group + 10'd1;
      credits <= credits + {1'b0, pop} - {1'b0, fetch_taken};
      buffer_count <= buffer_count + {1'b0, fetch_return} - {1'b0, pop};
      if (fetch_return)
        buffer_write <= !buffer_write;
      if (pop)
        buffer_read <= !buffer_read;

      // Code NCO
      if (feed) begin
        track_index <= track_index + 12'd1;
        code_phase  <= code_phase_next;
      end

      unique case (state)
        WAIT_CODE: begin
          if (!fill_active)
            state <= RUN;
        end
        RUN: begin
          if (feed && block_end)
            state <= DRAIN;
        end
        DRAIN: begin
          if (accumulate && pipe_last[2])
            state <= LOOP_ABS;
        end
        LOOP_ABS: begin
          state <= LOOP_MAG;
        end
        LOOP_MAG: begin
          state <= LOOP_ERR;
        end
        LOOP_ERR: begin
          nco_freq <= freq_next + nco_step;
          state    <= LOOP_STEP;
        end
        LOOP_STEP: begin
          state <= LOOP_COMMIT;
        end
        LOOP_COMMIT: begin
          code_phase       <= code_phase + correction_q;
          code_start       <= code_start + correction_q;
          code_rate        <= code_rate + rate_step_q;
          freq_int         <= freq_next;
          lock_count       <= lock_count_next;
          locked           <= (lock_count_next >= 16'd8);
          blocks           <= (blocks == 16'hFFFF) ? blocks : blocks + 16'd1;
          checkpoint_phase <= nco_phase;
          state            <= RUN;
        end
        default: begin
        end
      endcase
    end
  end

  // Outputs
  assign busy = (state != IDLE);
  assign save_g0 = {freq_int, checkpoint_phase};
  assign save_g1 = {code_rate, code_start};
  assign save_g2 = {16'd0, blocks, 6'd0, search_hyp, acquired, locked, lock_count};

  function automatic logic signed [23:0] add_chip(input logic signed [23:0] sum, input logic [15:0] value,
                                                  input logic chip);
    logic signed [23:0] term;
    term = 24'($signed(value));
    return chip ? sum - term : sum + term;
  endfunction

  function automatic logic [23:0] absolute(input logic signed [23:0] value);
    return value[23] ? -value : value;
  endfunction

  function automatic logic [24:0] magnitude(input logic [23:0] a, input logic [23:0] b);
    if (a >= b)
      return {1'b0, a} + {2'b00, b[23:1]};
    else
      return {1'b0, b} + {2'b00, a[23:1]};
  endfunction

endmodule
