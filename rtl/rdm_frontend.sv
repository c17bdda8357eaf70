// Sample front end: ADC capture, clock-domain FIFO and integrate-and-dump
// decimation. The adc_clk side registers the pads, synchronizes the slot
// strobe and writes each sample into the FIFO with a count of the strobe
// rises whose mark it carries. The clk side sums D popped samples into a
// decimated sample, and a marked entry that holds a slot strobe that the
// sequencer accepted restarts that sum.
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
  output logic        fresh_restart,
  output logic [1:0]  marks_merged,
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
  logic [2:0]  marks_held;
  logic [2:0]  capture_marks;

  logic        fifo_empty;
  logic        pop_clk;
  logic        sum_clk;
  logic [26:0] fifo_data;
  logic        pop_valid;
  logic [26:0] pop_data;
  logic        pop_mark;
  logic        entry_marked;
  logic        fresh;
  logic [3:0]  verdicts;
  logic [3:0]  verdicts_next;
  logic [2:0]  verdict_count;
  logic [2:0]  count_next;
  logic [2:0]  take_count;
  logic [3:0]  take_mask;
  logic [3:0]  taken_accepts;
  logic [2:0]  accepts_taken;
  logic [7:0]  verdict_age;
  logic        verdict_take;
  logic        verdict_push;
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
  // A strobe rise marks the sample captured at the edge where the
  // synchronized strobe goes high. Rises are counted in marks_held until a
  // sample is written, so that a low valid or a full FIFO loses none, and
  // the written entry carries the count. The first sample after a reset is
  // marked too, for a slot strobe that came during it.
  sync_2ff #(.WIDTH(1)) u_mark_sync (
    .clk   (adc_clk),
    .rst_n (rst_adc_n),
    .d     (slot_strobe),
    .q     (strobe_sync)
  );

  assign fifo_write    = capture_valid && !fifo_full;
  assign strobe_edge   = strobe_sync && !strobe_seen;
  assign capture_marks = (marks_held == 3'd7) ? 3'd7 : marks_held + {2'd0, strobe_edge};

  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      strobe_seen <= 1'b0;
      marks_held  <= 3'd1;
    end else begin
      strobe_seen <= strobe_sync;
      marks_held  <= fifo_write ? 3'd0 : capture_marks;
    end
  end

  rdm_async_fifo #(.WIDTH(27), .ADDR_BITS(3)) u_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (rst_adc_n),
    .scan_en  (scan_en),
    .wr_en    (capture_valid),
    .wr_data  ({capture_marks, capture_data}),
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

  // Strobe verdicts
  // The sequencer sees every slot strobe that makes a mark, at least two
  // cycles before its marked entry is popped, and queues one verdict for
  // each: accepted or not. A marked entry takes the oldest verdicts, one for
  // each strobe rise that it carries, so a strobe that was ignored or lost
  // in a swap never takes an accepted one's place. The entry restarts
  // decimation when any verdict it took was accepted, and every accepted
  // verdict past the first is reported in marks_merged, so that the
  // sequencer settles those marks too. After a reset the verdicts are queued
  // only from the cycle in which the first entry is popped. That entry
  // carries the mark of the reset, which stands for every strobe seen
  // before, and it restarts when the sequencer still owes a mark. A verdict
  // left waiting for 255 cycles is dropped with the rest.
  assign entry_marked  = pop_valid && (pop_data[26:24] != 3'd0);
  assign take_count    = (pop_data[26:24] < verdict_count) ? pop_data[26:24] : verdict_count;
  assign take_mask     = ~(4'hF << take_count);
  assign taken_accepts = verdicts & take_mask;
  assign accepts_taken = 3'(taken_accepts[0]) + 3'(taken_accepts[1]) + 3'(taken_accepts[2]) +
                         3'(taken_accepts[3]);
  assign verdict_take  = entry_marked && !fresh && (verdict_count != 3'd0);
  assign verdict_push  = strobe_rise && (!fresh || pop_valid);
  assign fresh_restart = fresh && entry_marked && marks_pending;
  assign pop_mark      = fresh ? fresh_restart : (verdict_take && taken_accepts != 4'd0);

  always_comb begin
    verdicts_next = verdicts;
    count_next = verdict_count;
    if (verdict_take) begin
      verdicts_next = verdicts >> take_count;
      count_next = verdict_count - take_count;
    end
    if (verdict_push) begin
      if (count_next == 3'd4) begin
        verdicts_next = {strobe_accept, verdicts_next[3:1]};
      end else begin
        verdicts_next[count_next[1:0]] = strobe_accept;
        count_next = count_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh         <= 1'b1;
      verdicts      <= '0;
      verdict_count <= '0;
      verdict_age   <= '0;
      marks_merged  <= '0;
    end else begin
      marks_merged <= (pop_mark && !fresh && accepts_taken > 3'd1) ? 2'(accepts_taken - 3'd1) : 2'd0;
      if (pop_valid) begin
        fresh <= 1'b0;
      end
      if (verdict_push || verdict_take || verdict_count == 3'd0) begin
        verdict_age <= '0;
      end else if (verdict_age != 8'hFF) begin
        verdict_age <= verdict_age + 8'd1;
      end
      if (verdict_age == 8'hFF && !verdict_push && !verdict_take) begin
        verdict_count <= '0;
      end else begin
        verdicts      <= verdicts_next;
        verdict_count <= count_next;
      end
    end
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
