// Lemmas for mutant 23, the sums macro enable without the BIST hold
module lemmas_23 (
  (* net = "gold.u_mbist.state" *) input logic [2:0] state,
  (* net = "gold.hold" *)          input logic       hold,
  (* net = "gold.hold_copy" *)     input logic [2:0] hold_copy
);

  // The hold rises as the controller leaves idle and falls as it returns,
  // and every copy loads in the same cycles
  always_comb begin
    assert (hold == (state != 3'd0));
    assert (hold_copy == {3{hold}});
  end

endmodule
