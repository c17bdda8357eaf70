// Kit cells for the mutant proofs

(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire [8:0] A_ADDR,
  input wire [63:0] A_DIN,
  input wire A_DLY,
  output wire [63:0] A_DOUT,
  input wire [63:0] A_BM,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN,
  input wire [8:0] A_BIST_ADDR,
  input wire [63:0] A_BIST_DIN,
  input wire [63:0] A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire [8:0] A_ADDR,
  input wire [31:0] A_DIN,
  input wire A_DLY,
  output wire [31:0] A_DOUT,
  input wire [31:0] A_BM,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN,
  input wire [8:0] A_BIST_ADDR,
  input wire [31:0] A_BIST_DIN,
  input wire [31:0] A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire [7:0] A_ADDR,
  input wire [31:0] A_DIN,
  input wire A_DLY,
  output wire [31:0] A_DOUT,
  input wire [31:0] A_BM,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN,
  input wire [7:0] A_BIST_ADDR,
  input wire [31:0] A_BIST_DIN,
  input wire [31:0] A_BIST_BM
);
endmodule
// The clock gate stays a black box, because mutant_proofs.py turns each gated
// clock into an enable of the flops behind it
(* blackbox *)
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);
endmodule

module sg13g2_mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_IOPadIn (
  output wire p2c,
  input  wire pad
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut4mA (
  output wire pad,
  input  wire c2p,
  input  wire c2p_en
);
  assign pad = c2p_en ? c2p : 1'b0;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
