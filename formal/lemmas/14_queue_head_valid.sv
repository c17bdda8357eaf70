// Functional-mode inputs for mutant 14, the queue head's valid bit held high
module lemmas_14 (
  input logic                                         clk,
  (* net = "in_scan_en" *)                  input logic        scan_en,
  (* net = "in_test_mode" *)                input logic        test_mode,
  (* net = "in_u_spi.hp_req" *)             input logic        host_request,
  (* net = "in_u_spi.hp_addr" *)            input logic [15:0] host_address,
  (* net = "in_u_spi.hp_we" *)              input logic        host_write,
  (* net = "gold.u_sequencer.host_state" *) input logic [3:0]  host_state
);

  logic [15:0] address_last;
  logic        write_last;

  always_ff @(posedge clk) begin
    address_last <= host_address;
    write_last   <= host_write;
  end

  // Scan and test mode stay low. The SPI target raises a new host request
  // only after the sequencer has answered the last one, and holds its
  // address and direction until then.
  always_comb begin
    assume (!scan_en && !test_mode);
    if (host_request)
      assume (host_state == 4'd0);
    if (host_state != 4'd0)
      assume (host_address == address_last && host_write == write_last);
  end

endmodule
