// Kit SRAM read port, and what the gated output register guarantees
module lemmas_gates_sram_x64 (
  (* net = "in_u_macro.A_DOUT" *)      input logic [63:0] macro_dout,
  (* net = "gold_u_macro.A_MEN" *)      input logic        men,
  (* net = "gold_u_macro.A_REN" *)      input logic        ren,
  (* net = "gold_u_macro.A_BIST_EN" *)  input logic        bist_en,
  (* net = "gold_u_macro.A_BIST_MEN" *) input logic        bist_men,
  (* net = "gold_u_macro.A_BIST_REN" *) input logic        bist_ren,
  (* net = "gate.dout" *)               input logic [63:0] dout,
  (* net = "gate.dout_load" *)          input logic        dout_load,
  input logic clk
);

  logic [63:0] macro_dout_last;
  logic        read_last;
  logic [63:0] dout_last;
  logic        dout_load_last;

  always_ff @(posedge clk) begin
    macro_dout_last <= macro_dout;
    read_last <= bist_en ? (bist_men && bist_ren) : (men && ren);
    dout_last <= dout;
    dout_load_last <= dout_load;
  end

  // The kit model moves A_DOUT only at an edge that reads or writes through
  // on the port that A_BIST_EN selects. The output register in turn changes
  // only at an edge after its flag was set, which the sequencer's proof
  // assumes of st_dout.
  always_comb begin
    if (!$initstate && !read_last)
      assume (macro_dout == macro_dout_last);
    if (!$initstate && dout != dout_last)
      assert (dout_load_last);
  end

endmodule
