// Lemmas for mutant 13, the output register of state SRAM 2 loaded every cycle
module lemmas_13 (
  (* net = "in_u_state2.u_macro.A_DOUT" *)        input logic [63:0]  macro_dout,
  (* net = "gold_u_state2.u_macro.A_MEN" *)       input logic         men,
  (* net = "gold_u_state2.u_macro.A_REN" *)       input logic         ren,
  (* net = "gold_u_state2.u_macro.A_BIST_EN" *)   input logic         bist_en,
  (* net = "gold_u_state2.u_macro.A_BIST_MEN" *)  input logic         bist_men,
  (* net = "gold_u_state2.u_macro.A_BIST_REN" *)  input logic         bist_ren,
  (* net = "gold.u_state2.dout" *)                input logic [63:0]  dout,
  (* net = "gold.st_dout_load" *)                 input logic [3:0]   dout_load_original,
  (* net = "gate.st_dout_load" *)                 input logic [3:0]   dout_load_mutant,
  (* net = "gold.u_sequencer.host_word_load" *)   input logic [3:0]   word_load_original,
  (* net = "gate.u_sequencer.host_word_load" *)   input logic [3:0]   word_load_mutant,
  (* net = "gold.u_sequencer.host_read_select" *) input logic [7:0]   read_select,
  (* net = "gold.u_sequencer.host_macro_word" *)  input logic [127:0] macro_word,
  input logic clk
);

  logic [63:0] macro_dout_last;
  logic        read_last;

  always_ff @(posedge clk) begin
    macro_dout_last <= macro_dout;
    read_last <= bist_en ? (bist_men && bist_ren) : (men && ren);
  end

  // Kit rule of the macro model, taken as given: A_DOUT moves only at an
  // edge with MEN and REN set on the port that A_BIST_EN selects.
  always_comb begin
    if (!$initstate && !read_last)
      assume (macro_dout == macro_dout_last);
  end

  // While the original's flags are clear, its output register already holds
  // A_DOUT and host word 2 already holds its half of that register, which is
  // what the mutant loads in every cycle. The mutant's flags stay set, and
  // those of the other macros stay as they were.
  always_comb begin
    if (!dout_load_original[2])
      assert (dout == macro_dout);

    if (!word_load_original[2])
      assert (macro_word[64 +: 32] == (({32{read_select[4]}} & dout[31:0]) | ({32{read_select[5]}} & dout[63:32])));

    assert (dout_load_mutant[2] && word_load_mutant[2]);

    for (int m = 0; m < 4; m++) begin
      if (m != 2) begin
        assert (dout_load_mutant[m] == dout_load_original[m]);
        assert (word_load_mutant[m] == word_load_original[m]);
      end
    end
  end

endmodule
