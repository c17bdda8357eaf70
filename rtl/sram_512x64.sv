// 512-word by 64-bit single-port SRAM with its output register
module sram_512x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         men,
  input  logic         wen,
  input  logic         ren,
  input  logic [8:0]   addr,
  input  logic [63:0]  din,
  input  logic [63:0]  bm,
  output logic [63:0]  dout,
  output logic         dout_load,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm
);

  logic [63:0] macro_dout;
  logic        dout_clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~hold),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // A_DOUT moves only at an edge that accesses the macro, so the output
  // register gets a clock edge in the cycle after any access on either port
  // and holds otherwise. It still needs no enable mux in the 0.9 ns left after
  // the macro's clock-to-output. The flag is set in reset because the register
  // samples A_DOUT in every cycle of a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dout_load <= 1'b1;
    else
      dout_load <= men | bist_men;
  end

  clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (dout_load),
    .test_enable (scan_en),
    .gclk        (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= macro_dout;
  end

endmodule
