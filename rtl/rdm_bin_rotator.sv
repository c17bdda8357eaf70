// Shift-and-add derotation of one sample by a 16-sector phase
module rdm_bin_rotator (
  input  logic [3:0][11:0] scaled_i,
  input  logic [3:0][11:0] scaled_q,
  input  logic [1:0]       cos_index,
  input  logic             odd_quadrant,
  output logic [12:0]      inner_i,
  output logic [12:0]      inner_q
);

  // scaled_x[n] holds x times the n-th coefficient magnitude, from
  // cos 11.25 degrees (n = 0) down to sin 11.25 degrees (n = 3), so the sine
  // of a sector uses the complementary index. Odd quadrants swap the
  // cosine and sine magnitudes and flip the cross terms.
  logic [1:0]         sin_index;
  logic signed [12:0] cos_i;
  logic signed [12:0] cos_q;
  logic signed [12:0] sin_i;
  logic signed [12:0] sin_q;

  assign sin_index = ~cos_index;

  assign cos_i = 13'(signed'(scaled_i[cos_index]));
  assign cos_q = 13'(signed'(scaled_q[cos_index]));
  assign sin_i = 13'(signed'(scaled_i[sin_index]));
  assign sin_q = 13'(signed'(scaled_q[sin_index]));

  assign inner_i = odd_quadrant ? cos_i - sin_q : cos_i + sin_q;
  assign inner_q = odd_quadrant ? cos_q + sin_i : cos_q - sin_i;

endmodule
