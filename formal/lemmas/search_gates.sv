// Interface assumptions and lemmas of the search clock gate proof
module search_gates_lemmas (
  (* net = "in_start" *)
  input logic start,
  (* net = "in_start_req" *)
  input logic start_req,
  (* net = "in_sr_grant" *)
  input logic sr_grant,
  (* net = "gold.sr_req" *)
  input logic sr_req,
  (* net = "gate.lane_primed" *)
  input logic [1:0] primed,
  (* net = "gold.g_lane[0].u_lane.block_i gold.g_lane[1].u_lane.block_i gold.g_lane[2].u_lane.block_i gold.g_lane[3].u_lane.block_i gold.g_lane[4].u_lane.block_i gold.g_lane[5].u_lane.block_i gold.g_lane[6].u_lane.block_i gold.g_lane[7].u_lane.block_i" *)
  input logic [7:0][19:0] block_i,
  (* net = "gold.g_lane[0].u_lane.block_q gold.g_lane[1].u_lane.block_q gold.g_lane[2].u_lane.block_q gold.g_lane[3].u_lane.block_q gold.g_lane[4].u_lane.block_q gold.g_lane[5].u_lane.block_q gold.g_lane[6].u_lane.block_q gold.g_lane[7].u_lane.block_q" *)
  input logic [7:0][19:0] block_q,
  (* net = "gold.g_lane[0].u_lane.abs_i gold.g_lane[1].u_lane.abs_i gold.g_lane[2].u_lane.abs_i gold.g_lane[3].u_lane.abs_i gold.g_lane[4].u_lane.abs_i gold.g_lane[5].u_lane.abs_i gold.g_lane[6].u_lane.abs_i gold.g_lane[7].u_lane.abs_i" *)
  input logic [7:0][19:0] abs_i,
  (* net = "gold.g_lane[0].u_lane.abs_q gold.g_lane[1].u_lane.abs_q gold.g_lane[2].u_lane.abs_q gold.g_lane[3].u_lane.abs_q gold.g_lane[4].u_lane.abs_q gold.g_lane[5].u_lane.abs_q gold.g_lane[6].u_lane.abs_q gold.g_lane[7].u_lane.abs_q" *)
  input logic [7:0][19:0] abs_q,
  (* net = "gold.g_lane[0].u_lane.mag gold.g_lane[1].u_lane.mag gold.g_lane[2].u_lane.mag gold.g_lane[3].u_lane.mag gold.g_lane[4].u_lane.mag gold.g_lane[5].u_lane.mag gold.g_lane[6].u_lane.mag gold.g_lane[7].u_lane.mag" *)
  input logic [7:0][19:0] mag,
  (* net = "gold.g_lane[0].u_lane.block_flag gold.g_lane[1].u_lane.block_flag gold.g_lane[2].u_lane.block_flag gold.g_lane[3].u_lane.block_flag gold.g_lane[4].u_lane.block_flag gold.g_lane[5].u_lane.block_flag gold.g_lane[6].u_lane.block_flag gold.g_lane[7].u_lane.block_flag" *)
  input logic [7:0][1:0] block_flag,
  (* net = "gold.g_lane[0].u_lane.abs_flag gold.g_lane[1].u_lane.abs_flag gold.g_lane[2].u_lane.abs_flag gold.g_lane[3].u_lane.abs_flag gold.g_lane[4].u_lane.abs_flag gold.g_lane[5].u_lane.abs_flag gold.g_lane[6].u_lane.abs_flag gold.g_lane[7].u_lane.abs_flag" *)
  input logic [7:0][1:0] abs_flag
);

  function automatic logic [19:0] magnitude(input logic [19:0] value);
    magnitude = value[19] ? -value : value;
  endfunction

  function automatic logic [19:0] combine(input logic [19:0] in_phase, input logic [19:0] quadrature);
    combine = (in_phase >= quadrature) ? in_phase + (quadrature >> 1) : quadrature + (in_phase >> 1);
  endfunction

  // The core masks the start request with the abort, and the ring grants
  // only a raised request
  always_comb begin
    assume (!start || start_req);
    assume (!sr_grant || sr_req);
  end

  // After one lane clock edge the magnitudes equal those of the block
  // registers unless a block has just ended, and after two the combined
  // magnitude equals that of the magnitudes unless they have just changed
  always_comb begin
    assert (primed != 2'b10);
    for (int lane = 0; lane < 8; lane++) begin
      if (primed[0])
        assert (block_flag[lane][1] || (abs_i[lane] == magnitude(block_i[lane]) && abs_q[lane] == magnitude(block_q[lane])));
      if (primed[1])
        assert (abs_flag[lane][1] || mag[lane] == combine(abs_i[lane], abs_q[lane]));
    end
  end

endmodule
