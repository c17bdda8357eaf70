// Preamble code generator, one chip per step
module rdm_pn_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [8:0] seed,
  input  logic       step,
  output logic       chip
);

  logic [8:0] state;

  // An all-zero seed would lock the register, so it is replaced by 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 9'h001;
    end else if (load) begin
      state <= (seed == 9'h000) ? 9'h001 : seed;
    end else if (step) begin
      state <= {state[0] ^ state[4], state[8:1]};
    end
  end

  assign chip = state[0];

endmodule
