// Lemmas for mutant 3, the tracking run select that ignores the start
module lemmas_03 (
  (* net = "gold.u_sequencer.run_state" *)    input logic [2:0] run_state,
  (* net = "gold.u_sequencer.reload_count" *) input logic [2:0] reload_count,
  (* net = "gold.track_start_next" *)         input logic       start_next,
  (* net = "gold.u_track.state" *)            input logic [2:0] state,
  (* net = "gold.u_track.step" *)             input logic [7:0] step,
  (* net = "gold.u_track.step_first" *)       input logic       step_first,
  (* net = "gold.u_track.commit_load" *)      input logic [1:0] commit_load,
  (* net = "gold.u_track.start_load" *)       input logic [1:0] start_load,
  (* net = "gold.u_track.stop" *)             input logic       stop,
  (* net = "gold.u_track.run_load" *)         input logic [1:0] run_load_original,
  (* net = "gate.u_track.run_load" *)         input logic [1:0] run_load_mutant
);

  localparam logic [2:0] RUN_MARK = 3'd1;
  localparam logic [2:0] RUN_TRACK_START = 3'd2;
  localparam logic [2:0] RUN_RELOAD = 3'd5;

  logic quiet;

  assign quiet = (state == 3'd0) && (step == 8'd0) && !step_first && (commit_load == 2'd0);

  // The tracking start comes one cycle after the sequencer enters the start
  // state, which it reaches only after a restore or a freeze has emptied the
  // loop steps. With no loop step running, the run selects that the mutant
  // sets beside the start selects change nothing, because the start wins.
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      if (run_load_original[group] != run_load_mutant[group])
        assert (start_load[group]);
    end

    if (start_next)
      assert (!step[4] && !step[5] && !step[7]);

    if (run_state == RUN_MARK || run_state == RUN_TRACK_START)
      assert (quiet && start_load == 2'd0);

    if (run_state == RUN_RELOAD && reload_count != 3'd0)
      assert (quiet && start_load == 2'd0);

    if (run_state == RUN_RELOAD && reload_count == 3'd0)
      assert (stop || quiet);
  end

endmodule
