// Four-entry queue of 128-bit measurement records, one clock gate per entry
module rdm_record_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic [127:0] head,
  output logic [2:0]   count,
  output logic         pushed,
  output logic         dropped
);

  logic [1:0]   read_ptr;
  logic [1:0]   write_ptr;
  logic         do_pop;
  logic         do_push;
  logic [127:0] words [4];
  logic [1:0]   read_ptr_next;
  logic [2:0]   count_next;
  logic [3:0]   head_select [4];

  // A pop frees its entry in the same cycle, so a full queue still takes
  // a record that arrives with the read of RECORD3.
  assign do_pop = pop && (count != 3'd0);
  assign do_push = push && (count != 3'd4 || do_pop);
  assign read_ptr_next = read_ptr + {1'b0, do_pop};
  assign count_next = count + {2'd0, do_push} - {2'd0, do_pop};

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
      read_ptr <= read_ptr_next;
      if (do_push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      count <= count_next;
    end
  end

  // Head entry as a one-hot select, all zero when empty, one copy for each
  // 32-bit word of the head. The decoded read pointer fanned out to all 128
  // head bits missed the cycle into the host read data.
  for (genvar part = 0; part < 4; part++) begin : g_head_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        head_select[part] <= '0;
      else if (count_next == 3'd0)
        head_select[part] <= '0;
      else
        head_select[part] <= 4'd1 << read_ptr_next;
    end
  end

  // Entries are written only through their gated clocks, so they need no
  // enable multiplexers.
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (do_push && (write_ptr == entry[1:0])),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign words[entry] = word;
  end

  always_comb begin
    head = '0;
    for (int part = 0; part < 4; part++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (head_select[part][entry])
          head[32 * part +: 32] = head[32 * part +: 32] | words[entry][32 * part +: 32];
      end
    end
  end

endmodule
