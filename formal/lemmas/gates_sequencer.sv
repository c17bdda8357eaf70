// What the state SRAM wrappers guarantee of st_dout
module lemmas_gates_sequencer (
  (* net = "in_st_dout" *)      input logic [255:0] dout,
  (* net = "in_st_dout_load" *) input logic [3:0]   dout_load,
  input logic clk
);

  logic [255:0] dout_last;
  logic [3:0]   dout_load_last;

  always_ff @(posedge clk) begin
    dout_last <= dout;
    dout_load_last <= dout_load;
  end

  // A wrapper's output register changes only at an edge after its flag was
  // set, which the wrapper proofs assert. The unpacked st_dout arrives with
  // element 0 at its top bits.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (!$initstate && !dout_load_last[m])
        assume (dout[64 * (3 - m) +: 64] == dout_last[64 * (3 - m) +: 64]);
    end
  end

endmodule
