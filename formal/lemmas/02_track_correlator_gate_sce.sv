// Lemmas for mutant 2, the correlator gate's test enable held high
module lemmas_02 (
  (* net = "gold.track_start" *)             input logic        start,
  (* net = "gold.track_restore" *)           input logic        restore,
  (* net = "gold.u_track.start_load" *)      input logic [1:0]  start_load,
  (* net = "gold.u_track.restore_load" *)    input logic [1:0]  restore_load,
  (* net = "gold.u_track.state" *)           input logic [2:0]  state,
  (* net = "gold.u_track.step" *)            input logic [7:0]  step,
  (* net = "gold.u_track.step_first" *)      input logic        step_first,
  (* net = "gold.u_track.commit_load" *)     input logic [1:0]  commit_load,
  (* net = "gold.u_track.pipe_valid" *)      input logic [3:0]  pipe_valid,
  (* net = "gold.u_track.clear" *)           input logic        clear,
  (* net = "gold.u_track.nco_select" *)      input logic [3:0]  nco_select,
  (* net = "gold.u_track.rate_select" *)     input logic [3:0]  rate_select,
  (* net = "gold.u_track.phase_step_load" *) input logic        phase_step_load,
  (* net = "gold.u_track.operand_q" *)       input logic [31:0] operand_original,
  (* net = "gate.u_track.operand_q" *)       input logic [31:0] operand_mutant,
  (* net = "gold.u_track.early_i gold.u_track.early_q gold.u_track.prompt_i gold.u_track.prompt_q gold.u_track.late_i gold.u_track.late_q" *)
  input logic [143:0] correlators_original,
  (* net = "gate.u_track.early_i gate.u_track.early_q gate.u_track.prompt_i gate.u_track.prompt_q gate.u_track.late_i gate.u_track.late_q" *)
  input logic [143:0] correlators_mutant
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT_CODE = 3'd1;

  logic no_steps;

  assign no_steps = (step == 8'd0) && !step_first && (commit_load == 2'd0);

  // With its gate held open the correlator clock also runs while tracking is
  // idle. The adder operand then follows the code rate and a clear left by a
  // stop at loop step 2 empties the correlators. No loop step or accumulation
  // runs while idle, and a start clears the correlators before the first
  // sample, so neither difference reaches an output.
  always_comb begin
    if (start_load[1])
      assert (start);
    if (restore_load[0])
      assert (restore);

    if (state == IDLE)
      assert (no_steps && pipe_valid == 4'd0);

    if (operand_original != operand_mutant) begin
      assert (state == IDLE && no_steps);
      assert (!nco_select[2] && !rate_select[2] && !phase_step_load);
    end

    if (correlators_original != correlators_mutant) begin
      assert (no_steps && pipe_valid == 4'd0);
      assert (state == IDLE || (state == WAIT_CODE && clear));
    end
  end

endmodule
