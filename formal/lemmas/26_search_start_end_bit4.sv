// Lemmas for mutant 26, pass 0's end index raised by 16
module lemmas_26 (
  (* net = "gold.u_search.fetch_active" *)    input logic        fetch_active,
  (* net = "gold.u_search.fetch_base" *)      input logic [8:0]  fetch_base,
  (* net = "gold.u_search.fetch_group" *)     input logic [9:0]  fetch_group,
  (* net = "gold.u_search.fetch_left" *)      input logic [7:0]  fetch_left,
  (* net = "gold.u_search.fetch_need" *)      input logic [11:0] need_original,
  (* net = "gate.u_search.fetch_need" *)      input logic [11:0] need_mutant,
  (* net = "gold.u_search.fetch_ready" *)     input logic        ready_original,
  (* net = "gate.u_search.fetch_ready" *)     input logic        ready_mutant,
  (* net = "gold.u_search.pass_end_index" *)  input logic [11:0] end_original,
  (* net = "gate.u_search.pass_end_index" *)  input logic [11:0] end_mutant,
  (* net = "gold.u_search.window" *)          input logic [11:0] window,
  (* net = "gold.u_search.busy" *)            input logic        busy,
  (* net = "gold.u_search.done" *)            input logic        done,
  (* net = "gold.u_search.count" *)           input logic [2:0]  count,
  (* net = "gold.u_search.accept_pipe" *)     input logic [1:0]  accept_pipe,
  (* net = "gold.u_search.stream_active" *)   input logic        stream_active,
  (* net = "gold.u_search.stream_base" *)     input logic [8:0]  stream_base,
  (* net = "gold.u_search.stream_pos" *)      input logic [9:0]  stream_pos,
  (* net = "gold.u_search.stream_last" *)     input logic [9:0]  stream_last,
  (* net = "gold.u_search.stream_spread" *)   input logic [2:0]  stream_spread,
  (* net = "gold.u_search.collect_active" *)  input logic        collect_active,
  (* net = "gold.u_ring.phase" *)             input logic [1:0]  phase,
  (* net = "gold.u_ring.buffered" *)          input logic [1:0]  buffered,
  (* net = "gold.u_ring.search_pipe" *)       input logic [1:0]  search_pipe,
  (* net = "gold.u_ring.mark" *)              input logic        mark,
  (* net = "gold.u_ring.mark_index" *)        input logic [11:0] mark_index,
  (* net = "gold.u_ring.wr_index" *)          input logic [11:0] wr_index,
  (* net = "gold.u_ring.commit_index" *)      input logic [11:0] commit_index,
  (* net = "gold.u_sequencer.run_state" *)    input logic [2:0]  run_state,
  (* net = "gold.u_sequencer.swap_state" *)   input logic [2:0]  swap_state,
  (* net = "gold.u_sequencer.swap_restore" *) input logic        swap_restore,
  (* net = "gold.u_sequencer.mark_owed" *)    input logic        mark_owed,
  (* net = "gold.u_sequencer.window_known" *) input logic        window_known,
  (* net = "gold.u_sequencer.mark_base" *)    input logic [11:0] mark_base,
  (* net = "gold.u_sequencer.window_base" *)  input logic [11:0] window_base,
  (* net = "gold.u_sequencer.hold_last" *)    input logic        hold_last,
  (* net = "gold.search_start" *)             input logic        search_start,
  (* net = "gold.hold" *)                     input logic        hold,
  (* net = "gold.hold_copy" *)                input logic [2:0]  hold_copy,
  (* net = "gold.rst_dp_n" *)                 input logic        rst_dp_n,
  (* net = "gold.dp_in_reset" *)              input logic        dp_in_reset
);

  localparam logic [2:0] RUN_IDLE = 3'd0;
  localparam logic [2:0] RUN_MARK = 3'd1;
  localparam logic [2:0] RUN_TRACK_START = 3'd2;
  localparam logic [2:0] RUN_SEARCH = 3'd4;
  localparam logic [2:0] RUN_RELOAD = 3'd5;

  logic        live;
  logic        pass0;
  logic [7:0]  fetched;
  logic [3:0]  in_flight;
  logic [11:0] committed;
  logic [11:0] written;
  logic [11:0] end_bumped;
  logic [13:0] ceiling;

  // Distances from window sample 0, and groups of pass 0 already granted
  assign live       = rst_dp_n && !dp_in_reset;
  assign pass0      = fetch_active && fetch_base == 9'd0;
  assign fetched    = 8'd129 - fetch_left;
  assign in_flight  = 4'(accept_pipe[0]) + 4'(accept_pipe[1]);
  assign committed  = commit_index - window;
  assign written    = wr_index - window;
  assign end_bumped = ((window + 12'd1) | 12'h010) + 12'd511;

  // A search started with no protection fetches its group at every phase 0,
  // while the ring commits at most at phases 2 and 3
  assign ceiling = 14'd2047 + 14'(2 * fetched) + ((phase == 2'd0) ? 14'd2 : (phase == 2'd3) ? 14'd1 : 14'd0);

  always_comb begin
    // Ring and BIST hold
    assert (buffered <= 2'd2 && wr_index - commit_index == 12'(buffered));
    if (search_pipe[0])
      assert (phase == 2'd1);
    if (search_pipe[1])
      assert (phase == 2'd2);
    if (mark)
      assert (wr_index - mark_index <= 12'd1);
    assert (hold_copy == {3{hold}});

    // Sequencer: marks, swap and protection from window_base
    if (run_state >= RUN_TRACK_START && run_state <= RUN_RELOAD)
      assert (!mark_owed);
    if (window_known)
      assert (!mark_owed);
    if (run_state != RUN_IDLE)
      assert (swap_state == 3'd0 && !swap_restore);
    if (live && window_known && swap_state != 3'd0)
      assert (wr_index - mark_base <= 12'(swap_state));
    if (live && run_state >= RUN_MARK && run_state <= RUN_RELOAD)
      assert (wr_index - window_base <= 12'd2048);

    // Search start
    if (rst_dp_n && search_start)
      assert (run_state == RUN_SEARCH && !busy && !hold_last && commit_index - window_base >= 12'd575
              && commit_index - window_base <= 12'd2048 && wr_index - window_base <= 12'd2048);
    if (rst_dp_n && search_start && dp_in_reset)
      assert (phase == 2'd0 && buffered == 2'd0 && commit_index - window_base <= 12'd2047);

    // Search fetch and its group buffer
    if (pass0)
      assert (busy && !dp_in_reset);
    if (pass0 && hold)
      assert (!hold_last);
    assert (count <= 3'd4);
    if (pass0 && count == 3'd4)
      assert (phase == 2'd3);
    if (accept_pipe[0])
      assert (search_pipe[0]);
    if (accept_pipe[1])
      assert (search_pipe[1]);
    if (pass0 && accept_pipe[0])
      assert (count <= 3'd2);
    if (pass0 && accept_pipe[1])
      assert (count <= 3'd1);

    // Pass 0 geometry, and where the two designs differ
    assert (!fetch_base[8] && fetch_base[2:0] == 3'd0 && !stream_base[8] && stream_base[2:0] == 3'd0);
    if (pass0) begin
      assert (fetch_left >= 8'd1 && fetch_left <= 8'd129);
      assert (fetch_group == window[11:2] + 10'(fetched));
      assert (end_original == window + 12'd512 && end_mutant == end_bumped);
      assert (stream_base == 9'd0 && stream_last == 10'd515 && stream_spread == 3'd1);
      assert (stream_active && !collect_active && !done);
      assert (32'(stream_pos) + 32'(count) + 4 * 32'(in_flight) <= 4 * 32'(fetched));
      if (fetch_left >= 8'd2)
        assert (need_original == {fetch_group, 2'b11});
      else
        assert (need_original == end_original && need_mutant == end_mutant);
    end
    if (need_original != need_mutant)
      assert (!fetch_active || (fetch_base == 9'd0 && fetch_left == 8'd1));
    if (end_original != end_mutant)
      assert (fetch_base == 9'd0);
    if (ready_original != ready_mutant)
      assert (!fetch_active);

    // Commit index against window sample 0 in pass 0, protected by the
    // sequencer or else bounded by the fetch rate
    if (pass0 && run_state == RUN_SEARCH)
      assert (window_base == window && committed >= 12'd575 && written <= 12'd2048);
    if (pass0 && run_state != RUN_SEARCH)
      assert (committed >= 12'd575 && 14'(committed) <= ceiling && ready_original == (phase != 2'd1));
    if (pass0 && fetch_left == 8'd1)
      assert (committed >= 12'd529 && committed <= 12'd2560);
  end

endmodule
