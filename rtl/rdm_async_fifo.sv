// Asynchronous FIFO with Gray-coded pointers
module rdm_async_fifo #(
  parameter int WIDTH     = 25,
  parameter int ADDR_BITS = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic               write;
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_sync;

  // Write side
  assign wr_bin_next = wr_bin + 1'b1;
  assign full = (wr_gray == {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]});
  assign write = wr_en && !full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // One clock gate per entry on its write
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write && (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(entry));

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write)
        storage[entry] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // Read side
  assign rd_bin_next = rd_bin + 1'b1;
  assign empty = (rd_gray == wr_gray_sync);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !empty) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // The storage flops are read in the rd_clk domain. An entry is only read
  // after its write pointer has passed the synchronizer, so it has been
  // stable for at least two rd_clk cycles.
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

endmodule
