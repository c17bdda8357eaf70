// The slot sequencer swaps loop state at every slot strobe, runs the slot
// and queues its record. On the synchronized strobe (edge 0) we freeze
// tracking, close the coincidence window at edge 1, write the ended slot's
// loop groups back, read the next slot from all four state SRAMs and hand
// the registered words to the units as a restore pulse at edge 5. Once the
// slot strobe's mark has reached the ring, tracking starts at window sample
// 0, and a search over the 575-sample window runs beside it. At its done the
// tracking unit is restored again and starts over with the search result.
module rdm_sequencer
  import rdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        test_mode,
  input  logic        slot_strobe,
  input  logic        frame_strobe,
  input  logic        epoch_strobe,
  input  logic        enable,
  input  logic [9:0]  nslots,
  input  logic        dp_in_reset,
  output logic [3:0]  st_men,
  output logic [3:0]  st_wen,
  output logic [3:0]  st_ren,
  output logic [8:0]  st_addr,
  output logic [63:0] st_din [4],
  output logic [63:0] st_bm [4],
  input  logic [63:0] st_dout [4],
  input  logic [11:0] wr_index,
  input  logic [11:0] commit_index,
  input  logic        overrun,
  input  logic        fe_overflow,
  output logic        prot_valid,
  output logic [11:0] prot_index,
  output logic        search_start,
  output logic        search_abort,
  output logic [11:0] window_base,
  output logic [8:0]  pn_seed,
  output logic [31:0] freq_est,
  input  logic        search_busy,
  input  logic        search_done,
  input  logic [7:0]  peak_hyp,
  input  logic [22:0] peak_val,
  output logic        track_restore,
  output logic        track_restore_next,
  output logic [63:0] restore_g0,
  output logic [63:0] restore_g1,
  output logic [63:0] restore_g2,
  output logic [63:0] restore_g3,
  output logic        track_freeze,
  output logic        track_start,
  output logic        track_start_next,
  output logic        track_use_search,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        track_busy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] track_index,
  input  logic [63:0] save_g0,
  input  logic [63:0] save_g1,
  input  logic [63:0] save_g2,
  input  logic        loops_live,
  input  logic        mark,
  input  logic        mark_cut,
  input  logic [11:0] mark_index,
  input  logic [15:0] mark_count,
  output logic        strobe_rise,
  output logic        strobe_accept,
  output logic        marks_pending,
  input  logic        mark_restart,
  input  logic        fe_in_reset,
  output logic        hr_req,
  output logic [7:0]  hr_addr,
  input  logic        hr_ack,
  input  logic [31:0] hr_data,
  input  logic        hp_req,
  input  logic        hp_we,
  input  logic [15:0] hp_addr,
  input  logic [31:0] hp_wdata,
  output logic        hp_ack,
  output logic [31:0] hp_rdata,
  output logic        hp_err,
  output logic [2:0]  queue_count,
  output logic        slot_active,
  output logic        irq_record,
  output logic        irq_drop,
  output logic        irq_overrun,
  output logic        irq_search_done,
  output logic        irq_fifo_overflow
);

  typedef enum logic [2:0] {
    SW_IDLE,
    SW_CHOOSE,
    SW_READ,
    SW_WAIT,
    SW_DATA,
    SW_CAPTURE,
    SW_RESTORE
  } swap_state_t;

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_MARK,
    RUN_TRACK_START,
    RUN_WINDOW,
    RUN_SEARCH,
    RUN_RELOAD,
    RUN_TRACK
  } run_state_t;

  typedef enum logic [3:0] {
    HOST_IDLE,
    HOST_STATE,
    HOST_PRESENT,
    HOST_WAIT,
    HOST_DATA,
    HOST_MERGE,
    HOST_SNAPSHOT,
    HOST_SELECT,
    HOST_REGISTER,
    HOST_SUMS,
    HOST_ANSWER
  } host_state_t;

  swap_state_t swap_state;
  run_state_t  run_state;
  host_state_t host_state;

  // Strobes
  logic [2:0]  strobe_sync;
  logic [2:0]  strobe_last;
  logic        strobes_open;
  logic        slot_accept;
  logic        frame_rise;
  logic        epoch_rise;
  logic        hold_last;
  logic        hold_rise;
  logic        stop_all;
  logic        swap_stop;

  // Slot bookkeeping
  logic [8:0]  cur_slot;
  logic [8:0]  next_slot;
  logic [8:0]  next_slot_q;
  logic [9:0]  slot_count;
  logic [9:0]  slot_plus_one;
  logic        frame_pending;
  logic        frame_seen;
  logic        active;
  logic        writeback_needed;
  logic        writeback_pending;
  logic [15:0] epoch;
  logic [15:0] slot_epoch;

  // Slot outcome
  logic        searched;
  logic        search_late;
  logic        slot_overrun;
  logic        slot_fifo_overflow;
  logic [7:0]  slot_peak;
  logic [11:0] window_used;
  logic        window_ready;
  logic [15:0] window_count;
  logic        slot_search;
  logic        swap_restore;
  logic        reload_restore_next;
  logic        reload_freeze;
  logic [2:0]  reload_count;

  // Slot marks
  logic        mark_owed;
  logic [1:0]  marks_out;
  logic [1:0]  marks_out_next;
  logic [1:0]  marks_skip;
  logic        mark_use;
  logic        mark_settle;
  logic        window_known;
  logic [11:0] mark_base;
  logic [15:0] mark_base_count;

  // Figures
  logic        swap_timing;
  logic [3:0]  swap_count;
  logic [3:0]  swap_last;
  logic [3:0]  swap_max;
  logic        search_timing;
  logic [15:0] search_count;
  logic [15:0] search_last;
  logic [15:0] search_max;
  logic [7:0]  last_peak_hyp;
  logic [22:0] last_peak_val;

  // State SRAM requests
  logic        host_issue;
  logic        host_port_free;
  logic        request_writeback;
  logic        request_read;
  logic [3:0]  writeback_q;
  logic        host_we_q;
  logic        host_half_q;
  logic [7:0]  host_read_select;
  logic [31:0] host_wdata_q;
  logic        host_masked;
  logic [1:0]  host_macro;
  logic [63:0] save_group [4];
  logic [63:0] restore_group [4];
  logic [31:0] host_macro_word [4];
  logic [31:0] host_read_word;

  // Records and register reads
  logic [127:0] record;
  logic         record_push;
  logic         record_pop;
  logic [31:0]  queue_word;
  logic [31:0]  register_data;
  logic         is_state;
  logic         is_sums;

  // Strobe synchronizers and edges
  sync_2ff #(
    .WIDTH (3)
  ) u_strobe_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({epoch_strobe, frame_strobe, slot_strobe}),
    .q     (strobe_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_last <= '0;
      hold_last <= 1'b0;
    end else begin
      strobe_last <= strobe_sync;
      hold_last <= hold;
    end
  end

  assign stop_all = hold | dp_in_reset;

  // A datapath reset seen between edge 0 and edge 1 stops the swap one edge
  // later, after the record push and the write-back have read the loop state
  // that the accepted strobe froze. The loop state is kept through the reset.
  assign swap_stop = hold | (dp_in_reset & (swap_state != SW_CHOOSE));
  assign hold_rise = hold & ~hold_last;
  assign strobes_open = enable & ~stop_all;
  assign slot_accept = strobe_sync[0] & ~strobe_last[0] & strobes_open & (swap_state == SW_IDLE);
  assign frame_rise = strobe_sync[1] & ~strobe_last[1] & strobes_open;
  assign epoch_rise = strobe_sync[2] & ~strobe_last[2] & strobes_open;

  assign track_freeze = slot_accept | hold_rise | reload_freeze;
  assign search_abort = slot_accept | hold_rise;

  // Next slot, chosen when the coincidence window closes at edge 1
  assign slot_count = (nslots == 10'd0 || nslots > 10'(MAX_SLOTS)) ? 10'(MAX_SLOTS) : nslots;
  assign slot_plus_one = {1'b0, cur_slot} + 10'd1;

  always_comb begin
    if (frame_seen || frame_rise || slot_plus_one >= slot_count) begin
      next_slot = '0;
    end else begin
      next_slot = slot_plus_one[8:0];
    end
  end

  assign writeback_needed = active & restore_g3[G3_SLOT_ENABLE];

  // Swap schedule. The host access decided in the strobe's own cycle does
  // not look at the strobe, so it keeps edge 1 and pushes the swap by one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_state <= SW_IDLE;
      cur_slot <= 9'd511;
      next_slot_q <= '0;
      frame_pending <= 1'b0;
      frame_seen <= 1'b0;
      active <= 1'b0;
      writeback_pending <= 1'b0;
      epoch <= '0;
      slot_epoch <= '0;
    end else begin
      if (epoch_rise) begin
        epoch <= epoch + 16'd1;
      end

      if (frame_rise && !slot_accept && swap_state != SW_CHOOSE) begin
        frame_pending <= 1'b1;
      end

      if (swap_stop) begin
        swap_state <= SW_IDLE;
        active <= 1'b0;
        writeback_pending <= 1'b0;
        // Past edge 1 the ended slot is written back and its record pushed,
        // so the chosen slot is committed as at edge 6.
        if (swap_state != SW_IDLE && swap_state != SW_CHOOSE) begin
          cur_slot <= next_slot_q;
        end
      end else begin
        case (swap_state)
          SW_IDLE: begin
            if (slot_accept) begin
              frame_seen <= frame_rise | frame_pending;
              writeback_pending <= writeback_needed & host_issue;
              swap_state <= SW_CHOOSE;
            end
          end

          SW_CHOOSE: begin
            next_slot_q <= next_slot;
            slot_epoch <= epoch_rise ? epoch + 16'd1 : epoch;
            frame_pending <= 1'b0;
            writeback_pending <= 1'b0;
            if (writeback_pending) begin
              swap_state <= SW_READ;
            end else begin
              swap_state <= SW_WAIT;
            end
          end

          SW_READ: swap_state <= SW_WAIT;
          SW_WAIT: swap_state <= SW_DATA;
          SW_DATA: swap_state <= SW_CAPTURE;
          SW_CAPTURE: swap_state <= SW_RESTORE;

          SW_RESTORE: begin
            cur_slot <= next_slot_q;
            active <= 1'b1;
            swap_state <= SW_IDLE;
          end

          default: swap_state <= SW_IDLE;
        endcase
      end
    end
  end

  // The restore pulse starts at a flop of its own, kept apart from the swap
  // state, because it loads every loop register in the tracking unit. A hold
  // that rises in the restore cycle itself still restores, but the freeze
  // keeps the loops idle and the swap figure is dropped as for any stopped
  // swap.
  // The search's done freezes the tracking and restores the loops once more
  // from the same words, five cycles later as in a swap, because the
  // tracking unit's feed relies on that spacing.
  assign reload_freeze = (run_state == RUN_SEARCH) & search_done & ~stop_all & ~slot_accept;
  assign reload_restore_next = (run_state == RUN_RELOAD) & (reload_count == 3'd3) & ~stop_all & ~slot_accept;
  assign track_restore_next = ((swap_state == SW_CAPTURE) & ~stop_all) | reload_restore_next;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_restore <= 1'b0;
    end else begin
      track_restore <= track_restore_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_restore <= 1'b0;
    end else begin
      swap_restore <= (swap_state == SW_CAPTURE) & ~stop_all;
    end
  end

  // State SRAM port: an issued host access, then write-back, then read
  assign request_writeback = ~swap_stop & ~host_issue &
                             ((swap_state == SW_IDLE && slot_accept && writeback_needed) ||
                              (swap_state == SW_CHOOSE && writeback_pending));
  assign request_read = ~swap_stop & ~host_issue &
                        ((swap_state == SW_CHOOSE && !writeback_pending) || swap_state == SW_READ);

  assign host_port_free = (swap_state != SW_CHOOSE) && (swap_state != SW_READ);
  assign host_issue = (host_state == HOST_STATE) && host_port_free && !hold;
  assign host_macro = GROUP_MACRO[2 * hp_addr[2:1] +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_men <= '0;
      st_wen <= '0;
      st_ren <= '0;
      st_addr <= '0;
      host_we_q <= 1'b0;
      host_half_q <= 1'b0;
      host_read_select <= '0;
      host_wdata_q <= '0;
    end else begin
      st_men <= '0;
      st_wen <= '0;
      st_ren <= '0;
      if (host_issue) begin
        st_men[host_macro] <= 1'b1;
        st_wen[host_macro] <= hp_we;
        st_ren[host_macro] <= ~hp_we;
        st_addr <= hp_addr[11:3];
        host_we_q <= hp_we;
        host_half_q <= hp_addr[0];
        host_read_select <= 8'd1 << {host_macro, hp_addr[0]};
        host_wdata_q <= hp_wdata;
      end else if (request_writeback) begin
        st_men <= '1;
        st_wen <= '1;
        st_addr <= cur_slot;
      end else if (request_read) begin
        st_men <= '1;
        st_ren <= '1;
        st_addr <= (swap_state == SW_CHOOSE) ? next_slot : next_slot_q;
      end
    end
  end

  // Write-back flag, one copy for each state SRAM. Each copy steers the
  // 128 data and mask selects of its own macro, so that it can sit by that
  // macro's pins; the four SRAMs lie hundreds of micrometres apart, and one
  // shared flop missed the cycle at the slow corner (run r12). keep stops
  // synthesis from merging the equal copies.
  for (genvar m = 0; m < 4; m++) begin : g_writeback
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        writeback_q[m] <= 1'b0;
      end else begin
        writeback_q[m] <= ~host_issue & request_writeback;
      end
    end
  end

  // Write data by field group. The configuration group is written back
  // with an all-zero bit mask, so its SRAM copy stays the host's.
  assign save_group[0] = save_g0;
  assign save_group[1] = save_g1;
  assign save_group[2] = save_g2;
  assign save_group[3] = '0;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (writeback_q[GROUP_MACRO[2 * g +: 2]]) begin
        st_din[GROUP_MACRO[2 * g +: 2]] = save_group[g];
        st_bm[GROUP_MACRO[2 * g +: 2]] = (g == 3) ? '0 : '1;
      end else begin
        st_din[GROUP_MACRO[2 * g +: 2]] = {host_wdata_q, host_wdata_q};
        st_bm[GROUP_MACRO[2 * g +: 2]] = host_half_q ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end
  end

  // Restore words, registered beside the units at edge 4. They hold for
  // the whole slot, because the search's done restores the loops again.
  always_ff @(posedge clk) begin
    if (swap_state == SW_CAPTURE) begin
      for (int g = 0; g < 4; g++) begin
        restore_group[g] <= st_dout[GROUP_MACRO[2 * g +: 2]];
      end
    end
  end

  assign restore_g0 = restore_group[0];
  assign restore_g1 = restore_group[1];
  assign restore_g2 = restore_group[2];
  assign restore_g3 = restore_group[3];
  assign pn_seed = restore_g3[8:0];
  assign freq_est = restore_g0[63:32];

  // Slot run: window, search, tracking
  assign window_used = commit_index - window_base;
  assign window_ready = !window_used[11] && window_used >= 12'(WINDOW_SAMPLES);

  // Marks of restarts
  // The front end restarts decimation only for the strobe accepted last, and
  // every restart comes back through the ring as a mark, or as a cut mark
  // when the next restart cuts its group. At an accept the restarts still
  // out belong to earlier strobes, so we skip that many marks and take the
  // next one as this slot's. A front-end reset or a stopped datapath loses
  // the marks out.
  assign mark_settle = mark | mark_cut;
  assign mark_use = mark & mark_owed & (marks_skip == 2'd0) & ~slot_accept & ~stop_all;

  always_comb begin
    marks_out_next = marks_out;
    if (mark_restart && !mark_settle && marks_out != 2'd3)
      marks_out_next = marks_out + 2'd1;
    else if (mark_settle && !mark_restart && marks_out != 2'd0)
      marks_out_next = marks_out - 2'd1;
  end

  // Every strobe rise and its verdict go to the front end
  assign strobe_rise = strobe_sync[0] & ~strobe_last[0];
  assign strobe_accept = slot_accept;
  assign marks_pending = mark_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marks_out <= '0;
      marks_skip <= '0;
      mark_owed <= 1'b0;
      window_known <= 1'b0;
      mark_base <= '0;
      mark_base_count <= '0;
    end else begin
      marks_out <= (stop_all || fe_in_reset) ? 2'd0 : marks_out_next;
      if (stop_all) begin
        marks_skip <= '0;
        mark_owed <= 1'b0;
        window_known <= 1'b0;
      end else if (slot_accept) begin
        marks_skip <= fe_in_reset ? 2'd0 : marks_out_next;
        mark_owed <= 1'b1;
        window_known <= 1'b0;
      end else begin
        if (fe_in_reset) begin
          marks_skip <= '0;
        end else if (mark_settle && marks_skip != 2'd0) begin
          marks_skip <= marks_skip - 2'd1;
        end
        if (mark_use) begin
          mark_owed <= 1'b0;
          window_known <= 1'b1;
          mark_base <= mark_index;
          mark_base_count <= mark_count;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
      window_base <= '0;
      window_count <= '0;
      search_start <= 1'b0;
      track_use_search <= 1'b0;
      slot_search <= 1'b0;
      searched <= 1'b0;
      search_late <= 1'b0;
      slot_peak <= '0;
      reload_count <= '0;
    end else begin
      search_start <= 1'b0;

      if (stop_all || slot_accept) begin
        run_state <= RUN_IDLE;
        search_late <= slot_search && !searched && !(run_state == RUN_SEARCH && search_done);
        if (run_state == RUN_SEARCH && search_done) begin
          searched <= 1'b1;
          slot_peak <= peak_hyp;
        end
      end else if (swap_restore) begin
        // The ring protects from here until the mark is in
        if (mark_use) begin
          window_base <= mark_index;
          window_count <= mark_count;
        end else if (window_known) begin
          window_base <= mark_base;
          window_count <= mark_base_count;
        end else begin
          window_base <= wr_index;
        end
        searched <= 1'b0;
        search_late <= 1'b0;
        track_use_search <= 1'b0;
        slot_search <= restore_g3[G3_SEARCH_ENABLE];
        if (!restore_g3[G3_SLOT_ENABLE]) begin
          run_state <= RUN_IDLE;
        end else begin
          run_state <= RUN_MARK;
        end
      end else begin
        if (mark_use) begin
          window_base <= mark_index;
          window_count <= mark_count;
        end

        case (run_state)
          RUN_MARK: begin
            if (window_known) begin
              run_state <= RUN_TRACK_START;
            end
          end

          RUN_TRACK_START: begin
            run_state <= (slot_search && !searched) ? RUN_WINDOW : RUN_TRACK;
          end

          RUN_WINDOW: begin
            if (window_ready && !search_busy) begin
              search_start <= 1'b1;
              run_state <= RUN_SEARCH;
            end
          end

          RUN_SEARCH: begin
            if (search_done) begin
              searched <= 1'b1;
              slot_peak <= peak_hyp;
              track_use_search <= 1'b1;
              reload_count <= '0;
              run_state <= RUN_RELOAD;
            end
          end

          RUN_RELOAD: begin
            reload_count <= reload_count + 3'd1;
            if (reload_count == 3'd4) begin
              run_state <= RUN_TRACK_START;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // Tracking start, with its decode also sent a cycle ahead so that the
  // tracking unit can register its load selects
  assign track_start_next = ~stop_all & ~slot_accept & ~track_restore & (run_state == RUN_TRACK_START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      track_start <= 1'b0;
    else
      track_start <= track_start_next;
  end

  assign prot_valid = (run_state != RUN_IDLE);
  assign prot_index = (run_state == RUN_TRACK) ? track_index : window_base;
  assign slot_active = active & restore_g3[G3_SLOT_ENABLE];

  // Error flags of the running slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_overrun <= 1'b0;
      slot_fifo_overflow <= 1'b0;
      irq_overrun <= 1'b0;
      irq_fifo_overflow <= 1'b0;
    end else begin
      irq_overrun <= overrun;
      irq_fifo_overflow <= fe_overflow;
      if (swap_restore) begin
        slot_overrun <= 1'b0;
        slot_fifo_overflow <= 1'b0;
      end else begin
        if (overrun) begin
          slot_overrun <= 1'b1;
        end
        if (fe_overflow) begin
          slot_fifo_overflow <= 1'b1;
        end
      end
    end
  end

  // Swap and search figures, both counted from edge 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_timing <= 1'b0;
      swap_count <= '0;
      swap_last <= '0;
      swap_max <= '0;
      search_timing <= 1'b0;
      search_count <= '0;
      search_last <= '0;
      search_max <= '0;
      last_peak_hyp <= '0;
      last_peak_val <= '0;
    end else begin
      if (slot_accept) begin
        swap_timing <= 1'b1;
        swap_count <= 4'd1;
      end else if (stop_all) begin
        swap_timing <= 1'b0;
      end else if (swap_timing) begin
        if (loops_live) begin
          swap_timing <= 1'b0;
          swap_last <= swap_count;
          if (swap_count > swap_max) begin
            swap_max <= swap_count;
          end
        end else if (swap_count != 4'hF) begin
          swap_count <= swap_count + 4'd1;
        end
      end

      if (slot_accept) begin
        search_timing <= 1'b1;
        search_count <= 16'd1;
      end else if (search_timing) begin
        if (run_state == RUN_SEARCH && search_done) begin
          search_timing <= 1'b0;
          search_last <= search_count;
          if (search_count > search_max) begin
            search_max <= search_count;
          end
        end else if (stop_all || (swap_restore && !(restore_g3[G3_SLOT_ENABLE] && restore_g3[G3_SEARCH_ENABLE]))) begin
          search_timing <= 1'b0;
        end else if (search_count != 16'hFFFF) begin
          search_count <= search_count + 16'd1;
        end
      end

      if (run_state == RUN_SEARCH && search_done) begin
        last_peak_hyp <= peak_hyp;
        last_peak_val <= peak_val;
      end
    end
  end

  assign irq_search_done = (run_state == RUN_SEARCH) && search_done;

  // Record of the ended slot, pushed at edge 1
  assign record_push = (swap_state == SW_CHOOSE) && writeback_needed && !swap_stop;

  always_comb begin
    record[15:0] = {7'd0, cur_slot};
    record[31:16] = slot_epoch;
    record[63:32] = save_g1[31:0];
    record[95:64] = save_g0[63:32];
    record[103:96] = searched ? slot_peak : save_g2[G2_PEAK_LSB +: 8];
    record[104] = searched;
    record[105] = search_late;
    record[106] = save_g2[G2_LOCKED];
    record[107] = slot_overrun;
    record[108] = slot_fifo_overflow;
    record[111:109] = '0;
    record[127:112] = save_g2[G2_BLOCKS_LSB +: 16];
  end

  rdm_record_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (record_push),
    .push_data (record),
    .pop       (record_pop),
    .read_word (hp_addr[1:0]),
    .head_word (queue_word),
    .count     (queue_count),
    .pushed    (irq_record),
    .dropped   (irq_drop)
  );

  // Host port
  assign is_state = (hp_addr[15:12] == STATE_PAGE);
  assign is_sums = (hp_addr[15:8] == SUMS_PAGE);
  assign record_pop = (host_state == HOST_REGISTER) && !hp_we && (hp_addr == ADDR_RECORD3);

  always_comb begin
    register_data = '0;
    case (hp_addr)
      ADDR_SLOT: register_data = {epoch, 7'd0, cur_slot};
      ADDR_SWAP_CYCLES: register_data = {24'd0, swap_max, swap_last};
      ADDR_SEARCH_CYCLES: register_data = {search_max, search_last};
      ADDR_PEAK: register_data = {1'b0, last_peak_val, last_peak_hyp};
      ADDR_WINDOW: register_data = {window_count, 4'd0, window_base};
      ADDR_RECORD0,
      ADDR_RECORD0 + 16'd1,
      ADDR_RECORD0 + 16'd2,
      ADDR_RECORD3: register_data = queue_word;
      default: register_data = '0;
    endcase
  end

  // Read word by a one-hot select of macro and half, kept apart from the
  // bit-mask half, which fans out to every write mask bit. The half is
  // chosen in a register beside each macro and the four are merged a cycle
  // later, because the state macros lie too far apart for one cycle.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      host_macro_word[m] <= ({32{host_read_select[2 * m]}} & st_dout[m][31:0]) |
                            ({32{host_read_select[2 * m + 1]}} & st_dout[m][63:32]);
    end
  end

  assign host_read_word = host_macro_word[0] | host_macro_word[1] | host_macro_word[2] | host_macro_word[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_masked <= 1'b0;
      hp_ack <= 1'b0;
      hp_rdata <= '0;
      hp_err <= 1'b0;
      hr_req <= 1'b0;
      hr_addr <= '0;
    end else begin
      hp_ack <= 1'b0;
      hr_req <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (hp_req) begin
            hp_rdata <= '0;
            hp_err <= 1'b0;
            if (is_state) begin
              hp_err <= hold;
              if (hold) begin
                host_state <= HOST_ANSWER;
              end else begin
                host_state <= HOST_STATE;
              end
            end else if (is_sums) begin
              if (stop_all) begin
                hp_err <= 1'b1;
                host_state <= HOST_ANSWER;
              end else if (hp_we) begin
                host_state <= HOST_ANSWER;
              end else begin
                hr_req <= 1'b1;
                hr_addr <= hp_addr[7:0];
                host_state <= HOST_SUMS;
              end
            end else begin
              host_state <= HOST_SNAPSHOT;
            end
          end
        end

        HOST_STATE: begin
          if (hold) begin
            hp_err <= 1'b1;
            host_state <= HOST_ANSWER;
          end else if (host_issue) begin
            host_state <= HOST_PRESENT;
          end
        end

        // A hold that rises while the access is presented masks A_MEN,
        // so the access is reported as refused.
        HOST_PRESENT: begin
          host_masked <= hold;
          if (host_we_q) begin
            hp_err <= hold;
            hp_ack <= 1'b1;
            host_state <= HOST_IDLE;
          end else begin
            host_state <= HOST_WAIT;
          end
        end

        HOST_WAIT: begin
          host_state <= HOST_DATA;
        end

        HOST_DATA: begin
          host_state <= HOST_MERGE;
        end

        HOST_MERGE: begin
          hp_err <= host_masked;
          if (!host_masked) begin
            hp_rdata <= host_read_word;
          end
          hp_ack <= 1'b1;
          host_state <= HOST_IDLE;
        end

        // Every register read waits the two cycles of the record queue's
        // read port, so all of them answer alike.
        HOST_SNAPSHOT: begin
          host_state <= HOST_SELECT;
        end

        HOST_SELECT: begin
          host_state <= HOST_REGISTER;
        end

        HOST_REGISTER: begin
          hp_rdata <= hp_we ? '0 : register_data;
          hp_ack <= 1'b1;
          host_state <= HOST_IDLE;
        end

        HOST_SUMS: begin
          if (hr_ack) begin
            hp_rdata <= hr_data;
            hp_ack <= 1'b1;
            host_state <= HOST_IDLE;
          end else if (dp_in_reset) begin
            hp_err <= 1'b1;
            hp_ack <= 1'b1;
            host_state <= HOST_IDLE;
          end
        end

        HOST_ANSWER: begin
          hp_ack <= 1'b1;
          host_state <= HOST_IDLE;
        end

        default: host_state <= HOST_IDLE;
      endcase
    end
  end

endmodule
