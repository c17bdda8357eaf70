// Sample front end: ADC capture, clock-domain FIFO and integrate-and-dump
// decimation. The adc_clk side registers the pads, synchronizes the slot
// strobe, numbers its rises and writes each sample into the FIFO with the
// number of the last rise counted. The clk side sums D popped samples into a
// decimated sample, and the first marked entry that holds the rise of the
// slot strobe that the sequencer accepted last restarts that sum.
module rdm_frontend (
  input  logic        adc_clk,
  input  logic        rst_adc_n,
  input  logic        adc_valid,
  input  logic [23:0] adc_data,
  input  logic        slot_strobe,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  decim,
  input  logic        strobe_rise,
  input  logic        strobe_accept,
  input  logic        marks_pending,
  output logic        mark_restart,
  output logic        samp_valid,
  output logic [15:0] samp_i,
  output logic [15:0] samp_q,
  output logic        samp_mark,
  output logic        samp_cut,
  output logic [15:0] mark_count,
  output logic        fe_overflow
);

  logic        capture_valid;
  logic [23:0] capture_data;
  logic        fifo_full;
  logic        fifo_write;
  logic        overflow_toggle;
  logic        strobe_sync;
  logic        strobe_seen;
  logic        strobe_edge;
  logic        mark_held;
  logic        capture_mark;
  logic [7:0]  rise_count;
  logic [7:0]  rise_next;
  logic [7:0]  rise_gray;

  logic        fifo_empty;
  logic        pop_clk;
  logic        sum_clk;
  logic [32:0] fifo_data;
  logic        pop_valid;
  logic [32:0] pop_data;
  logic        pop_mark;
  logic        entry_marked;
  logic [7:0]  entry_rise;
  logic [7:0]  entry_lead;
  logic        fresh;
  logic        fresh_restart;
  logic [7:0]  counted_gray;
  logic [7:0]  counted;
  logic [7:0]  counted_last;
  logic [7:0]  seen_count;
  logic [7:0]  seen_next;
  logic [7:0]  count_lag;
  logic [4:0]  quiet_age;
  logic        realign;
  logic [7:0]  target_rise;
  logic [7:0]  target_behind;
  logic        target_owed;
  logic        target_far;
  logic [15:0] adc_count;
  logic        overflow_sync;
  logic        overflow_seen;

  logic [3:0]  decim_norm;
  logic [3:0]  group_size;
  logic [3:0]  group_size_q;
  logic [3:0]  group_count;
  logic [3:0]  group_position;
  logic        group_last;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] acc_i;
  logic [15:0] acc_q;
  logic        group_mark;
  logic        carry_mark;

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

  // Slot marks
  // Every strobe rise is counted at the adc_clk edge where the synchronized
  // strobe goes high, and the sample captured there is marked. A rise that
  // meets a low valid or a full FIFO leaves its mark held for the next
  // sample written. Each entry carries the count so far, so the clk side can
  // tell which rises an entry's mark stands for however many wait for it.
  // The first sample after a reset is marked too, for a slot strobe that
  // came during it.
  sync_2ff #(.WIDTH(1)) u_mark_sync (
    .clk   (adc_clk),
    .rst_n (rst_adc_n),
    .d     (slot_strobe),
    .q     (strobe_sync)
  );

  assign fifo_write   = capture_valid && !fifo_full;
  assign strobe_edge  = strobe_sync && !strobe_seen;
  assign capture_mark = mark_held || strobe_edge;
  assign rise_next    = rise_count + {7'd0, strobe_edge};

  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      strobe_seen <= 1'b0;
      mark_held   <= 1'b1;
      rise_count  <= '0;
      rise_gray   <= '0;
    end else begin
      strobe_seen <= strobe_sync;
      mark_held   <= capture_mark && !fifo_write;
      rise_count  <= rise_next;
      rise_gray   <= rise_next ^ (rise_next >> 1);
    end
  end

  rdm_async_fifo #(.WIDTH(33), .ADDR_BITS(3)) u_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (rst_adc_n),
    .scan_en  (scan_en),
    .wr_en    (capture_valid),
    .wr_data  ({capture_mark, rise_next, capture_data}),
    .full     (fifo_full),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_en    (1'b1),
    .rd_data  (fifo_data),
    .empty    (fifo_empty)
  );

  // Rise count on the clk side, Gray coded because it steps by one
  sync_2ff #(.WIDTH(8)) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rise_gray),
    .q     (counted_gray)
  );

  always_comb begin
    counted[7] = counted_gray[7];
    for (int i = 6; i >= 0; i--) begin
      counted[i] = counted[i + 1] ^ counted_gray[i];
    end
  end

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

  clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (!fifo_empty),
    .test_enable (scan_en),
    .gclk        (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    if (!fifo_empty)
      pop_data <= fifo_data;
  end

  // Accepted strobe's rise
  // The clk side numbers the rises that the sequencer sees as the adc_clk
  // side does, so the strobe accepted last is known by the number that its
  // mark will carry. Only the first marked entry at or past that number
  // restarts decimation. After a reset the clk side numbers no rise until
  // the first entry is popped and then takes the count that entry carries,
  // because that entry stands for every rise seen before it, and the two
  // resets let go at different times (a rise just after the clk side's
  // release can fall before the adc_clk side's). A rise that the adc_clk
  // side never counts (adc_clk stopped), or counts after the first entry
  // that the clk side folded it into, still leaves the counts apart.
  // After 32 cycles with no rise on either side we take the adc_clk count
  // and drop a mark still owed, so that a mark that never comes cannot
  // shift a later window. Once 64 rises have followed that strobe, every
  // entry still in the FIFO was written after its rise, so the next marked
  // one restarts whatever its number, which keeps the comparison clear of
  // the wrap.
  assign count_lag = seen_count - counted;
  assign target_behind = seen_count - target_rise;
  assign realign   = (quiet_age == 5'd31);

  always_comb begin
    if (fresh)
      seen_next = pop_valid ? entry_rise + {7'd0, strobe_rise} : '0;
    else
      seen_next = (realign ? counted : seen_count) + {7'd0, strobe_rise};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_last <= '0;
      seen_count   <= '0;
      quiet_age    <= '0;
      target_rise  <= '0;
      target_owed  <= 1'b0;
      target_far   <= 1'b0;
    end else begin
      counted_last <= counted;
      seen_count   <= seen_next;
      if (strobe_rise || counted != counted_last || count_lag == 8'd0 || realign) begin
        quiet_age <= '0;
      end else begin
        quiet_age <= quiet_age + 5'd1;
      end
      if (strobe_accept) begin
        target_rise <= seen_next;
        target_owed <= 1'b1;
        target_far  <= 1'b0;
      end else begin
        if (pop_mark || realign) begin
          target_owed <= 1'b0;
        end
        if (target_behind[6]) begin
          target_far <= 1'b1;
        end
      end
    end
  end

  // Marked entries
  // After a reset the first entry popped carries the reset's mark. It
  // stands for every strobe seen before, and it restarts when the sequencer
  // still owes a mark.
  assign entry_marked  = pop_valid && pop_data[32];
  assign entry_rise    = pop_data[31:24];
  assign entry_lead    = entry_rise - target_rise;
  assign fresh_restart = fresh && entry_marked && marks_pending;
  assign pop_mark      = fresh ? fresh_restart : (entry_marked && target_owed && (target_far || !entry_lead[7]));
  assign mark_restart  = pop_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fresh <= 1'b1;
    else if (pop_valid)
      fresh <= 1'b0;
  end

  // Integrate and dump
  // D is taken when the first ADC sample of a decimated sample arrives, so a
  // DECIM write changes the output rate only at a dump boundary. A restarting
  // entry always begins a decimated sample and drops the partial sum. When
  // that sum belonged to a marked group, the cut mark is still reported, so
  // that the sequencer's count of marks stays paired with its strobes.
  assign decim_norm = (decim == 4'd0) ? 4'd1 : decim;
  assign group_position = pop_mark ? 4'd0 : group_count;
  assign group_size = (group_position == 4'd0) ? decim_norm : group_size_q;
  assign group_last = (group_position == group_size - 4'd1);
  assign carry_mark = pop_mark || (group_mark && group_count != 4'd0);
  assign sample_i = {{4{pop_data[11]}}, pop_data[11:0]};
  assign sample_q = {{4{pop_data[23]}}, pop_data[23:12]};
  assign sum_i = pop_mark ? sample_i : acc_i + sample_i;
  assign sum_q = pop_mark ? sample_q : acc_q + sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samp_valid <= 1'b0;
      samp_mark  <= 1'b0;
      samp_cut   <= 1'b0;
    end else begin
      samp_valid <= pop_valid && group_last;
      samp_mark  <= pop_valid && group_last && carry_mark;
      samp_cut   <= pop_mark && group_mark && (group_count != 4'd0);
    end
  end

  // The sums, the output sample and the entry counts change only for a
  // popped entry
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pop_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_size_q <= 4'd1;
      group_count  <= 4'd0;
      group_mark   <= 1'b0;
      acc_i        <= '0;
      acc_q        <= '0;
      samp_i       <= '0;
      samp_q       <= '0;
    end else if (pop_valid) begin
      group_size_q <= group_size;
      group_mark   <= carry_mark;
      if (group_last) begin
        samp_i      <= sum_i;
        samp_q      <= sum_q;
        acc_i       <= '0;
        acc_q       <= '0;
        group_count <= 4'd0;
      end else begin
        acc_i       <= sum_i;
        acc_q       <= sum_q;
        group_count <= group_position + 4'd1;
      end
    end
  end

  // Entry count and the count of the last marked entry
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_count  <= '0;
      mark_count <= '0;
    end else if (pop_valid) begin
      adc_count <= adc_count + 16'd1;
      if (pop_mark) begin
        mark_count <= adc_count;
      end
    end
  end

endmodule
