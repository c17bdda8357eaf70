// Preamble search over 64 half-chip offsets and four Doppler bins.
// Each pass streams one window segment from the capture ring at one sample per
// cycle, derotates it for the four bins, and broadcasts the bins and the code
// delay line to LANES correlator lanes, one hypothesis per lane. A pass's sums
// are shifted out of the lanes into the sums SRAM while the next pass runs,
// and the peak follows the writes.
module rdm_search #(
  parameter int LANES = rdm_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         scan_en,

  input  logic         start,
  input  logic         start_req,
  input  logic         abort,
  input  logic [11:0]  window_base,
  input  logic [8:0]   pn_seed,
  input  logic [31:0]  freq_est,
  output logic         busy,
  output logic         done,
  output logic [7:0]   peak_hyp,
  output logic [22:0]  peak_val,

  output logic         sr_req,
  output logic [9:0]   sr_group,
  input  logic         sr_grant,
  input  logic         sr_rvalid,
  input  logic [127:0] sr_rdata,
  input  logic [11:0]  commit_index,

  output logic         sums_men,
  output logic         sums_wen,
  output logic         sums_ren,
  output logic [7:0]   sums_addr,
  output logic [31:0]  sums_din,
  input  logic [31:0]  sums_dout,

  input  logic         hr_req,
  input  logic [7:0]   hr_addr,
  output logic         hr_ack,
  output logic [31:0]  hr_data
);

  // Sizes
  localparam int GROUPS = (LANES + 7) / 8;
  localparam int PASSES = (256 + LANES - 1) / LANES;

  function automatic int max_taps();
    int widest = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      int reach = (((pass * LANES) % 4) + LANES - 1) / 4;
      if (reach > widest) begin
        widest = reach;
      end
    end
    return widest + 1;
  endfunction

  localparam int TAPS = max_taps();

  // Gated steps from the emission of a pass's last useful sample to the
  // step that leaves the last lane group's sum final.
  localparam int COLLECT_DELAY = 6 + GROUPS;

  typedef struct packed {
    logic [9:0]  first_group;
    logic [1:0]  align;
    logic [7:0]  groups;
    logic [2:0]  spread;
    logic [11:0] end_index;
  } geometry_t;

  function automatic geometry_t pass_geometry(input logic [8:0] base, input logic [11:0] window);
    geometry_t   geometry;
    logic [8:0]  last;
    logic [11:0] start_index;
    last = base + 9'(LANES - 1);
    if (last > 9'd255) begin
      last = 9'd255;
    end
    start_index          = window + 12'(base[7:2]);
    geometry.first_group = start_index[11:2];
    geometry.align       = start_index[1:0];
    geometry.spread      = 3'(last[7:2] - base[7:2]);
    geometry.groups      = 8'd128 + ((8'(geometry.align) + 8'(geometry.spread) + 8'd3) >> 2);
    geometry.end_index   = window + 12'(last[7:2]) + 12'd511;
    return geometry;
  endfunction

  // Search parameters
  logic [11:0] window;
  logic [8:0]  seed;
  logic [31:0] freq;
  logic        parameter_clk;

  // Ring fetch
  logic        fetch_active;
  logic [8:0]  fetch_base;
  logic [9:0]  fetch_group;
  logic [7:0]  fetch_left;
  logic [11:0] fetch_need;
  logic [11:0] pass_end_index;
  logic        fetch_ready;
  logic [11:0] need_distance;
  logic [8:0]  fetch_next_base;
  geometry_t   fetch_next;
  geometry_t   start_geometry;
  logic [1:0]  accept_pipe;
  logic        accept;
  logic        fetch_clk;

  // Group buffer
  logic [3:0][23:0] samples;
  logic [2:0]  count;
  logic [1:0]  pick;
  logic [23:0] picked;
  logic        samples_clk;

  // Stream control
  logic        stream_active;
  logic        stream_started;
  logic [8:0]  stream_base;
  logic [9:0]  stream_pos;
  logic [1:0]  stream_align;
  logic [2:0]  stream_spread;
  logic [9:0]  stream_last;
  logic        stream_past;
  logic [8:0]  stream_next_base;
  geometry_t   stream_next;
  logic        emit;
  logic [9:0]  offset;
  logic        leading;
  logic        in_window;
  logic        final_sample;
  logic        lane_enable;
  logic        lane_clk;
  logic        stream_clk;
  logic [1:0]  lane_primed;

  // Bin phase at the pass start
  logic [31:0] walk_phase;
  logic [5:0]  walk_k;
  logic [5:0]  walk_target;
  logic        walk_armed;

  // Result collection
  logic        collect_active;
  logic [3:0]  collect_wait;
  logic [8:0]  collect_base;
  logic [4:0]  collect_index;
  logic        collect_final;
  logic        collect_step;
  logic [8:0]  collect_hyp;
  logic        collect_write;
  logic        collect_shift;
  logic        peak_clk;

  // Host read
  logic        host_pending;
  logic [7:0]  host_addr;
  logic        host_issue;
  logic [1:0]  host_pipe;

  // Sample stage
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic        sample_valid;
  logic        sample_end;
  logic        sample_first;
  logic        sample_pass_first;
  logic [7:0]  sample_base;
  logic [31:0] phase;
  logic [8:0]  position;
  logic        reload;
  logic        code_chip;

  // Scaled stage and decoded sectors
  logic [3:0][11:0] scaled_i;
  logic [3:0][11:0] scaled_q;
  logic [3:0][1:0]  cos_index;
  logic [3:0]       odd_quadrant;
  logic [3:0]       negate;
  logic        scaled_chip;
  logic        scaled_valid;
  logic        scaled_end;
  logic        scaled_first;
  logic        scaled_pass_first;
  logic [7:0]  scaled_base;
  logic [8:0]  position3;
  logic [3:0][8:0] bin_offset;

  // Rotated bins
  logic [3:0][12:0] rotated_i;
  logic [3:0][12:0] rotated_q;

  // Broadcast, one register set per group of eight lanes
  logic [3:0][12:0] bc_bin_i [GROUPS];
  logic [3:0][12:0] bc_bin_q [GROUPS];
  logic [3:0]       bc_negate [GROUPS];
  logic [TAPS-1:0]  bc_chip [GROUPS];
  logic [TAPS-1:0]  bc_valid [GROUPS];
  logic [TAPS-1:0]  bc_end [GROUPS];
  logic [TAPS-1:0]  bc_first [GROUPS];
  logic             bc_pass_first [GROUPS];
  logic [7:0]       bc_base [GROUPS];

  // Result chain, lane n shifts into lane n - 1
  wire [22:0] lane_sum [LANES + 1];

  // Start, abort and finish
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (abort) begin
        busy <= 1'b0;
      end else if (collect_step && collect_final && collect_index == 5'(LANES - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // The parameters and the bin phase walk share one clock gate. The gate
  // opens on the sequencer's start request, a register, because the start
  // itself comes through the abort logic.
  clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (start_req || walk_armed),
    .test_enable (scan_en),
    .gclk        (parameter_clk)
  );

  always_ff @(posedge parameter_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      seed   <= '0;
      freq   <= '0;
    end else if (start) begin
      window <= window_base;
      seed   <= pn_seed;
      freq   <= freq_est;
    end
  end

  // Ring fetch: one group per phase-0 grant, a pass's groups back to back.
  // A request is raised only when the buffer will have room two cycles later.
  assign start_geometry  = pass_geometry(9'd0, window_base);
  assign fetch_next_base = fetch_base + 9'(LANES);
  assign fetch_next      = pass_geometry(fetch_next_base, window);
  assign need_distance   = commit_index - fetch_need - 12'd1;
  assign sr_req          = fetch_active && fetch_ready && !count[2];
  assign sr_group        = fetch_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_ready  <= 1'b0;
    end else if (start) begin
      fetch_active <= 1'b1;
      fetch_ready  <= 1'b0;
    end else if (abort) begin
      fetch_active <= 1'b0;
      fetch_ready  <= 1'b0;
    end else if (sr_grant && fetch_active) begin
      fetch_ready <= 1'b0;
      if (fetch_left == 8'd1 && fetch_next_base >= 9'd256) begin
        fetch_active <= 1'b0;
      end
    end else begin
      fetch_ready <= !need_distance[11];
    end
  end

  // The ring grants only a raised request, so the request and the start
  // request cover every load of the fetch position and the pass end.
  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (start_req || sr_req),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_base  <= '0;
      fetch_group <= '0;
      fetch_left  <= '0;
      fetch_need  <= '0;
    end else if (start) begin
      fetch_base  <= '0;
      fetch_group <= start_geometry.first_group;
      fetch_left  <= start_geometry.groups;
      fetch_need  <= {start_geometry.first_group, 2'b11};
    end else if (sr_grant && fetch_active && !abort) begin
      if (fetch_left != 8'd1) begin
        fetch_group <= fetch_group + 10'd1;
        fetch_left  <= fetch_left - 8'd1;
        fetch_need  <= (fetch_left == 8'd2) ? pass_end_index : {fetch_group + 10'd1, 2'b11};
      end else if (fetch_next_base < 9'd256) begin
        fetch_base  <= fetch_next_base;
        fetch_group <= fetch_next.first_group;
        fetch_left  <= fetch_next.groups;
        fetch_need  <= {fetch_next.first_group, 2'b11};
      end
    end
  end

  // The last group of a pass only needs its samples up to the pass end, so the
  // search never waits for samples beyond the window.
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end_index <= '0;
    end else if (start) begin
      pass_end_index <= start_geometry.end_index;
    end else if (sr_grant && fetch_active && fetch_left == 8'd1) begin
      pass_end_index <= fetch_next.end_index;
    end
  end

  // Read return into the group buffer
  assign accept = sr_rvalid && accept_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_pipe <= 2'b00;
    end else if (start || abort) begin
      accept_pipe <= 2'b00;
    end else begin
      accept_pipe <= {accept_pipe[0], sr_grant && fetch_active};
    end
  end

  // Only the top 12 bits of each 16-bit sample are used by the search
  clock_gate u_samples_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    if (accept) begin
      for (int slot = 0; slot < 4; slot++) begin
        samples[slot] <= {sr_rdata[32 * slot + 20 +: 12], sr_rdata[32 * slot + 4 +: 12]};
      end
    end
  end

  assign emit = stream_active && (count != 3'd0);
  assign pick = 2'(3'd4 - count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (start || abort) begin
      count <= 3'd0;
    end else if (accept) begin
      count <= 3'd4;
    end else if (emit) begin
      count <= count - 3'd1;
    end
  end

  // Stream control: one emitted sample per gated step. A pass emits whole
  // groups, so up to three leading and a few trailing samples lie outside
  // every lane's window and only shift through.
  assign offset       = stream_pos - 10'(stream_align);
  assign leading      = stream_pos <= 10'(stream_align);
  assign in_window    = (stream_pos >= 10'(stream_align)) && (offset < 10'd512);
  assign final_sample = emit && (offset == 10'd511 + 10'(stream_spread)) && (stream_pos >= 10'(stream_align));

  assign stream_next_base = stream_base + 9'(LANES);
  assign stream_next      = pass_geometry(stream_next_base, window);

  // The lanes stop only when the stream runs dry during a pass, which
  // happens under the BIST hold. Before the first sample and after the last
  // the clock runs, so the pipeline flushes and drains.
  assign lane_enable = busy && !(stream_active && stream_started && count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
    end else if (start) begin
      stream_active <= 1'b1;
    end else if (abort) begin
      stream_active <= 1'b0;
    end else if (emit && stream_pos == stream_last && stream_next_base >= 9'd256) begin
      stream_active <= 1'b0;
    end
  end

  // The stream position and the result collection move only on a start,
  // an emitted sample or a collection step
  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (start_req || emit || collect_active),
    .test_enable (scan_en),
    .gclk        (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_started <= 1'b0;
      stream_base    <= '0;
      stream_pos     <= '0;
      stream_align   <= '0;
      stream_spread  <= '0;
      stream_last    <= '0;
      stream_past    <= 1'b0;
    end else if (start) begin
      stream_started <= 1'b0;
      stream_base    <= '0;
      stream_pos     <= '0;
      stream_align   <= start_geometry.align;
      stream_spread  <= start_geometry.spread;
      stream_last    <= {start_geometry.groups - 8'd1, 2'b11};
      stream_past    <= 1'b0;
    end else if (emit && !abort) begin
      stream_started <= 1'b1;
      if (stream_pos != stream_last) begin
        stream_pos  <= stream_pos + 10'd1;
        stream_past <= stream_past || !leading;
      end else if (stream_next_base < 9'd256) begin
        stream_base   <= stream_next_base;
        stream_pos    <= '0;
        stream_align  <= stream_next.align;
        stream_spread <= stream_next.spread;
        stream_last   <= {stream_next.groups - 8'd1, 2'b11};
        stream_past   <= 1'b0;
      end
    end
  end

  // Bin phase walk: k_min x freq for the pass being started, one addition per
  // cycle. It moves on to the next pass once the current one is past its
  // first sample, so the leading samples still see the old value.
  always_comb begin
    walk_target = stream_base[7:2];
    if (stream_past && stream_next_base < 9'd256) begin
      walk_target = stream_next_base[7:2];
    end
  end

  always_ff @(posedge parameter_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_phase <= '0;
      walk_k     <= '0;
    end else if (start) begin
      walk_phase <= '0;
      walk_k     <= '0;
    end else if (walk_k != walk_target) begin
      walk_phase <= walk_phase + freq;
      walk_k     <= walk_k + 6'd1;
    end
  end

  // The walk target moves only with the stream's base and past flags, so the
  // walk can step in a cycle only if it stepped in the one before, or the
  // stream left its leading samples or its pass. The compare is too deep for
  // the gate's enable and is registered here instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_armed <= 1'b0;
    end else begin
      walk_armed <= (walk_k != walk_target) || (emit && (!stream_past || stream_pos == stream_last));
    end
  end

  // Lane clock
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // The first two lane clock edges after a reset open every lane's own gate,
  // so that the block magnitude registers, which have no reset, settle on
  // their inputs exactly as on an ungated clock.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_primed <= 2'b00;
    end else begin
      lane_primed <= {lane_primed[0], 1'b1};
    end
  end

  // Sample stage
  assign reload = !emit || leading;

  assign picked = samples[pick];

  always_ff @(posedge lane_clk) begin
    sample_i <= picked[11:0];
    sample_q <= picked[23:12];
    phase    <= reload ? walk_phase : phase + freq;
    position <= reload ? {3'b000, stream_base[7:2]} : position + 9'd1;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid      <= 1'b0;
      sample_end        <= 1'b0;
      sample_first      <= 1'b0;
      sample_pass_first <= 1'b0;
      sample_base       <= '0;
    end else begin
      sample_valid      <= emit && in_window;
      sample_end        <= offset[6:0] == 7'd127;
      sample_first      <= offset[8:7] == 2'd0;
      sample_pass_first <= emit && stream_pos == 10'd0;
      sample_base       <= stream_base[7:0];
    end
  end

  rdm_pn_gen u_code (
    .clk   (lane_clk),
    .rst_n (rst_n),
    .load  (reload),
    .seed  (seed),
    .step  (!offset[0]),
    .chip  (code_chip)
  );

  // Coefficient products
  function automatic logic [11:0] scale(input logic signed [11:0] x, input int coefficient);
    case (coefficient)
      0:       return x - (x >>> 6);
      1:       return (x >>> 1) + (x >>> 2) + (x >>> 4) + (x >>> 6);
      2:       return (x >>> 1) + (x >>> 4);
      default: return (x >>> 3) + (x >>> 4) + (x >>> 7);
    endcase
  endfunction

  // Bin b adds (2b - 3) x w to the top nine phase bits
  assign position3     = position + {position[7:0], 1'b0};
  assign bin_offset[0] = -position3;
  assign bin_offset[1] = -position;
  assign bin_offset[2] = position;
  assign bin_offset[3] = position3;

  always_ff @(posedge lane_clk) begin
    for (int coefficient = 0; coefficient < 4; coefficient++) begin
      scaled_i[coefficient] <= scale(sample_i, coefficient);
      scaled_q[coefficient] <= scale(sample_q, coefficient);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_chip       <= 1'b0;
      scaled_valid      <= 1'b0;
      scaled_end        <= 1'b0;
      scaled_first      <= 1'b0;
      scaled_pass_first <= 1'b0;
      scaled_base       <= '0;
    end else begin
      scaled_chip       <= code_chip;
      scaled_valid      <= sample_valid;
      scaled_end        <= sample_end;
      scaled_first      <= sample_first;
      scaled_pass_first <= sample_pass_first;
      scaled_base       <= sample_base;
    end
  end

  // Bin rotators. Sector m = 4Q + j is registered decoded: the cosine
  // magnitude index (j, or 3 - j in odd quadrants), the odd-quadrant flag and
  // the common sign of both outputs, which is negative in quadrants 1 and 2.
  for (genvar bin = 0; bin < 4; bin++) begin : g_bin
    logic [8:0] angle;

    assign angle = phase[31:23] + bin_offset[bin];

    always_ff @(posedge lane_clk) begin
      cos_index[bin]    <= angle[7] ? ~angle[6:5] : angle[6:5];
      odd_quadrant[bin] <= angle[7];
      negate[bin]       <= angle[8] ^ angle[7];
    end

    rdm_bin_rotator u_rotator (
      .scaled_i     (scaled_i),
      .scaled_q     (scaled_q),
      .cos_index    (cos_index[bin]),
      .odd_quadrant (odd_quadrant[bin]),
      .inner_i      (rotated_i[bin]),
      .inner_q      (rotated_q[bin])
    );
  end

  // Broadcast head and code delay line. Tap n carries the chip and window
  // flags n samples late, so a lane at offset k_min + n reads tap n. The
  // first sample of a pass clears the later taps, because a wider pass
  // would otherwise see the previous pass's last window flags.
  always_ff @(posedge lane_clk) begin
    bc_bin_i[0]  <= rotated_i;
    bc_bin_q[0]  <= rotated_q;
    bc_negate[0] <= negate;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_chip[0]       <= '0;
      bc_valid[0]      <= '0;
      bc_end[0]        <= '0;
      bc_first[0]      <= '0;
      bc_pass_first[0] <= 1'b0;
      bc_base[0]       <= '0;
    end else begin
      bc_chip[0][0]    <= scaled_chip;
      bc_valid[0][0]   <= scaled_valid;
      bc_end[0][0]     <= scaled_end;
      bc_first[0][0]   <= scaled_first;
      for (int tap = 1; tap < TAPS; tap++) begin
        bc_chip[0][tap]  <= bc_chip[0][tap - 1];
        bc_valid[0][tap] <= bc_valid[0][tap - 1] && !scaled_pass_first;
        bc_end[0][tap]   <= bc_end[0][tap - 1];
        bc_first[0][tap] <= bc_first[0][tap - 1];
      end
      bc_pass_first[0] <= scaled_pass_first;
      bc_base[0]       <= scaled_base;
    end
  end

  // Each further lane group sees the broadcast one step later
  for (genvar group = 1; group < GROUPS; group++) begin : g_relay
    always_ff @(posedge lane_clk) begin
      bc_bin_i[group]  <= bc_bin_i[group - 1];
      bc_bin_q[group]  <= bc_bin_q[group - 1];
      bc_negate[group] <= bc_negate[group - 1];
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        bc_chip[group]       <= '0;
        bc_valid[group]      <= '0;
        bc_end[group]        <= '0;
        bc_first[group]      <= '0;
        bc_pass_first[group] <= 1'b0;
        bc_base[group]       <= '0;
      end else begin
        bc_chip[group]       <= bc_chip[group - 1];
        bc_valid[group]      <= bc_valid[group - 1];
        bc_end[group]        <= bc_end[group - 1];
        bc_first[group]      <= bc_first[group - 1];
        bc_pass_first[group] <= bc_pass_first[group - 1];
        bc_base[group]       <= bc_base[group - 1];
      end
    end
  end

  // Lanes
  assign lane_sum[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rdm_lane #(
      .INDEX (lane),
      .TAPS  (TAPS)
    ) u_lane (
      .clk         (lane_clk),
      .free_clk    (clk),
      .lane_enable (lane_enable),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .prime       (!lane_primed[1]),
      .pass_first  (bc_pass_first[lane / 8]),
      .pass_base   (bc_base[lane / 8]),
      .bin_i       (bc_bin_i[lane / 8]),
      .bin_q       (bc_bin_q[lane / 8]),
      .bin_negate  (bc_negate[lane / 8]),
      .tap_chip    (bc_chip[lane / 8]),
      .tap_valid   (bc_valid[lane / 8]),
      .tap_end     (bc_end[lane / 8]),
      .tap_first   (bc_first[lane / 8]),
      .shift       (collect_shift),
      .shift_in    (lane_sum[lane + 1]),
      .sum         (lane_sum[lane])
    );
  end

  // Result collection: lane 0 holds lane n's sum in the n-th collection step
  assign collect_shift = collect_active && collect_wait == 4'd0;
  assign collect_step  = collect_shift && lane_enable;
  assign collect_hyp   = collect_base + 9'(collect_index);
  assign collect_write = collect_step && !collect_hyp[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_active <= 1'b0;
    end else if (start || abort) begin
      collect_active <= 1'b0;
    end else if (final_sample) begin
      collect_active <= 1'b1;
    end else if (collect_step && collect_index == 5'(LANES - 1)) begin
      collect_active <= 1'b0;
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_wait  <= '0;
      collect_base  <= '0;
      collect_index <= '0;
      collect_final <= 1'b0;
    end else if (!start && !abort) begin
      if (final_sample) begin
        collect_wait  <= 4'(COLLECT_DELAY);
        collect_base  <= stream_base;
        collect_index <= '0;
        collect_final <= stream_next_base >= 9'd256;
      end else if (collect_active && lane_enable) begin
        if (collect_wait != 4'd0) begin
          collect_wait <= collect_wait - 4'd1;
        end else if (collect_index != 5'(LANES - 1)) begin
          collect_index <= collect_index + 5'd1;
        end
      end
    end
  end

  // Peak, lowest hypothesis on ties
  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (collect_shift),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_hyp <= '0;
      peak_val <= '0;
    end else if (collect_write && (collect_hyp == 9'd0 || lane_sum[0] > peak_val)) begin
      peak_hyp <= collect_hyp[7:0];
      peak_val <= lane_sum[0];
    end
  end

  // Host reads of the sums wait for the search's writes and the BIST hold
  assign host_issue = host_pending && !collect_write && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_addr    <= '0;
      host_pipe    <= 2'b00;
    end else begin
      if (hr_req) begin
        host_pending <= 1'b1;
        host_addr    <= hr_addr;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_pipe <= {host_pipe[0], host_issue};
    end
  end

  assign hr_ack  = host_pipe[1];
  assign hr_data = sums_dout;

  // Sums SRAM port
  assign sums_men  = (collect_write && !hold) || host_issue;
  assign sums_wen  = collect_write && !hold;
  assign sums_ren  = host_issue;
  assign sums_addr = collect_write ? collect_hyp[7:0] : host_addr;
  assign sums_din  = {9'd0, lane_sum[0]};

endmodule
