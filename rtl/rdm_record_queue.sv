// Four-entry queue of 128-bit measurement records
module rdm_record_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic [127:0] head,
  output logic [2:0]   count,
  output logic         pushed,
  output logic         dropped
);

  logic [127:0] entries [4];
  logic [1:0]   read_ptr;
  logic [1:0]   write_ptr;
  logic         do_pop;
  logic         do_push;

  // A pop frees its entry in the same cycle, so a full queue still takes
  // a record that arrives with the read of RECORD3.
  assign do_pop = pop && (count != 3'd0);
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

  always_ff @(posedge clk) begin
    if (do_push) begin
      entries[write_ptr] <= push_data;
    end
  end

  assign head = (count == 3'd0) ? '0 : entries[read_ptr];

endmodule
