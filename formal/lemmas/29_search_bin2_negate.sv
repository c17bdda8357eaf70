// Lemmas for mutant 29, bin 2's negate flag inverted
module lemmas_29 (
  (* net = "gold.bc_negate[0]" *) input logic [3:0] negate_original,
  (* net = "gate.bc_negate[0]" *) input logic [3:0] negate_mutant,
  (* net = "gold.bc_valid" *) input logic [1:0] tap_valid,
  (* net = "gold.bc_pass_first" *) input logic tap_pass_first,
  (* net = "gold.stream_base" *) input logic [8:0] stream_base,
  (* net = "gold.sample_base" *) input logic [7:0] sample_base,
  (* net = "gold.scaled_base" *) input logic [7:0] scaled_base,
  (* net = "gold.bc_base" *) input logic [7:0] tap_base,
  (* net = "gold.g_lane[0].u_lane.bin" *) input logic [1:0] lane_bin0,
  (* net = "gold.g_lane[1].u_lane.bin" *) input logic [1:0] lane_bin1,
  (* net = "gold.g_lane[2].u_lane.bin" *) input logic [1:0] lane_bin2,
  (* net = "gold.g_lane[3].u_lane.bin" *) input logic [1:0] lane_bin3,
  (* net = "gold.g_lane[4].u_lane.bin" *) input logic [1:0] lane_bin4,
  (* net = "gold.g_lane[5].u_lane.bin" *) input logic [1:0] lane_bin5,
  (* net = "gold.g_lane[6].u_lane.bin" *) input logic [1:0] lane_bin6,
  (* net = "gold.g_lane[7].u_lane.bin" *) input logic [1:0] lane_bin7,
  (* net = "gold.sample_valid" *) input logic sample_valid,
  (* net = "gold.sample_pass_first" *) input logic sample_pass_first,
  (* net = "gold.scaled_valid" *) input logic scaled_valid,
  (* net = "gold.scaled_pass_first" *) input logic scaled_pass_first,
  (* net = "gold.stream_started" *) input logic stream_started,
  (* net = "gold.stream_pos" *) input logic [9:0] stream_pos,
  (* net = "gold.stream_active" *) input logic stream_active,
  (* net = "gold.stream_last" *) input logic [9:0] stream_last,
  (* net = "gold.stream_align" *) input logic [1:0] stream_align,
  (* net = "gold.stream_spread" *) input logic [2:0] stream_spread,
  (* net = "gold.busy" *) input logic busy,
  (* net = "gold.collect_active" *) input logic collect_active,
  (* net = "gold.collect_final" *) input logic collect_final,
  (* net = "gold.collect_wait" *) input logic [3:0] collect_wait,
  (* net = "gold.g_lane[2].u_lane.term_i" *) input logic [12:0] term_i2_original,
  (* net = "gold.g_lane[2].u_lane.term_q" *) input logic [12:0] term_q2_original,
  (* net = "gold.g_lane[2].u_lane.term_carry" *) input logic term_carry2_original,
  (* net = "gold.g_lane[2].u_lane.acc_i" *) input logic [19:0] acc_i2_original,
  (* net = "gold.g_lane[2].u_lane.acc_q" *) input logic [19:0] acc_q2_original,
  (* net = "gold.g_lane[2].u_lane.block_i" *) input logic [19:0] block_i2_original,
  (* net = "gold.g_lane[2].u_lane.block_q" *) input logic [19:0] block_q2_original,
  (* net = "gate.g_lane[2].u_lane.term_i" *) input logic [12:0] term_i2_mutant,
  (* net = "gate.g_lane[2].u_lane.term_q" *) input logic [12:0] term_q2_mutant,
  (* net = "gate.g_lane[2].u_lane.term_carry" *) input logic term_carry2_mutant,
  (* net = "gate.g_lane[2].u_lane.acc_i" *) input logic [19:0] acc_i2_mutant,
  (* net = "gate.g_lane[2].u_lane.acc_q" *) input logic [19:0] acc_q2_mutant,
  (* net = "gate.g_lane[2].u_lane.block_i" *) input logic [19:0] block_i2_mutant,
  (* net = "gate.g_lane[2].u_lane.block_q" *) input logic [19:0] block_q2_mutant,
  (* net = "gold.g_lane[2].u_lane.term_valid" *) input logic term_valid2,
  (* net = "gold.g_lane[2].u_lane.term_end" *) input logic term_end2,
  (* net = "gold.g_lane[2].u_lane.pick_valid" *) input logic pick_valid2,
  (* net = "gold.g_lane[2].u_lane.use_bin" *) input logic [1:0] use_bin2,
  (* net = "gold.g_lane[2].u_lane.bin" *) input logic [1:0] bin2,
  (* net = "gold.g_lane[6].u_lane.term_i" *) input logic [12:0] term_i6_original,
  (* net = "gold.g_lane[6].u_lane.term_q" *) input logic [12:0] term_q6_original,
  (* net = "gold.g_lane[6].u_lane.term_carry" *) input logic term_carry6_original,
  (* net = "gold.g_lane[6].u_lane.acc_i" *) input logic [19:0] acc_i6_original,
  (* net = "gold.g_lane[6].u_lane.acc_q" *) input logic [19:0] acc_q6_original,
  (* net = "gold.g_lane[6].u_lane.block_i" *) input logic [19:0] block_i6_original,
  (* net = "gold.g_lane[6].u_lane.block_q" *) input logic [19:0] block_q6_original,
  (* net = "gate.g_lane[6].u_lane.term_i" *) input logic [12:0] term_i6_mutant,
  (* net = "gate.g_lane[6].u_lane.term_q" *) input logic [12:0] term_q6_mutant,
  (* net = "gate.g_lane[6].u_lane.term_carry" *) input logic term_carry6_mutant,
  (* net = "gate.g_lane[6].u_lane.acc_i" *) input logic [19:0] acc_i6_mutant,
  (* net = "gate.g_lane[6].u_lane.acc_q" *) input logic [19:0] acc_q6_mutant,
  (* net = "gate.g_lane[6].u_lane.block_i" *) input logic [19:0] block_i6_mutant,
  (* net = "gate.g_lane[6].u_lane.block_q" *) input logic [19:0] block_q6_mutant,
  (* net = "gold.g_lane[6].u_lane.term_valid" *) input logic term_valid6,
  (* net = "gold.g_lane[6].u_lane.term_end" *) input logic term_end6,
  (* net = "gold.g_lane[6].u_lane.pick_valid" *) input logic pick_valid6,
  (* net = "gold.g_lane[6].u_lane.use_bin" *) input logic [1:0] use_bin6,
  (* net = "gold.g_lane[6].u_lane.bin" *) input logic [1:0] bin6
);

  logic negate_flipped;

  assign negate_flipped = (negate_mutant[2] != negate_original[2]);

  // Bin 2 is used by lanes 2 and 6 from the first pass on, and the mutant
  // negates every one of their terms. Each block sum is then negated exactly
  // in 20 bits, as complement and carry in, and its magnitude is the same.
  always_comb begin
    assert (negate_mutant[3] == negate_original[3] && negate_mutant[1:0] == negate_original[1:0]);
    if (tap_valid != 2'd0)
      assert (negate_flipped);
    assert (stream_base[2:0] == 3'd0 && sample_base[2:0] == 3'd0 && scaled_base[2:0] == 3'd0 && tap_base[2:0] == 3'd0);

    // Lane 2
    if (pick_valid2)
      assert (use_bin2 == 2'd2 && negate_flipped);
    assert (bin2 == 2'd0 || bin2 == 2'd2);
    if (bin2 == 2'd0) begin
      assert (!tap_valid[1] && (!tap_valid[0] || tap_pass_first) && !term_valid2 && !term_end2);
      assert (!scaled_valid || scaled_pass_first || tap_pass_first);
      assert (!sample_valid || sample_pass_first || scaled_pass_first || tap_pass_first);
      assert (!stream_started || sample_pass_first || scaled_pass_first || tap_pass_first);
    end
    assert (bin2 == bin6);
    assert (lane_bin0 == ((bin2 == 2'd2) ? 2'd0 : 2'd0));
    assert (lane_bin1 == ((bin2 == 2'd2) ? 2'd1 : 2'd0));
    assert (lane_bin2 == ((bin2 == 2'd2) ? 2'd2 : 2'd0));
    assert (lane_bin3 == ((bin2 == 2'd2) ? 2'd3 : 2'd0));
    assert (lane_bin4 == ((bin2 == 2'd2) ? 2'd0 : 2'd0));
    assert (lane_bin5 == ((bin2 == 2'd2) ? 2'd1 : 2'd0));
    assert (lane_bin6 == ((bin2 == 2'd2) ? 2'd2 : 2'd0));
    assert (lane_bin7 == ((bin2 == 2'd2) ? 2'd3 : 2'd0));
    if (!stream_started)
      assert (stream_pos == 10'd0);

    // The stream ends before the last collection, so it never emits while
    // the lane clock is stopped
    if (stream_active) begin
      assert (busy && stream_pos <= stream_last);
      assert (stream_last == 10'(4 * (128 + ((32'(stream_align) + 32'(stream_spread) + 3) >> 2)) - 1));
    end
    assert (!stream_base[8]);
    if (collect_active && collect_final)
      assert (stream_base == 9'd248);
    if (stream_active && collect_active && collect_final)
      assert (stream_started && 32'(stream_last - stream_pos) < 32'(collect_wait));
    assert (term_i2_mutant == (term_i2_original ^ {13{term_carry2_mutant ^ term_carry2_original}}));
    assert (term_q2_mutant == (term_q2_original ^ {13{term_carry2_mutant ^ term_carry2_original}}));
    if (term_valid2)
      assert (term_carry2_mutant != term_carry2_original);
    if (term_end2)
      assert (term_valid2);
    assert (acc_i2_mutant == 20'(-acc_i2_original) && acc_q2_mutant == 20'(-acc_q2_original));
    assert (block_i2_mutant == block_i2_original || block_i2_mutant == 20'(-block_i2_original));
    assert (block_q2_mutant == block_q2_original || block_q2_mutant == 20'(-block_q2_original));
    // Lane 6
    if (pick_valid6)
      assert (use_bin6 == 2'd2 && negate_flipped);
    assert (bin6 == 2'd0 || bin6 == 2'd2);
    if (bin6 == 2'd0)
      assert (!tap_valid[1] && (!tap_valid[0] || tap_pass_first) && !term_valid6 && !term_end6);
    assert (term_i6_mutant == (term_i6_original ^ {13{term_carry6_mutant ^ term_carry6_original}}));
    assert (term_q6_mutant == (term_q6_original ^ {13{term_carry6_mutant ^ term_carry6_original}}));
    if (term_valid6)
      assert (term_carry6_mutant != term_carry6_original);
    if (term_end6)
      assert (term_valid6);
    assert (acc_i6_mutant == 20'(-acc_i6_original) && acc_q6_mutant == 20'(-acc_q6_original));
    assert (block_i6_mutant == block_i6_original || block_i6_mutant == 20'(-block_i6_original));
    assert (block_q6_mutant == block_q6_original || block_q6_mutant == 20'(-block_q6_original));
  end

endmodule
