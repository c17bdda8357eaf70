// Invariant of the adder operand's clock gate in tracking
module lemmas_gates_track (
  (* net = "gate.operand_stale" *) input logic        operand_stale,
  (* net = "gate.operand_q" *)     input logic [31:0] operand_q,
  (* net = "gate.code_rate" *)     input logic [31:0] code_rate
);

  // Outside the steps the operand follows the code rate, and only a code
  // rate load or an operand step sets the stale flag
  always_comb begin
    if (!operand_stale)
      assert (operand_q == code_rate);
  end

endmodule
