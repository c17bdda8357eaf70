diff --git a/tb/rdm_chip_tb.sv b/tb/rdm_chip_tb.sv
index d7a3634..ae88e80 100644
--- a/tb/rdm_chip_tb.sv
+++ b/tb/rdm_chip_tb.sv
@@ -240,8 +240,11 @@ module rdm_chip_tb;
   int adc_cycle [0:65535];
   real adc_edge_time = 0.0;
   real adc_taken_time [0:65535];
+  int adc_pause_at = -1;
+  int adc_resume_cycle = 0;
 
-  // With adc_gap set, every adc_gap-th ADC cycle carries no sample
+  // With adc_gap set, every adc_gap-th ADC cycle carries no sample. With adc_pause_at set, adc_valid stays
+  // low before ADC sample adc_pause_at until cycle adc_resume_cycle.
   always @(posedge adc_clk) begin
     adc_edge_time = $realtime;
     if (adc_valid && adc_count > 0)
@@ -249,7 +252,7 @@ module rdm_chip_tb;
     #(ADC_LAUNCH_NS);
     adc_noise = xorshift(adc_noise);
     adc_phase = (adc_gap == 0) ? 1 : (adc_phase + 1) % adc_gap;
-    case ((adc_phase == 0) ? ADC_IDLE : adc_source)
+    case ((adc_phase == 0 || (adc_count == adc_pause_at && cycle < adc_resume_cycle)) ? ADC_IDLE : adc_source)
       ADC_FILE: begin
         adc_valid = 1'b1;
         adc_data = adc_file[adc_file_index];
@@ -2585,6 +2588,406 @@ module rdm_chip_tb;
     end
   endtask
 
+  // A search start met by a BIST start, from the pin and over SPI, and by the next slot strobe, at every
+  // cycle from 2 before to 2 after the start. No search may run once its slot has ended, so STATUS bit 3
+  // stays clear until the next slot's own search, which must end within the bound.
+  localparam int ABORT_SWEEP = 2;
+
+  // The slot that meets the BIST runs at D = 1, so that its window is full about 1,150 cycles after
+  // the strobe
+  localparam int ABORT_D = 1;
+
+  // A pin raised 7 cycles after the launch of the window's last ADC sample puts the hold's rise on the
+  // search start's edge: 11 cycles to the start through the FIFO, the ring write and the sequencer, less
+  // 4 for the pin's synchronizer and the hold register
+  localparam int LAST_SAMPLE_TO_PIN = 7;
+
+  // The slot strobe passes only the two flops of its synchronizer, so it goes out 9 cycles after the
+  // last sample
+  localparam int LAST_SAMPLE_TO_STROBE = 9;
+
+  // The slot that meets the next strobe is the 200 us shortest slot. adc_valid stays low before the last
+  // sample of its window, because with the ADC running the window is complete long before the slot ends.
+  localparam int SHORTEST_SLOT_CYCLES = 24000;
+
+  localparam int ABORT_PIN = 0;
+  localparam int ABORT_SPI = 1;
+  localparam int ABORT_STROBE = 2;
+
+  int spi_lead = 0;
+  int abort_errors [3][2 * ABORT_SWEEP + 1];
+  bit abort_busy [3][2 * ABORT_SWEEP + 1];
+
+  function automatic string abort_source(int source);
+    case (source)
+      ABORT_PIN: return "BIST from scan_in[0]";
+      ABORT_SPI: return "BIST over SPI";
+      default: return "slot strobe";
+    endcase
+  endfunction
+
+  function automatic string signed_offset(int offset);
+    return $sformatf("%0s%0d", (offset < 0) ? "-" : "+", abs_int(offset));
+  endfunction
+
+  // adc_count is 16 bits wide, so long runs place the window by the bench's own count
+  function automatic int window_base_near(int s0);
+    return adc_count - int'(16'(adc_count - fe_base - s0)) - s0;
+  endfunction
+
+  task automatic wait_for_cycle(input int target, input string what);
+    if (cycle > target)
+      fail($sformatf("%s: launch cycle %0d already passed", what, target));
+    while (cycle < target)
+      @(posedge clk);
+    #(0.2 * clk_period);
+  endtask
+
+  // Start from the pin or over SPI in cycle `launch`, and read STATUS until bist_done rises
+  task automatic bist_from(input bit from_pin, input int launch, input string what, output int done_cycle,
+                           output bit busy_seen);
+    logic [31:0] status;
+    int reads;
+    int busy_reads;
+
+    wait_for_cycle(launch, what);
+    if (from_pin)
+      scan_in[0] = 1'b1;
+    else
+      spi_write(REG_CTRL, CTRL_ENABLE | CTRL_BIST_START);
+    while (bist_done !== 1'b0 && cycle - launch < 400)
+      @(posedge clk);
+    if (bist_done !== 1'b0)
+      fail($sformatf("%s: bist_done did not fall, so no BIST started", what));
+
+    reads = 0;
+    busy_reads = 0;
+    fork
+      begin
+        while (bist_done !== 1'b1 && cycle - launch < 12000)
+          @(posedge clk);
+        done_cycle = cycle;
+      end
+      while (bist_done === 1'b0 && cycle - launch < 12000) begin
+        spi_read(REG_STATUS, status);
+        reads++;
+        if (status[STATUS_SEARCH_BUSY] !== 1'b0)
+          busy_reads++;
+      end
+    join
+    scan_in[0] = 1'b0;
+    busy_seen = (busy_reads != 0);
+    if (bist_done !== 1'b1)
+      fail($sformatf("%s: bist_done not raised within 12000 cycles", what));
+    if (bist_fail !== 1'b0)
+      fail($sformatf("%s: bist_fail raised", what));
+    if (reads < 4)
+      fail($sformatf("%s: only %0d STATUS reads during the March", what, reads));
+    if (busy_reads != 0)
+      fail($sformatf("%s: STATUS bit 3 set in %0d of %0d reads during the March, with no search running", what,
+                     busy_reads, reads));
+  endtask
+
+  // The slot that meets the BIST, and the slot after it, which is configured again because the March
+  // leaves no state
+  task automatic bist_abort_trial(input int source, input int offset);
+    visit_t v;
+    loop_state_t checkpoint;
+    loop_state_t saved;
+    slot_config_t idle_config;
+    logic [31:0] status;
+    bit valid;
+    bit from_pin;
+    bit busy_seen;
+    int window_base;
+    int s0;
+    int last;
+    int last_launch;
+    int launch;
+    int done_cycle;
+    int errors_before;
+    string what;
+
+    from_pin = (source == ABORT_PIN);
+    what = $sformatf("%s at search start %s", abort_source(source), signed_offset(offset));
+    errors_before = errors;
+    watchdog_cycles = cycle + 80000;
+
+    // Slot whose search start meets the hold
+    decim = ABORT_D;
+    spi_write(REG_DECIM, 32'(ABORT_D));
+    spi_write(state_address(0, 3, 0), config_word(make_config(9'h0B7, 1'b1)));
+
+    // The ring's schedule has four phases, so the strobe goes out at the same phase in every trial and
+    // the search starts the same number of cycles after the window's last sample
+    while (cycle % 4 != 0)
+      @(posedge clk);
+    pulse_strobes(1'b1, 1'b1);
+    read_window(what, window_base, s0);
+    last = window_base_near(s0) + s0 + WINDOW * decim - 1;
+    last_launch = adc_cycle[16'(window_base_near(s0) + s0)] + 2 * (WINDOW * decim - 1);
+    launch = last_launch + LAST_SAMPLE_TO_PIN + offset - (from_pin ? 0 : spi_lead);
+    bist_from(from_pin, launch, what, done_cycle, busy_seen);
+    if (adc_count <= last || adc_cycle[16'(last)] != last_launch)
+      fail($sformatf("%s: window's last ADC sample launched in cycle %0d, expected %0d", what,
+                     adc_cycle[16'(last)], last_launch));
+
+    // Nothing runs on after the hold
+    spi_read(REG_STATUS, status);
+    if ((status & 32'h0000_01FF) !== 32'h1 << STATUS_BIST_DONE)
+      fail($sformatf("%s: STATUS after the BIST reads 0x%08h, expected 0x%08h under mask 0x000001ff", what, status,
+                     32'h1 << STATUS_BIST_DONE));
+    busy_seen |= (status[STATUS_SEARCH_BUSY] !== 1'b0);
+
+    // Next slot
+    v.slot = 0;
+    v.restored = fresh_state(32'h0180_0000 + 32'(offset) * 32'h0001_1000, 32'h4000_0000);
+    v.cfg = make_config(9'h1A3, 1'b1);
+    v.searched = 1'b1;
+    v.late = 1'b0;
+    v.epoch = 16'h0;
+    decim = FASTEST_D;
+    spi_write(REG_DECIM, 32'(FASTEST_D));
+    configure_slot(0, v.restored, v.cfg);
+    strobe_for_search(1'b1);
+    read_window(what, window_base, v.s0);
+    v.base = window_base_near(v.s0);
+    check_mark(v.base, v.s0, what);
+
+    // Slot disabled in the SRAM while its search runs, so that the strobe that ends it starts no other
+    idle_config = make_config(9'h0B7, 1'b0);
+    idle_config.slot_enable = 1'b0;
+    spi_write(state_address(0, 3, 0), config_word(idle_config));
+    wait_search(SEARCH_LIMIT_CYCLES + SEARCH_BUDGET + 4000, what);
+    if (search_cycles > SEARCH_LIMIT_CYCLES)
+      fail($sformatf("%s: next slot's search took %0d cycles, over %0d", what, search_cycles,
+                     SEARCH_LIMIT_CYCLES));
+    check_search_cycles_register(what);
+    check_search(v, what);
+
+    // Tracking restarted 7 cycles after done, so the SPI reads above leave it time for some blocks
+    pulse_strobes(1'b1, 1'b1);
+    wait_cycles(20);
+    check_swap(what);
+    check_record(v, 1'b1, 1'b0, checkpoint, valid);
+    if (record_blocks <= int'(v.restored.blocks))
+      fail($sformatf("%s: record shows no block tracked after the search", what));
+    if (valid)
+      check_carry_over(v, checkpoint, saved);
+
+    abort_errors[source][offset + ABORT_SWEEP] = errors - errors_before;
+    abort_busy[source][offset + ABORT_SWEEP] = busy_seen;
+  endtask
+
+  // Slot 0 ends at its search start, and slot 1 follows
+  function automatic loop_state_t ending_state(int offset);
+    return fresh_state(32'h0140_0000 + 32'(offset) * 32'h0002_3000, 32'h1000_0000);
+  endfunction
+
+  function automatic loop_state_t following_state(int offset);
+    return fresh_state(32'hFEC0_0000 - 32'(offset) * 32'h0001_7000, 32'h7000_0000);
+  endfunction
+
+  // Record and written-back state of slot 1 after the strobe that ended it
+  task automatic end_following(input visit_t v, input int offset);
+    loop_state_t checkpoint;
+    loop_state_t saved;
+    bit valid;
+    int errors_before;
+
+    errors_before = errors;
+    check_record(v, 1'b1, 1'b0, checkpoint, valid);
+    if (record_blocks <= int'(v.restored.blocks))
+      fail($sformatf("slot strobe at search start %s: slot 1's record shows no block tracked after the search",
+                     signed_offset(offset)));
+    if (valid)
+      check_carry_over(v, checkpoint, saved);
+    abort_errors[ABORT_STROBE][offset + ABORT_SWEEP] += errors - errors_before;
+  endtask
+
+  // Slot 0 was configured while the previous trial's slot 1 ran, and its strobe ends that slot
+  task automatic strobe_abort_trial(input int offset, inout visit_t following, inout bit following_open);
+    visit_t ended;
+    loop_state_t checkpoint;
+    loop_state_t saved;
+    slot_config_t idle_config;
+    logic [31:0] status;
+    bit valid;
+    int window_base;
+    int first;
+    int last;
+    int resume;
+    int launch;
+    int errors_before;
+    int previous_errors;
+    string what;
+
+    what = $sformatf("slot strobe at search start %s", signed_offset(offset));
+    errors_before = errors;
+    watchdog_cycles = cycle + 80000;
+
+    ended.slot = 0;
+    ended.restored = ending_state(offset);
+    ended.cfg = make_config(9'h0B7, 1'b1);
+    ended.searched = 1'b0;
+    ended.late = 1'b1;
+    ended.epoch = 16'h0;
+    while (cycle % 4 != 0)
+      @(posedge clk);
+    pulse_strobes(1'b1, 1'b1);
+    resume = cycle + SHORTEST_SLOT_CYCLES;
+    read_window(what, window_base, ended.s0);
+    ended.base = window_base_near(ended.s0);
+    check_mark(ended.base, ended.s0, what);
+
+    // The window's last ADC sample is held back until the slot is 200 us old. ADC samples launch every
+    // other cycle, so the resume cycle is taken at the launches' parity and at a fixed phase of the ring.
+    first = ended.base + ended.s0;
+    last = first + WINDOW * decim - 1;
+    while (resume % 4 != adc_cycle[16'(first)] % 2)
+      resume++;
+    adc_resume_cycle = resume;
+    adc_pause_at = last;
+    if (adc_count > last)
+      fail($sformatf("%s: window complete before its last sample could be held", what));
+
+    // Slot 1 of the previous trial, whose errors count there
+    if (following_open) begin
+      previous_errors = errors;
+      end_following(following, offset - 1);
+      errors_before += errors - previous_errors;
+    end
+    following.slot = 1;
+    following.restored = following_state(offset);
+    following.cfg = make_config(9'h1A3, 1'b1);
+    following.searched = 1'b1;
+    following.late = 1'b0;
+    following.epoch = 16'h0;
+    configure_slot(1, following.restored, following.cfg);
+    spi_write(REG_IRQ_STATUS, 32'h7F);
+
+    // Strobe of slot 1, placed against the window's last sample
+    while (adc_count <= last && cycle < resume + 8)
+      @(posedge clk);
+    adc_pause_at = -1;
+    if (adc_count <= last || adc_cycle[16'(last)] != resume)
+      fail($sformatf("%s: window's last ADC sample launched in cycle %0d, expected %0d", what,
+                     adc_cycle[16'(last)], resume));
+    launch = resume + LAST_SAMPLE_TO_STROBE + offset;
+    wait_for_cycle(launch, what);
+    search_watch = 1'b1;
+    strobe_time = $realtime;
+    slot_strobe = 1'b1;
+    wait_cycles(5);
+    slot_strobe = 1'b0;
+
+    // No search runs until slot 1's window is complete
+    wait_cycles(15);
+    spi_read(REG_STATUS, status);
+    if (status[STATUS_SEARCH_BUSY] !== 1'b0) begin
+      fail($sformatf("%s: STATUS bit 3 set after the strobe, before slot 1's window is complete", what));
+      abort_busy[ABORT_STROBE][offset + ABORT_SWEEP] = 1'b1;
+    end
+    if (status[2:0] !== 3'd1)
+      fail($sformatf("%s: record queue count %0d after the strobe, expected 1", what, status[2:0]));
+    check_swap(what);
+    read_window(what, window_base, following.s0);
+    following.base = window_base_near(following.s0);
+    check_mark(following.base, following.s0, what);
+
+    // Ended slot, which was never searched
+    check_record(ended, 1'b1, 1'b0, checkpoint, valid);
+    if (valid)
+      check_carry_over(ended, checkpoint, saved);
+    if (offset < ABORT_SWEEP) begin
+      configure_slot(0, ending_state(offset + 1), make_config(9'h0B7, 1'b1));
+    end else begin
+      idle_config = make_config(9'h0B7, 1'b0);
+      idle_config.slot_enable = 1'b0;
+      spi_write(state_address(0, 3, 0), config_word(idle_config));
+    end
+
+    // Slot 1's own search, on time and without a ring overrun
+    wait_search(SEARCH_LIMIT_CYCLES + SEARCH_BUDGET + 4000, what);
+    if (search_cycles > SEARCH_LIMIT_CYCLES)
+      fail($sformatf("%s: slot 1's search ended %0d cycles after its strobe, over %0d", what, search_cycles,
+                     SEARCH_LIMIT_CYCLES));
+    check_search_cycles_register(what);
+    check_search(following, what);
+    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_SEARCH_DONE,
+                32'h1 << IRQ_DROP | 32'h1 << IRQ_OVERRUN | 32'h1 << IRQ_SEARCH_DONE | 32'h1 << IRQ_FIFO_OVERFLOW,
+                {what, ": IRQ_STATUS after slot 1's search"});
+    following_open = 1'b1;
+    abort_errors[ABORT_STROBE][offset + ABORT_SWEEP] += errors - errors_before;
+  endtask
+
+  task automatic run_bist_search_abort();
+    visit_t following;
+    bit following_open;
+    bit busy_seen;
+    int launch;
+    int done_cycle;
+    int pin_to_done;
+    int spi_to_done;
+    real edge_time;
+
+    // adc_clk at exactly half of clk, as the simulator rounds it, so that every window ends at the same
+    // clk edge after its mark
+    @(posedge clk);
+    edge_time = $realtime;
+    @(posedge clk);
+    adc_period = 2.0 * ($realtime - edge_time);
+
+    watchdog_cycles = 30000;
+    bring_up();
+    enable_core(1, ABORT_D, 32'h1 << IRQ_SEARCH_DONE);
+    start_adc(ADC_RANDOM);
+
+    // Launch to bist_done from either start, so that both sweeps put the hold on the same edges
+    launch = cycle + 4;
+    bist_from(1'b1, launch, "BIST from scan_in[0] with no slot", done_cycle, busy_seen);
+    pin_to_done = done_cycle - launch;
+    launch = cycle + 4;
+    bist_from(1'b0, launch, "BIST over SPI with no slot", done_cycle, busy_seen);
+    spi_to_done = done_cycle - launch;
+    spi_lead = spi_to_done - pin_to_done;
+    note($sformatf("bist_done %0d cycles after the pin, %0d after the SPI frame's start", pin_to_done,
+                   spi_to_done));
+
+    for (int source = ABORT_PIN; source <= ABORT_SPI; source++)
+      for (int offset = -ABORT_SWEEP; offset <= ABORT_SWEEP; offset++)
+        bist_abort_trial(source, offset);
+
+    // Slot strobes, two slots to a frame at the one decimation that meets the search bound
+    decim = FASTEST_D;
+    spi_write(REG_DECIM, 32'(FASTEST_D));
+    spi_write(REG_NSLOTS, 32'd2);
+    configure_slot(0, ending_state(-ABORT_SWEEP), make_config(9'h0B7, 1'b1));
+    following_open = 1'b0;
+    for (int offset = -ABORT_SWEEP; offset <= ABORT_SWEEP; offset++)
+      strobe_abort_trial(offset, following, following_open);
+    pulse_strobes(1'b1, 1'b1);
+    wait_cycles(20);
+    end_following(following, ABORT_SWEEP);
+
+    // Offsets that failed, for the record
+    for (int source = ABORT_PIN; source <= ABORT_STROBE; source++) begin
+      string failed;
+      string busy;
+      failed = "";
+      busy = "";
+      for (int i = 0; i <= 2 * ABORT_SWEEP; i++) begin
+        if (abort_errors[source][i] != 0)
+          failed = {failed, " ", signed_offset(i - ABORT_SWEEP)};
+        if (abort_busy[source][i])
+          busy = {busy, " ", signed_offset(i - ABORT_SWEEP)};
+      end
+      note($sformatf("%s, offsets -%0d to +%0d: errors at%s, STATUS bit 3 set with no search running at%s",
+                     abort_source(source), ABORT_SWEEP, ABORT_SWEEP, (failed == "") ? " none" : failed,
+                     (busy == "") ? " none" : busy));
+    end
+  endtask
+
   // Run selection, with a process for each run to keep the compiled bench small
   bit run_found = 1'b0;
 
@@ -2706,6 +3109,15 @@ module rdm_chip_tb;
     end
   end
 
+  initial begin
+    bit selected;
+    begin_run("bist_search_abort", selected);
+    if (selected) begin
+      run_bist_search_abort();
+      end_run();
+    end
+  end
+
   initial begin
     wait_cycles(3);
     if (!run_found) begin
