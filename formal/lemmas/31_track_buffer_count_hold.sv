// Lemmas for mutant 31, buffer_count's inverted hold
module lemmas_31 (
  (* net = "gold.state" *)        input logic [2:0] state,
  (* net = "gold.step" *)         input logic [7:0] step,
  (* net = "gold.step_first" *)   input logic       step_first,
  (* net = "gold.commit_load" *)  input logic [1:0] commit_load,
  (* net = "gold.run_load" *)     input logic [1:0] run_load,
  (* net = "gold.restore_load" *) input logic [1:0] restore_load,
  (* net = "gold.start_load" *)   input logic [1:0] start_load,
  (* net = "gold.stop" *)         input logic       stop,
  (* net = "gold.buffer_count" *) input logic [1:0] count_original,
  (* net = "gate.buffer_count" *) input logic [1:0] count_mutant
);

  logic quiet;

  assign quiet = (state == 3'd0) && (step == 8'd0) && !step_first && (commit_load == 2'd0);

  // The inverted hold of buffer_count[0] is taken only in the first cycle after
  // a reset, when no select is set. The two counts then differ only while the
  // unit stays idle with no loop step running, and a start clears both.
  always_comb begin
    if (count_original != count_mutant)
      assert (quiet);
    if (!run_load[1] && !restore_load[0] && !stop && !start_load[1])
      assert (quiet);
  end

endmodule
