// SPI target (mode 0) with the chip's register file and interrupt.
// The spi_sclk side shifts the frame and, once command and address (and
// write data) are in, copies them into holding registers and raises a
// request level that spi_cs_n high clears. The clk side takes the request
// on its synchronized rise, serves it here or through the sequencer's host
// port, and answers with an acknowledge that the spi_sclk side samples
// before it launches the first data bit of a read.
module rdm_spi
  import rdm_pkg::*;
(
  input  logic        sclk,
  input  logic        rst_spi_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        hp_req,
  output logic        hp_we,
  output logic [15:0] hp_addr,
  output logic [31:0] hp_wdata,
  input  logic        hp_ack,
  input  logic [31:0] hp_rdata,
  input  logic        hp_err,
  output logic        ctrl_enable,
  output logic        fe_reset,
  output logic        dp_reset,
  output logic        bist_start,
  output logic [3:0]  decim,
  output logic [9:0]  nslots,
  input  logic [2:0]  queue_count,
  input  logic        search_busy,
  input  logic        track_busy,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [8:0]  bist_fail_vec,
  input  logic        slot_active,
  input  logic        dp_in_reset,
  input  logic        fe_in_reset,
  input  logic        irq_record,
  input  logic        irq_drop,
  input  logic        irq_overrun,
  input  logic        irq_search_done,
  input  logic        irq_bist_done,
  input  logic        irq_fifo_overflow,
  output logic        spi_irq
);

  // spi_sclk domain
  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic [7:0]  command;
  logic [15:0] frame_addr;
  logic        req;
  logic        ack_sync;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  // clk domain
  logic        req_sync;
  logic        taken;
  logic        ack;
  logic [31:0] ack_data;
  logic        access_busy;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        local_pending;
  logic        remote_pending;
  logic [31:0] local_rdata;
  logic        local_hit;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic        refused;
  logic        accept;
  logic        answer;
  logic        access_clk;
  logic        answer_clk;
  logic        register_clk;

  // Frame shift on spi_sclk. bit_count holds the number of bits already
  // received, so the edge that samples frame bit n sees n - 1.
  always_ff @(posedge sclk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      bit_count <= '0;
      shift_in <= '0;
      shift_out <= '0;
      command <= '0;
      frame_addr <= '0;
      req <= 1'b0;
    end else begin
      if (bit_count != 7'd127) begin
        bit_count <= bit_count + 7'd1;
      end
      shift_in <= {shift_in[29:0], spi_mosi};

      if (bit_count == 7'd7) begin
        command <= {shift_in[6:0], spi_mosi};
      end

      if (bit_count == 7'd23) begin
        frame_addr <= {shift_in[14:0], spi_mosi};
        if (command == CMD_READ) begin
          req <= 1'b1;
        end
      end

      if (bit_count == 7'd55 && command == CMD_WRITE) begin
        req <= 1'b1;
      end

      // The edge after the dummy byte launches data bit 31
      if (bit_count == 7'd31 && command == CMD_READ) begin
        shift_out <= ack_sync ? ack_data : 32'hFFFF_FFFF;
      end else begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  // Holding registers keep their value through spi_cs_n high, so the clk
  // side may sample them on the synchronized request at any later time.
  always_ff @(posedge sclk) begin
    if (bit_count == 7'd23 && command == CMD_READ) begin
      hold_we <= 1'b0;
      hold_addr <= {shift_in[14:0], spi_mosi};
    end
    if (bit_count == 7'd55 && command == CMD_WRITE) begin
      hold_we <= 1'b1;
      hold_addr <= frame_addr;
      hold_wdata <= {shift_in[30:0], spi_mosi};
    end
  end

  sync_2ff u_ack_sync (
    .clk   (sclk),
    .rst_n (rst_spi_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign spi_miso = shift_out[31];
  assign spi_miso_en = ~spi_cs_n;

  // Request handshake on clk
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      access_busy <= 1'b0;
      local_pending <= 1'b0;
      remote_pending <= 1'b0;
      hp_req <= 1'b0;
      ack <= 1'b0;
      refused <= 1'b0;
    end else begin
      hp_req <= 1'b0;
      refused <= 1'b0;
      local_pending <= 1'b0;

      if (!req_sync) begin
        taken <= 1'b0;
        ack <= 1'b0;
      end

      if (accept) begin
        taken <= 1'b1;
        access_busy <= 1'b1;
        local_pending <= local_hit;
        remote_pending <= ~local_hit;
        hp_req <= ~local_hit;
      end

      if (local_pending) begin
        access_busy <= 1'b0;
        ack <= req_sync;
      end

      if (remote_pending && hp_ack) begin
        remote_pending <= 1'b0;
        access_busy <= 1'b0;
        ack <= req_sync;
        refused <= hp_err;
      end
    end
  end

  // Access and answer registers, each on a clock that runs only in the
  // cycle of its load
  assign accept = req_sync && !taken && !access_busy;
  assign answer = local_pending || (remote_pending && hp_ack);

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else if (accept) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_we ? hold_wdata : '0;
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_data <= '0;
    end else begin
      if (local_pending) begin
        ack_data <= access_we ? '0 : local_rdata;
      end
      if (remote_pending && hp_ack) begin
        ack_data <= access_we ? '0 : hp_rdata;
      end
    end
  end

  assign hp_we = access_we;
  assign hp_addr = access_addr;
  assign hp_wdata = access_wdata;

  // Registers held here
  assign local_hit = (hold_addr <= ADDR_IRQ_ENABLE) || (hold_addr == ADDR_BIST_RESULT);

  always_comb begin
    local_rdata = '0;
    case (access_addr)
      ADDR_ID: local_rdata = CHIP_ID;
      ADDR_CTRL: local_rdata = {29'd0, dp_reset, fe_reset, ctrl_enable};
      ADDR_DECIM: local_rdata = {28'd0, decim};
      ADDR_NSLOTS: local_rdata = {22'd0, nslots};
      ADDR_STATUS: local_rdata = {21'd0, fe_in_reset, dp_in_reset, slot_active, bist_fail, bist_done,
                                  bist_busy, track_busy, search_busy, queue_count};
      ADDR_IRQ_STATUS: local_rdata = {{(32 - IRQ_BITS){1'b0}}, irq_status};
      ADDR_IRQ_ENABLE: local_rdata = {{(32 - IRQ_BITS){1'b0}}, irq_enable};
      ADDR_BIST_RESULT: local_rdata = {23'd0, bist_fail_vec};
      default: local_rdata = '0;
    endcase
  end

  // Register writes. The BIST start pulse clears itself in the next cycle,
  // so it stays on clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_start <= 1'b0;
    else
      bist_start <= local_pending && access_we && (access_addr == ADDR_CTRL) && access_wdata[CTRL_BIST_START];
  end

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (local_pending && access_we),
    .test_enable (scan_en),
    .gclk        (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      fe_reset <= 1'b0;
      dp_reset <= 1'b0;
      decim <= 4'd4;
      nslots <= 10'd512;
      irq_enable <= '0;
    end else begin
      if (local_pending && access_we) begin
        case (access_addr)
          ADDR_CTRL: begin
            ctrl_enable <= access_wdata[CTRL_ENABLE];
            fe_reset <= access_wdata[CTRL_FE_RESET];
            dp_reset <= access_wdata[CTRL_DP_RESET];
          end
          ADDR_DECIM: decim <= access_wdata[3:0];
          ADDR_NSLOTS: nslots <= access_wdata[9:0];
          ADDR_IRQ_ENABLE: irq_enable <= access_wdata[IRQ_BITS-1:0];
          default: ;
        endcase
      end
    end
  end

  // Interrupt status, write 1 to clear. A source that fires in the same
  // cycle as the clear wins, so no event is lost.
  always_comb begin
    irq_set = '0;
    irq_set[IRQ_RECORD] = irq_record;
    irq_set[IRQ_DROP] = irq_drop;
    irq_set[IRQ_OVERRUN] = irq_overrun;
    irq_set[IRQ_SEARCH_DONE] = irq_search_done;
    irq_set[IRQ_BIST_DONE] = irq_bist_done;
    irq_set[IRQ_REFUSED] = refused;
    irq_set[IRQ_FIFO_OVERFLOW] = irq_fifo_overflow;
  end

  assign irq_clear = (local_pending && access_we && access_addr == ADDR_IRQ_STATUS) ? access_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      spi_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      spi_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
