// Shared sizes, register map and state field layout
package rdm_pkg;

  localparam int LANES = 8;

  // Search window and slot limits
  localparam int WINDOW_SAMPLES = 575;
  localparam int MAX_SLOTS = 512;

  // Identification
  localparam logic [31:0] CHIP_ID = 32'h5244_4D01;

  // SPI commands
  localparam logic [7:0] CMD_READ = 8'h0B;
  localparam logic [7:0] CMD_WRITE = 8'h02;

  // Register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_DECIM = 16'h0002;
  localparam logic [15:0] ADDR_NSLOTS = 16'h0003;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0005;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0006;
  localparam logic [15:0] ADDR_SLOT = 16'h0007;
  localparam logic [15:0] ADDR_SWAP_CYCLES = 16'h0008;
  localparam logic [15:0] ADDR_SEARCH_CYCLES = 16'h0009;
  localparam logic [15:0] ADDR_PEAK = 16'h000A;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h000B;
  localparam logic [15:0] ADDR_WINDOW = 16'h000C;
  localparam logic [15:0] ADDR_RECORD0 = 16'h0010;
  localparam logic [15:0] ADDR_RECORD3 = 16'h0013;

  // STATE window 0x1000 + 8 x slot + 2 x group + half, SUMS window 0x2000 + hypothesis
  localparam logic [3:0] STATE_PAGE = 4'h1;
  localparam logic [7:0] SUMS_PAGE = 8'h20;

  // CTRL bits
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_FE_RESET = 1;
  localparam int CTRL_DP_RESET = 2;
  localparam int CTRL_BIST_START = 3;

  // IRQ_STATUS and IRQ_ENABLE bits
  localparam int IRQ_RECORD = 0;
  localparam int IRQ_DROP = 1;
  localparam int IRQ_OVERRUN = 2;
  localparam int IRQ_SEARCH_DONE = 3;
  localparam int IRQ_BIST_DONE = 4;
  localparam int IRQ_REFUSED = 5;
  localparam int IRQ_FIFO_OVERFLOW = 6;
  localparam int IRQ_BITS = 7;

  // Field group to state macro: group g sits in macro GROUP_MACRO[2g+1:2g]
  localparam logic [7:0] GROUP_MACRO = 8'b11_10_01_00;

  // Group 2 (loop) fields
  localparam int G2_LOCKED = 16;
  localparam int G2_PEAK_LSB = 18;
  localparam int G2_BLOCKS_LSB = 32;

  // Group 3 (configuration) fields
  localparam int G3_SLOT_ENABLE = 9;
  localparam int G3_SEARCH_ENABLE = 10;

endpackage
