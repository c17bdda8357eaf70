// Capture ring: four sample banks shared by a fixed 4-phase schedule.
// Phase 0 reads a group of four samples for the search, phase 1 for tracking,
// and phases 2 and 3 each write one sample from a 2-entry write buffer.
// Read data is the wrapper output register, valid in the second cycle after
// the grant; the sequencer's protection index stops a write over a sample
// that is still needed.
module rdm_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [31:0]  wr_data,
  input  logic         wr_mark,
  input  logic         wr_cut,
  output logic [11:0]  wr_index,
  output logic         mark,
  output logic         mark_cut,
  output logic [11:0]  mark_index,
  output logic [11:0]  commit_index,

  input  logic         prot_valid,
  input  logic [11:0]  prot_index,
  output logic         overrun,

  input  logic         sr_req,
  input  logic [9:0]   sr_group,
  output logic         sr_grant,
  output logic         sr_rvalid,
  output logic [127:0] sr_rdata,

  input  logic         tr_req,
  input  logic [9:0]   tr_group,
  output logic         tr_grant,
  output logic         tr_rvalid,
  output logic [127:0] tr_rdata,

  output logic [3:0]   ram_men,
  output logic [3:0]   ram_wen,
  output logic [3:0]   ram_ren,
  output logic [8:0]   ram_addr [4],
  output logic [31:0]  ram_din [4],
  input  logic [31:0]  ram_dout [4]
);

  logic [1:0]  phase;
  logic [31:0] buffer [2];
  logic [1:0]  buffered;
  logic        free_slot;
  logic        write_slot;
  logic        write;
  logic        read;
  logic [8:0]  read_addr;
  logic [11:0] distance;
  logic        protect;
  logic        full;
  logic        accept;
  logic [1:0]  search_pipe;
  logic [1:0]  track_pipe;
  logic        buffer_clk;

  // Schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Accesses are issued straight from registers so that the ring and the
  // wrappers see the same hold in the same cycle, and an access is never
  // counted as done while the wrapper blocks it.
  assign sr_grant   = (phase == 2'd0) && sr_req && !hold;
  assign tr_grant   = (phase == 2'd1) && tr_req && !hold;
  assign read       = sr_grant || tr_grant;
  assign read_addr  = (phase == 2'd0) ? sr_group[8:0] : tr_group[8:0];
  assign write_slot = phase[1];
  assign write      = write_slot && (buffered != 2'd0) && !hold;

  // Bank access
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ram_wen[bank]  = write && (commit_index[1:0] == bank[1:0]);
      ram_ren[bank]  = read;
      ram_men[bank]  = read || ram_wen[bank];
      ram_addr[bank] = read ? read_addr : commit_index[10:2];
      ram_din[bank]  = buffer[0];
    end
  end

  // Sample admission
  assign distance = wr_index - prot_index;
  assign protect  = prot_valid && distance[11];
  assign full     = (buffered == 2'd2) && !write;
  assign accept   = wr_valid && !hold && !protect && !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= wr_valid && !hold && (protect || full);
    end
  end

  // Write buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered     <= 2'd0;
      wr_index     <= 12'd0;
      commit_index <= 12'd0;
    end else begin
      buffered <= buffered + {1'b0, accept} - {1'b0, write};
      if (accept) begin
        wr_index <= wr_index + 12'd1;
      end
      if (write) begin
        commit_index <= commit_index + 12'd1;
      end
    end
  end

  assign free_slot = 1'(buffered - {1'b0, write});

  // The gate opens for any offered sample, a superset of accept, to keep
  // the protection compare off its enable path.
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (wr_valid || write),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (write) begin
      buffer[0] <= buffer[1];
    end
    if (accept) begin
      buffer[free_slot] <= wr_data;
    end
  end

  // Slot mark
  // A marked sample is reported even when an overrun or the BIST hold drops
  // it, with the index it would have taken, so that the sequencer can still
  // place window sample 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark       <= 1'b0;
      mark_cut   <= 1'b0;
      mark_index <= 12'd0;
    end else begin
      mark <= wr_valid && wr_mark;
      mark_cut <= wr_cut;
      if (wr_valid && wr_mark) begin
        mark_index <= wr_index;
      end
    end
  end

  // Read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_pipe <= 2'b00;
      track_pipe  <= 2'b00;
    end else begin
      search_pipe <= {search_pipe[0], sr_grant};
      track_pipe  <= {track_pipe[0], tr_grant};
    end
  end

  assign sr_rvalid = search_pipe[1];
  assign tr_rvalid = track_pipe[1];
  assign sr_rdata  = {ram_dout[3], ram_dout[2], ram_dout[1], ram_dout[0]};
  assign tr_rdata  = {ram_dout[3], ram_dout[2], ram_dout[1], ram_dout[0]};

endmodule
