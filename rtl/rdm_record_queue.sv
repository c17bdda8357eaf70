// Four-entry queue of 128-bit measurement records with a registered read port.
// A read takes two cycles: each entry's word is selected beside the entry,
// then the head's word is taken together with the head select of the same
// cycle, so a record pushed during the read is either whole or absent.
module rdm_record_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  input  logic [1:0]   read_word,
  output logic [31:0]  head_word,
  output logic [2:0]   count,
  output logic         pushed,
  output logic         dropped
);

  logic [1:0]  read_ptr;
  logic [1:0]  write_ptr;
  logic        do_pop;
  logic        do_push;
  logic [3:0][31:0] entry_word;
  logic [3:0]  head_select;
  logic [3:0]  head_select_next;
  logic        head_valid;
  logic [3:0]  word_load;
  logic        head_load;
  logic        head_clk;

  // A pop frees its entry in the same cycle, so a full queue still takes
  // a record that arrives with the read of RECORD3. Only a read that
  // returned a record may pop, because a push after its snapshot would
  // otherwise be removed unseen.
  assign do_pop = pop && head_valid && (count != 3'd0);
  assign do_push = push && (count != 3'd4 || do_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      pushed <= 1'b0;
      dropped <= 1'b0;
    end else begin
      pushed <= do_push;
      dropped <= push && !do_push;
      if (do_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (do_push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      count <= count + {2'd0, do_push} - {2'd0, do_pop};
    end
  end

  // Entries and their word selects
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word;
    logic [1:0]   word_select;
    logic         select_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (do_push && (write_ptr == entry[1:0])),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    // Entries are written only through their gated clocks, so they need
    // no enable multiplexers.
    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    // One word select per entry, so that each can be placed beside its entry
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        word_select <= '0;
      else
        word_select <= read_word;
    end

    // The entry word follows the entry and its select one cycle late, so its
    // clock runs only after a push into the entry, a shift or a new select.
    // The flag is set in reset because the word still samples then.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        word_load[entry] <= 1'b1;
      else
        word_load[entry] <= (do_push && (write_ptr == entry[1:0])) || scan_en || (read_word != word_select);
    end

    clock_gate u_select_gate (
      .clk         (clk),
      .enable      (word_load[entry]),
      .test_enable (scan_en),
      .gclk        (select_clk)
    );

    always_ff @(posedge select_clk) begin
      entry_word[entry] <= word[32 * word_select +: 32];
    end
  end

  // Head select of the cycle in which the entry words were taken, all zero
  // when empty
  assign head_select_next = (count == 3'd0) ? 4'd0 : 4'd1 << read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_select <= '0;
    else
      head_select <= head_select_next;
  end

  // The head word and its valid bit change only after a new head select or a
  // new entry word, so their clock is gated by a flag of those events. The
  // flag is set in reset, when both registers still load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_load <= 1'b1;
    else
      head_load <= (|word_load) || scan_en || (head_select_next != head_select);
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  // Head word
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
      head_valid <= 1'b0;
    end else begin
      head_word <= ({32{head_select[0]}} & entry_word[0]) |
                   ({32{head_select[1]}} & entry_word[1]) |
                   ({32{head_select[2]}} & entry_word[2]) |
                   ({32{head_select[3]}} & entry_word[3]);
      head_valid <= |head_select;
    end
  end

endmodule
