// Early, prompt and late tracking with a Costas carrier loop and a delay-lock
// code loop, run in sample time over the capture ring from window sample 0.
// Samples go one per cycle at most through a registered hand-off into the
// carrier NCO while the code NCO picks the three chips. At every 64-chip
// block end the feed stops and, after one cycle that loads the operands, the
// loops update over ten steps, mostly through one shifter and one adder. The
// checkpoint registers all change in the last step, so a freeze always
// leaves the state after a whole block.
module rdm_track (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_state_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         hold,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,

  input  logic         restore,
  input  logic         restore_next,
  input  logic [63:0]  restore_g0,
  input  logic [63:0]  restore_g1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  restore_g2,
  input  logic [63:0]  restore_g3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         freeze,
  input  logic         start,
  input  logic         start_next,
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         nco_out_valid,
  /* verilator lint_on UNUSEDSIGNAL */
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

  typedef enum logic [2:0] {
    IDLE,
    WAIT_CODE,
    RUN,
    DRAIN,
    LOOP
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

  // Boundary registers and load selects
  logic        stop;
  logic        run_next;
  logic        step_next_ok;
  logic        restore_pick;
  logic        search_pick;
  logic        commit_pick;
  logic        nco_step_pick;
  logic [3:0]  freq_select;
  logic [3:0]  nco_select;
  logic [3:0]  checkpoint_select;
  logic [3:0]  start_select;
  logic [3:0]  rate_select;
  logic [1:0]  restore_load;
  logic [1:0]  search_load;
  logic [1:0]  start_load;
  logic [1:0]  run_load;
  logic [1:0]  commit_load;
  logic        phase_step_load;

  // Clock gates
  logic         correlator_enable;
  logic         accumulator_clk;
  logic         accumulator_enable;
  logic         loop_clk;
  logic         loop_enable;
  logic         operand_stale;
  logic         freq_clk;
  logic         nco_freq_clk;
  logic         checkpoint_clk;
  logic         start_clk;
  logic         rate_clk;
  logic         control_clk;
  logic         control_enable;
  logic         sample_clk;
  logic         sample_enable;
  logic         index_clk;
  logic         index_stale;
  logic         search_clk;
  logic         search_enable;
  logic         freq_loaded;
  logic [7:0]   peak_copy;

  // Code register
  logic         code_clk;
  logic         fill_active;
  logic [7:0]   fill_count;
  logic         code_chip;
  logic [255:0] code_chips;

  // Ring fetch
  logic [9:0]   fetch_group;
  logic [9:0]   commit_distance;
  logic         group_committed;
  logic         fetch_return;
  logic [1:0]   credits;
  logic [1:0]   in_flight;
  logic [1:0]   buffer_clk;
  logic [1:0]   buffer_load;
  logic [127:0] group_even;
  logic [127:0] group_odd;
  logic         buffer_write;
  logic         buffer_read;
  logic [1:0]   buffer_count;

  // Sample feed
  logic         feed;
  logic         pop;
  logic [127:0] feed_group;
  logic [31:0]  feed_sample;
  logic [31:0]  code_phase_next;
  logic [1:0]   block_quarter;
  logic         block_end;
  logic [7:0]   early_index;
  logic [7:0]   late_index;
  logic [7:0]   early_index_q;
  logic [7:0]   late_index_q;
  logic         second_half_q;
  logic         early_chip;
  logic         prompt_chip;
  logic         late_chip;
  logic [3:0]   pipe_valid;
  logic [3:0]   pipe_last;
  logic [2:0]   pipe_early;
  logic [2:0]   pipe_prompt;
  logic [2:0]   pipe_late;

  // Correlators
  logic               accumulate;
  logic               block_done;
  logic               clear;
  logic signed [23:0] early_i;
  logic signed [23:0] early_q;
  logic signed [23:0] prompt_i;
  logic signed [23:0] prompt_q;
  logic signed [23:0] late_i;
  logic signed [23:0] late_q;

  // Loop update
  logic               step_first;
  logic [7:0]         step;
  logic [23:0]        abs_a;
  logic [23:0]        abs_b;
  logic [23:0]        negate_a_in;
  logic [23:0]        negate_b_in;
  logic               negate_a;
  logic               negate_b;
  logic               negate_b_sign;
  logic [23:0]        negate_a_out;
  logic [23:0]        negate_b_out;
  logic [24:0]        mag_early;
  logic [24:0]        mag_late;
  logic signed [25:0] code_error;
  logic               lock_ok;
  logic [15:0]        lock_count_next;
  logic signed [31:0] shift_in;
  logic [3:0]         shift_amount;
  logic signed [31:0] shift_q;
  logic [31:0]        sum_operand;
  logic [31:0]        operand_q;
  logic [31:0]        sum;
  logic [31:0]        freq_next;
  logic [31:0]        code_start_next;

  // Rate step referred back to window sample 0
  logic [31:0]        fed_count;
  logic signed [25:0] rate_step;
  logic [31:0]        rate_word;
  logic [31:0]        fed_operand;
  logic [31:0]        rate_partial_0;
  logic [23:0]        rate_partial_1;
  logic [15:0]        rate_partial_2;
  logic [7:0]         rate_partial_3;
  logic [31:0]        rate_product;

  // Search result at start
  logic [8:0]  bin_offset;
  logic [8:0]  search_start_top;
  logic [31:0] search_code_start;
  logic [31:0] search_freq;

  // Restore into the NCO in the same cycle
  assign nco_restore        = restore;
  assign nco_restored_phase = restore_g0[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loops_live <= 1'b0;
    else
      loops_live <= restore;
  end

  // The freeze comes from the sequencer's strobe decode, so it is taken one
  // cycle late. A block that commits in that cycle still commits whole,
  // before the write-back and the record read the checkpoint.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stop <= 1'b0;
    else
      stop <= freeze;
  end

  // Clock gates
  assign correlator_enable = restore || start || fill_active || (state != IDLE);

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (fill_active),
    .test_enable (scan_en),
    .gclk        (code_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_buffer_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[b]),
      .test_enable (scan_en),
      .gclk        (buffer_clk[b])
    );
  end

  // Correlators and loop update, each gate with the correlator enable ANDed
  // into its own, so that these registers sit one gate deep in the tree
  assign accumulator_enable = clear || accumulate;
  assign loop_enable = step_first || (step != '0) || operand_stale;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (correlator_enable && accumulator_enable),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (correlator_enable && loop_enable),
    .test_enable (scan_en),
    .gclk        (loop_clk)
  );

  // Loop registers, each opened by its own hold select
  clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (!freq_select[3]),
    .test_enable (scan_en),
    .gclk        (freq_clk)
  );

  clock_gate u_nco_freq_gate (
    .clk         (clk),
    .enable      (!nco_select[3]),
    .test_enable (scan_en),
    .gclk        (nco_freq_clk)
  );

  clock_gate u_checkpoint_gate (
    .clk         (clk),
    .enable      (!checkpoint_select[3]),
    .test_enable (scan_en),
    .gclk        (checkpoint_clk)
  );

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (!start_select[3]),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (!rate_select[3]),
    .test_enable (scan_en),
    .gclk        (rate_clk)
  );

  // Lock and configuration group
  assign control_enable = restore_load[1] || search_load[1] || commit_load[1];

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // Code phase and NCO input
  // A search result load is also a start load
  assign sample_enable = feed || start_load[0] || phase_step_load;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  // The chip indices follow the code phase with one cycle of delay, so their
  // gate opens in the cycle after every code phase load. It resets open so
  // that the indices also load during reset and in the first cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      index_stale <= 1'b1;
    else
      index_stale <= sample_enable;
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_stale),
    .test_enable (scan_en),
    .gclk        (index_clk)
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
  always_ff @(posedge code_clk) begin
    code_chips <= {code_chip, code_chips[255:1]};
  end

  // Ring fetch
  // A group may be read once all four of its samples are committed. The
  // writer stays within 2048 samples of the reader, so a distance of 512
  // groups is a full ring and not a reader ahead of the writer.
  assign commit_distance = commit_index[11:2] - fetch_group;
  assign group_committed = (commit_distance != 10'd0) && (commit_distance <= 10'd512);
  assign tr_group = fetch_group;
  assign fetch_return = tr_rvalid && (in_flight != 2'd0);

  // The request is a register, so the ring's grant does not wait for the
  // credit and distance logic. It can be one cycle stale after a grant,
  // but the next tracking phase is four cycles away by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tr_req <= 1'b0;
    else if (restore_load[0] || start_load[1] || stop || freeze)
      tr_req <= 1'b0;
    else
      tr_req <= (state != IDLE) && !tr_grant && (credits != 2'd0) && group_committed;
  end

  // A read still in flight at a restore or start is forgotten, and its data
  // is dropped, so it can never land in the buffer of the new run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= '0;
    else if (restore || start)
      in_flight <= '0;
    else
      in_flight <= in_flight + {1'b0, tr_grant} - {1'b0, fetch_return};
  end

  assign buffer_load[0] = fetch_return && !buffer_write;
  assign buffer_load[1] = fetch_return && buffer_write;

  always_ff @(posedge buffer_clk[0]) begin
    group_even <= tr_rdata;
  end

  always_ff @(posedge buffer_clk[1]) begin
    group_odd <= tr_rdata;
  end

  // Sample feed
  // A restore always comes five cycles after the freeze that stopped the
  // feed, so the feed does not wait for it.
  assign feed = (state == RUN) && (buffer_count != 2'd0) && !stop;
  assign pop = feed && (track_index[1:0] == 2'd3);
  assign feed_group = buffer_read ? group_odd : group_even;
  assign feed_sample = feed_group[32 * track_index[1:0] +: 32];

  assign code_phase_next = code_phase + code_rate;
  // A block ends when the phase enters the 64-chip quarter after the block's
  // own. A late correction can move the phase back over the boundary just
  // passed, and crossing it again must not end another block.
  assign block_end = (code_phase_next[31:30] == block_quarter + 2'd1);
  assign early_index = code_phase[31:24] + {7'd0, code_phase[23]};
  assign late_index = code_phase[31:24] - {7'd0, ~code_phase[23]};

  // The prompt chip is the early chip in the first half of a chip and the
  // late chip in the second, so two table reads cover all three. The chip
  // indices are registered ahead of the 256-way reads, and that register
  // stands for the first stage of the chip pipe.
  always_ff @(posedge index_clk) begin
    early_index_q <= early_index;
    late_index_q  <= late_index;
    second_half_q <= code_phase[23];
  end

  assign early_chip = code_chips[early_index_q];
  assign late_chip = code_chips[late_index_q];
  assign prompt_chip = second_half_q ? late_chip : early_chip;

  // Registered hand-off to the NCO, whose output follows three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      nco_in_valid <= 1'b0;
    else
      nco_in_valid <= feed;
  end

  always_ff @(posedge sample_clk) begin
    if (feed) begin
      nco_in_i <= feed_sample[15:0];
      nco_in_q <= feed_sample[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_last  <= '0;
    end else if (stop || restore) begin
      pipe_valid <= '0;
      pipe_last  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], feed};
      pipe_last  <= {pipe_last[2:0], feed && block_end};
    end
  end

  always_ff @(posedge clk) begin
    pipe_early  <= {pipe_early[1:0], early_chip};
    pipe_prompt <= {pipe_prompt[1:0], prompt_chip};
    pipe_late   <= {pipe_late[1:0], late_chip};
  end

  // Early, prompt and late correlators, chip 1 subtracts. Every fed sample
  // leaves the NCO exactly when its pipe stage does, so the pipe alone
  // qualifies the sum.
  assign accumulate = pipe_valid[3];
  assign block_done = pipe_valid[3] && pipe_last[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear <= 1'b0;
    else
      clear <= restore || start || step[2];
  end

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i  <= '0;
      early_q  <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i   <= '0;
      late_q   <= '0;
    end else if (clear) begin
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

  // Loop update steps
  // first: negator operands for step 0
  // 0: |E_i|, |E_q|
  // 1: mag(E); |L_i|, |L_q|
  // 2: mag(L); |P_i|, carrier error
  // 3: code error; |P_q|; shift by ki_c
  // 4: lock test; new f; shift by kp_c; rate step
  // 5: NCO frequency; shift by kd; partial products of N times rate step
  // 6: code phase; N times rate step
  // 7: new code start; shift by kr
  // 8: code rate and commit of the checkpoint
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_first <= 1'b0;
      step       <= '0;
    end else if (stop || restore) begin
      step_first <= 1'b0;
      step       <= '0;
    end else begin
      step_first <= (state == DRAIN) && block_done;
      step       <= {step[6:0], step_first};
    end
  end

  // Two conditional negators serve every absolute value. Their operands and
  // signs are loaded a step ahead, so each negator starts at flops. Step 3
  // takes |P_q|, which equals the absolute carrier error in 24 bits for
  // every P_q.
  always_ff @(posedge loop_clk) begin
    if (step_first) begin
      negate_a_in   <= early_i;
      negate_b_in   <= early_q;
      negate_b_sign <= early_q[23];
    end else if (step[0]) begin
      negate_a_in   <= late_i;
      negate_b_in   <= late_q;
      negate_b_sign <= late_q[23];
    end else if (step[1]) begin
      negate_a_in   <= prompt_i;
      negate_b_in   <= prompt_q;
      negate_b_sign <= prompt_i[23];
    end else if (step[2]) begin
      negate_b_sign <= prompt_q[23];
    end
  end

  assign negate_a = negate_a_in[23];
  assign negate_b = negate_b_sign;
  assign negate_a_out = negate_a ? -negate_a_in : negate_a_in;
  assign negate_b_out = negate_b ? -negate_b_in : negate_b_in;

  // One shifter and one adder for the 32-bit loop state. The shifter input
  // and amount are also loaded a step ahead.
  always_ff @(posedge loop_clk) begin
    if (step[2]) begin
      shift_in     <= 32'($signed(negate_b_out));
      shift_amount <= ki_c;
    end else if (step[3]) begin
      shift_amount <= kp_c;
    end else if (step[4]) begin
      shift_in     <= 32'(code_error) <<< 8;
      shift_amount <= kd;
    end else if (step[6]) begin
      shift_in     <= 32'(code_error);
      shift_amount <= kr;
    end
  end

  // The adder's first operand is chosen a step ahead and registered, so the
  // carry chain starts at a flop and not behind the step decode.
  always_comb begin
    sum_operand = code_rate;
    if (step[3])
      sum_operand = freq_int;
    else if (step[4])
      sum_operand = sum;
    else if (step[5])
      sum_operand = code_phase;
    else if (step[6])
      sum_operand = code_start;
  end

  // Outside the steps the operand follows the code rate. Its gate therefore
  // stays open from every code rate load or operand step until the
  // correlator enable has been high once, and it resets open because operand_q has
  // no reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      operand_stale <= 1'b1;
    else
      operand_stale <= !rate_select[3] || (step[6:3] != '0) || (operand_stale && !correlator_enable);
  end

  always_ff @(posedge loop_clk) begin
    operand_q <= sum_operand;
  end

  assign sum = operand_q + shift_q;

  always_ff @(posedge loop_clk) begin
    if (step[0] || step[1] || step[2]) begin
      abs_a <= negate_a_out;
    end
    if (step[0] || step[1] || step[3]) begin
      abs_b <= negate_b_out;
    end
    if (step[1]) begin
      mag_early <= magnitude(abs_a, abs_b);
    end
    if (step[2]) begin
      mag_late <= magnitude(abs_a, abs_b);
    end
    if (step[3]) begin
      code_error <= $signed({1'b0, mag_early}) - $signed({1'b0, mag_late});
    end
    if (step[4]) begin
      lock_ok   <= {1'b0, abs_a} > {abs_b, 1'b0};
      freq_next <= sum;
    end
    if (step[7]) begin
      code_start_next <= sum - rate_product;
    end
    if (step[3] || step[4] || step[5] || step[7]) begin
      shift_q <= shift_in >>> shift_amount;
    end
  end

  // code_start follows the code NCO referred back to window sample 0. The
  // rate step changes the phase of all N samples fed so far, so N times the
  // step comes off code_start. The low 32 bits of the product are built from
  // one byte of N at a time over steps 5 and 6.
  always_ff @(posedge clk) begin
    if (search_load[0] || start_load[0])
      fed_count <= '0;
    else if (feed && run_load[0])
      fed_count <= fed_count + 32'd1;
  end

  // The count moves with every fed sample, so the multipliers see it only in
  // step 5 and stay still while the feed runs
  assign fed_operand = fed_count & {32{step[5]}};
  assign rate_word = 32'(rate_step);

  always_ff @(posedge loop_clk) begin
    if (step[4]) begin
      rate_step <= code_error >>> kr;
    end
    if (step[5]) begin
      rate_partial_0 <= fed_operand[7:0] * rate_word;
      rate_partial_1 <= fed_operand[15:8] * rate_word[23:0];
      rate_partial_2 <= fed_operand[23:16] * rate_word[15:0];
      rate_partial_3 <= fed_operand[31:24] * rate_word[7:0];
    end
    if (step[6]) begin
      rate_product <= rate_partial_0 + {rate_partial_1, 8'd0} + {rate_partial_2, 16'd0} + {rate_partial_3, 24'd0};
    end
  end

  assign lock_count_next = !lock_ok ? 16'd0 : (lock_count == 16'hFFFF) ? lock_count : lock_count + 16'd1;

  // Search result at start
  assign bin_offset = {6'd0, peak_hyp[1:0], 1'b0} - 9'd3;
  assign search_start_top = 9'd0 - {3'd0, peak_hyp[7:2]};

  // Both values follow their inputs every cycle, so the start pulse only
  // selects registers. The peak and f are steady for many cycles before it.
  // Their gate opens in every cycle in which the peak differs from its copy
  // of one cycle ago, and in the cycle after a load of f. freq_loaded resets
  // high, so the values also follow during reset and in the first cycle
  // after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_loaded <= 1'b1;
      peak_copy   <= '0;
    end else begin
      freq_loaded <= !freq_select[3];
      peak_copy   <= peak_hyp;
    end
  end

  assign search_enable = freq_loaded || (peak_hyp != peak_copy);

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_code_start <= {search_start_top, 23'd0};
    search_freq       <= {freq_int[31:23] + bin_offset, freq_int[22:0]};
  end

  // Load selects, registered from the next-cycle restore, freeze and start.
  // They keep the restore > freeze > start > loop-step priority but reach
  // every loop register as one-hot flops of its own, with hold as a select
  // too, because the decoded priority fanned out to every loop register
  // missed the cycle. keep stops synthesis from merging the copies.
  assign run_next = !restore_next && !freeze && !start_next;
  assign step_next_ok = run_next && !stop && !restore;
  assign restore_pick = restore_next;
  assign search_pick = start_next && use_search && !restore_next && !freeze;
  assign commit_pick = step[7] && step_next_ok;
  assign nco_step_pick = step[4] && step_next_ok;

  // Select order: restore, search result, loop step, hold
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      freq_select <= 4'b1000;
    else
      freq_select <= one_hot(restore_pick, search_pick, commit_pick);
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      nco_select <= 4'b1000;
    else
      nco_select <= one_hot(restore_pick, search_pick, nco_step_pick);
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checkpoint_select <= 4'b1000;
    else
      checkpoint_select <= one_hot(restore_pick, 1'b0, commit_pick);
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_select <= 4'b1000;
    else
      start_select <= one_hot(restore_pick, search_pick, commit_pick);
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rate_select <= 4'b1000;
    else
      rate_select <= one_hot(restore_pick, 1'b0, commit_pick);
  end

  // Control (0) and lock (1) groups
  for (genvar group = 0; group < 2; group++) begin : g_load_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restore_load[group] <= 1'b0;
        search_load[group]  <= 1'b0;
        commit_load[group]  <= 1'b0;
      end else begin
        restore_load[group] <= restore_pick;
        search_load[group]  <= search_pick;
        commit_load[group]  <= commit_pick;
      end
    end
  end

  // Start and run selects for the code phase (0) and the control group (1)
  for (genvar group = 0; group < 2; group++) begin : g_run_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_load[group] <= 1'b0;
        run_load[group]   <= 1'b0;
      end else begin
        start_load[group] <= start_next && !restore_next && !freeze;
        run_load[group]   <= run_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_step_load <= 1'b0;
    else
      phase_step_load <= step[5] && step_next_ok;
  end

  // Carrier and code loop registers
  // The loop state is cleared by rst_n alone. The sequencer may still write
  // it back and record it in the swap that a datapath reset stops, and the
  // load selects hold it while the datapath is in reset.
  always_ff @(posedge freq_clk or negedge rst_state_n) begin
    if (!rst_state_n)
      freq_int <= '0;
    else
      freq_int <= pick(freq_select, restore_g0[63:32], search_freq, freq_next, freq_int);
  end

  always_ff @(posedge nco_freq_clk or negedge rst_n) begin
    if (!rst_n)
      nco_freq <= '0;
    else
      nco_freq <= pick(nco_select, restore_g0[63:32], search_freq, sum, nco_freq);
  end

  always_ff @(posedge checkpoint_clk or negedge rst_state_n) begin
    if (!rst_state_n)
      checkpoint_phase <= '0;
    else
      checkpoint_phase <= pick(checkpoint_select, restore_g0[31:0], '0, nco_phase, checkpoint_phase);
  end

  always_ff @(posedge start_clk or negedge rst_state_n) begin
    if (!rst_state_n)
      code_start <= '0;
    else
      code_start <= pick(start_select, restore_g1[31:0], search_code_start, code_start_next, code_start);
  end

  always_ff @(posedge rate_clk or negedge rst_state_n) begin
    if (!rst_state_n)
      code_rate <= '0;
    else
      code_rate <= pick(rate_select, restore_g1[63:32], '0, sum, code_rate);
  end

  // Lock, block count and configuration
  always_ff @(posedge control_clk or negedge rst_state_n) begin
    if (!rst_state_n) begin
      lock_count <= '0;
      locked     <= 1'b0;
      acquired   <= 1'b0;
      search_hyp <= '0;
      blocks     <= '0;
      kp_c       <= '0;
      ki_c       <= '0;
      kd         <= '0;
      kr         <= '0;
    end else if (restore_load[1]) begin
      lock_count <= restore_g2[15:0];
      locked     <= restore_g2[16];
      acquired   <= restore_g2[17];
      search_hyp <= restore_g2[25:18];
      blocks     <= restore_g2[47:32];
      kp_c       <= restore_g3[14:11];
      ki_c       <= restore_g3[18:15];
      kd         <= restore_g3[22:19];
      kr         <= restore_g3[26:23];
    end else if (search_load[1]) begin
      acquired   <= 1'b1;
      search_hyp <= peak_hyp;
    end else if (commit_load[1]) begin
      lock_count <= lock_count_next;
      locked     <= (lock_count_next >= 16'd8);
      blocks     <= (blocks == 16'hFFFF) ? blocks : blocks + 16'd1;
    end
  end

  // Code NCO. The loop correction in step 6 wins over a fed sample.
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n)
      code_phase <= '0;
    else if (search_load[0])
      code_phase <= search_code_start;
    else if (start_load[0])
      code_phase <= code_start;
    else if (phase_step_load)
      code_phase <= sum;
    else if (feed && run_load[0])
      code_phase <= code_phase_next;
  end

  // Block quarter. A correction that moves the phase on also moves the
  // quarter, so that the next block stays whole.
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n)
      block_quarter <= '0;
    else if (search_load[0])
      block_quarter <= search_code_start[31:30];
    else if (start_load[0])
      block_quarter <= code_start[31:30];
    else if (phase_step_load) begin
      if (!shift_q[31])
        block_quarter <= sum[31:30];
    end else if (feed && run_load[0] && block_end)
      block_quarter <= block_quarter + 2'd1;
  end

  // Sequencing and ring fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      track_index  <= '0;
      fetch_group  <= '0;
      credits      <= '0;
      buffer_count <= '0;
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
    end else if (restore_load[0] || stop) begin
      state <= IDLE;
    end else if (start_load[1]) begin
      state        <= WAIT_CODE;
      track_index  <= window_base;
      fetch_group  <= window_base[11:2];
      credits      <= 2'd2;
      buffer_count <= '0;
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
    end else if (run_load[1]) begin
      if (tr_grant)
        fetch_group <= fetch_group + 10'd1;
      credits <= credits + {1'b0, pop} - {1'b0, tr_grant};
      buffer_count <= buffer_count + {1'b0, fetch_return} - {1'b0, pop};
      if (fetch_return)
        buffer_write <= !buffer_write;
      if (pop)
        buffer_read <= !buffer_read;
      if (feed)
        track_index <= track_index + 12'd1;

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
          if (block_done)
            state <= LOOP;
        end
        default: begin
        end
      endcase

      // Loop steps only run in LOOP, so they need no state decode
      if (commit_load[0])
        state <= RUN;
    end
  end

  // Outputs
  assign busy = (state != IDLE);
  assign save_g0 = {freq_int, checkpoint_phase};
  assign save_g1 = {code_rate, code_start};
  assign save_g2 = {16'd0, blocks, 6'd0, search_hyp, acquired, locked, lock_count};

  function automatic logic [3:0] one_hot(input logic restore_word, input logic search_word, input logic step_word);
    return {!(restore_word || search_word || step_word), step_word, search_word, restore_word};
  endfunction

  function automatic logic [31:0] pick(input logic [3:0] select, input logic [31:0] restore_word,
                                       input logic [31:0] search_word, input logic [31:0] step_word,
                                       input logic [31:0] hold_word);
    return ({32{select[0]}} & restore_word) | ({32{select[1]}} & search_word) |
           ({32{select[2]}} & step_word) | ({32{select[3]}} & hold_word);
  endfunction

  function automatic logic signed [23:0] add_chip(input logic signed [23:0] total, input logic [15:0] value,
                                                  input logic chip);
    logic signed [23:0] term;
    term = 24'($signed(value));
    return chip ? total - term : total + term;
  endfunction

  function automatic logic [24:0] magnitude(input logic [23:0] a, input logic [23:0] b);
    if (a >= b)
      return {1'b0, a} + {2'b00, b[23:1]};
    else
      return {1'b0, b} + {2'b00, a[23:1]};
  endfunction

endmodule
