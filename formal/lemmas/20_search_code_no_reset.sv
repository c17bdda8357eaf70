// Lemmas for mutant 20, the search code register without its reset
module lemmas_20 (
  (* net = "gold.u_code.state" *)  input logic [8:0]  state_original,
  (* net = "gate.u_code.state" *)  input logic [8:0]  state_mutant,
  (* net = "gold.count" *)         input logic [2:0]  count,
  (* net = "gold.accept_pipe" *)   input logic [1:0]  accept_pipe,
  (* net = "gold.stream_started" *) input logic       stream_started,
  (* net = "gold.stream_active" *) input logic        stream_active,
  (* net = "gold.fetch_active" *)  input logic        fetch_active,
  (* net = "gold.busy" *)          input logic        busy,
  (* net = "gold.sample_valid" *)  input logic        sample_valid,
  (* net = "gold.scaled_chip" *)   input logic        scaled_chip_original,
  (* net = "gate.scaled_chip" *)   input logic        scaled_chip_mutant,
  (* net = "gold.scaled_valid" *)  input logic        scaled_valid,
  (* net = "gold.bc_chip" *)       input logic [1:0]  tap_chip_original,
  (* net = "gate.bc_chip" *)       input logic [1:0]  tap_chip_mutant,
  (* net = "gold.bc_valid" *)      input logic [1:0]  tap_valid,
  (* net = "gold.g_lane[0].u_lane.term_i gold.g_lane[1].u_lane.term_i gold.g_lane[2].u_lane.term_i gold.g_lane[3].u_lane.term_i gold.g_lane[4].u_lane.term_i gold.g_lane[5].u_lane.term_i gold.g_lane[6].u_lane.term_i gold.g_lane[7].u_lane.term_i" *)
  input logic [7:0][12:0] term_i_original,
  (* net = "gate.g_lane[0].u_lane.term_i gate.g_lane[1].u_lane.term_i gate.g_lane[2].u_lane.term_i gate.g_lane[3].u_lane.term_i gate.g_lane[4].u_lane.term_i gate.g_lane[5].u_lane.term_i gate.g_lane[6].u_lane.term_i gate.g_lane[7].u_lane.term_i" *)
  input logic [7:0][12:0] term_i_mutant,
  (* net = "gold.g_lane[0].u_lane.term_q gold.g_lane[1].u_lane.term_q gold.g_lane[2].u_lane.term_q gold.g_lane[3].u_lane.term_q gold.g_lane[4].u_lane.term_q gold.g_lane[5].u_lane.term_q gold.g_lane[6].u_lane.term_q gold.g_lane[7].u_lane.term_q" *)
  input logic [7:0][12:0] term_q_original,
  (* net = "gate.g_lane[0].u_lane.term_q gate.g_lane[1].u_lane.term_q gate.g_lane[2].u_lane.term_q gate.g_lane[3].u_lane.term_q gate.g_lane[4].u_lane.term_q gate.g_lane[5].u_lane.term_q gate.g_lane[6].u_lane.term_q gate.g_lane[7].u_lane.term_q" *)
  input logic [7:0][12:0] term_q_mutant,
  (* net = "gold.g_lane[0].u_lane.term_carry gold.g_lane[1].u_lane.term_carry gold.g_lane[2].u_lane.term_carry gold.g_lane[3].u_lane.term_carry gold.g_lane[4].u_lane.term_carry gold.g_lane[5].u_lane.term_carry gold.g_lane[6].u_lane.term_carry gold.g_lane[7].u_lane.term_carry" *)
  input logic [7:0]       carry_original,
  (* net = "gate.g_lane[0].u_lane.term_carry gate.g_lane[1].u_lane.term_carry gate.g_lane[2].u_lane.term_carry gate.g_lane[3].u_lane.term_carry gate.g_lane[4].u_lane.term_carry gate.g_lane[5].u_lane.term_carry gate.g_lane[6].u_lane.term_carry gate.g_lane[7].u_lane.term_carry" *)
  input logic [7:0]       carry_mutant,
  (* net = "gold.g_lane[0].u_lane.term_valid gold.g_lane[1].u_lane.term_valid gold.g_lane[2].u_lane.term_valid gold.g_lane[3].u_lane.term_valid gold.g_lane[4].u_lane.term_valid gold.g_lane[5].u_lane.term_valid gold.g_lane[6].u_lane.term_valid gold.g_lane[7].u_lane.term_valid" *)
  input logic [7:0]       term_valid,
  (* net = "gold.g_lane[0].u_lane.term_end gold.g_lane[1].u_lane.term_end gold.g_lane[2].u_lane.term_end gold.g_lane[3].u_lane.term_end gold.g_lane[4].u_lane.term_end gold.g_lane[5].u_lane.term_end gold.g_lane[6].u_lane.term_end gold.g_lane[7].u_lane.term_end" *)
  input logic [7:0]       term_end
);

  // Without its reset the code register keeps its power-up value until the
  // first lane clock edge, which always reloads the seed because no sample is
  // emitted before the first group has been accepted. The chip taken at that
  // edge only moves through the pipe beside valid flags that are low.
  always_comb begin
    if (state_original != state_mutant) begin
      assert (count == 3'd0 && accept_pipe == 2'd0 && !stream_started && !sample_valid);
      assert (busy || (!fetch_active && !stream_active));
    end

    if (scaled_chip_original != scaled_chip_mutant)
      assert (!scaled_valid);

    for (int tap = 0; tap < 2; tap++) begin
      if (tap_chip_original[tap] != tap_chip_mutant[tap])
        assert (!tap_valid[tap]);
    end

    for (int lane = 0; lane < 8; lane++) begin
      if (term_i_original[lane] != term_i_mutant[lane] || term_q_original[lane] != term_q_mutant[lane] ||
          carry_original[lane] != carry_mutant[lane])
        assert (!term_valid[lane] && !term_end[lane]);
    end
  end

endmodule
