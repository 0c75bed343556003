diff -ruN a/tb/qot_tb.sv b/tb/qot_tb.sv
--- a/tb/qot_tb.sv	2026-12-21 23:33:02.958805632 +0000
+++ b/tb/qot_tb.sv	2026-12-22 00:00:18.322941709 +0000
@@ -152,7 +152,7 @@
 
   // Register domain as written
   logic        reg_ctrl;
-  logic [1:0]  reg_irq_enable;
+  logic [2:0]  reg_irq_enable;
   logic [23:0] reg_threshold [QUEUES];
 
   // Previous cycle
@@ -173,6 +173,14 @@
   int          irq_settle;
   int          irq_expect;
 
+  // Interrupt against the status and enable of the cycle before, checked
+  // two cycles late once every set of that cycle is known
+  localparam int IRQ_TRACE = 64;
+  logic        irq_trace [IRQ_TRACE];
+  int          enable_steady_from;
+  int          irq_exact_checks;
+  int          irq_exact_high;
+
   // Throughput window
   bit          measuring;
   int          measure_cycles;
@@ -181,7 +189,7 @@
 
   // Configuration written at start-up
   logic [23:0] start_threshold [QUEUES];
-  logic [1:0]  start_irq_enable;
+  logic [2:0]  start_irq_enable;
 
   // Packets seen on the port, for the directed tests
   logic [63:0] captured [$];
@@ -313,6 +321,14 @@
   logic        last_rvalid;
   logic [1:0]  last_bresp;
   logic [31:0] last_rdata;
+  int          rvalid_rise;
+  int          axi_sample_cycle;
+
+  // IRQ_STATUS read waiting for the model to reach its cycle
+  bit          status_read_waiting;
+  logic [2:0]  status_read_value;
+  int          status_read_sample;
+
   logic        next_awvalid;
   logic        next_wvalid;
   logic        next_arvalid;
@@ -342,7 +358,7 @@
     axi_reset_pending    = 1'b0;
     first_accept         = NEVER;
     reg_ctrl             = 1'b1;
-    reg_irq_enable       = 2'b00;
+    reg_irq_enable       = 3'b000;
     for (int q = 0; q < QUEUES; q++)
       reg_threshold[q] = 24'hFF_FFFF;
     last_phase           = 1'b0;
@@ -355,6 +371,14 @@
     last_tlm_data        = '0;
     irq_settle           = 16;
     irq_expect           = 0;
+    enable_steady_from   = NEVER;
+    irq_exact_checks     = 0;
+    irq_exact_high       = 0;
+    rvalid_rise          = NEVER;
+    axi_sample_cycle     = NEVER;
+    status_read_waiting  = 1'b0;
+    status_read_value    = '0;
+    status_read_sample   = NEVER;
     measuring            = 1'b0;
     measure_cycles       = 0;
     measure_groups       = 0;
@@ -458,7 +482,7 @@
     scan_in       = '0;
     for (int q = 0; q < QUEUES; q++)
       start_threshold[q] = 24'hFF_FFFF;
-    start_irq_enable = 2'b00;
+    start_irq_enable = 3'b000;
   endfunction
 
   // ==========================================================================
@@ -507,8 +531,10 @@
       model.run_step(cycle - op0 - 4);
       model.status_clear_settle(cycle - op0);
     end
+    status_read_settle(1'b0);
     telemetry_port();
     check_irq();
+    check_irq_exact();
     count_quiet();
     next_events();
     next_telemetry_ready();
@@ -571,6 +597,7 @@
   // --------------------------------------------------------------------------
   function automatic void core_reset_tracking();
     if (core_state == CORE_FALLING && cycle >= core_fall + 3) begin
+      status_read_settle(1'b1);
       core_state = CORE_RESET;
       if (model != null) begin
         if (model.in_packet)
@@ -662,6 +689,9 @@
       bench_error("rvalid fell before rready");
     if (last_rvalid && s_axi_rvalid && s_axi_rdata !== last_rdata && !axi_in_reset_window())
       bench_error("rdata changed while rvalid waited");
+    // Read data are from the cycle that ended at the edge where rvalid rose
+    if (s_axi_rvalid === 1'b1 && !last_rvalid)
+      rvalid_rise = last_axi_edge;
     last_bvalid = s_axi_bvalid && !s_axi_bready;
     last_rvalid = s_axi_rvalid && !s_axi_rready;
     last_bresp  = s_axi_bresp;
@@ -740,9 +770,10 @@
         bench_error("read data without a read waiting for it");
       else if (s_axi_rresp !== 2'b00)
         bench_error($sformatf("rresp %b", s_axi_rresp));
-      axi_r_done     = 1'b1;
-      axi_result     = s_axi_rdata;
-      axi_data_cycle = cycle;
+      axi_r_done       = 1'b1;
+      axi_result       = s_axi_rdata;
+      axi_data_cycle   = cycle;
+      axi_sample_cycle = rvalid_rise;
     end
 
     // A register reset abandons the transaction once the slave is surely in reset
@@ -900,10 +931,11 @@
         bench_error("bench: CTRL changed while the core runs");
       reg_ctrl = data[0];
     end else if (address == REG_IRQ_ENABLE && strobe[0]) begin
-      reg_irq_enable = data[1:0];
+      reg_irq_enable     = data[2:0];
+      enable_steady_from = at + WRITE_SPAN;
     end else if (address == REG_IRQ_STATUS && strobe[0]) begin
       if (running)
-        model.status_clear(request, data[1:0], at - op0);
+        model.status_clear(request, data[2:0], at - op0);
     end else if (address == REG_COUNTER_CLEAR && strobe[0] && data[0]) begin
       if (running)
         model.counter_clear(request);
@@ -932,8 +964,9 @@
     running = core_state == CORE_RUN && model != null;
     if (running && !reg_ctrl)
       bench_error("bench: register reset with CTRL.REFRESH_EN = 0 while the core runs");
-    reg_ctrl       = 1'b1;
-    reg_irq_enable = 2'b00;
+    reg_ctrl           = 1'b1;
+    reg_irq_enable     = 3'b000;
+    enable_steady_from = cycle + WRITE_SPAN;
     for (int q = 0; q < QUEUES; q++) begin
       if (model != null && reg_threshold[q] != 24'hFF_FFFF) begin
         if (running)
@@ -1029,29 +1062,79 @@
   // --------------------------------------------------------------------------
   // Interrupt: checked once it has been steady for a few cycles
   // --------------------------------------------------------------------------
+  // A total saturation reaches the model three cycles after it is counted,
+  // one cycle after irq can follow it, so irq is compared two cycles late.
   function automatic void check_irq();
-    int expected;
+    int   expected;
+    logic late_irq;
+    irq_trace[cycle % IRQ_TRACE] = irq;
+    late_irq = irq_trace[(cycle + IRQ_TRACE - 2) % IRQ_TRACE];
     if (model == null || cycle < 12)
       return;
     if (core_state == CORE_RESET) begin
       expected = 0;
     end else begin
-      int dropped;
-      int taken;
-      dropped = model.status_bit(STATUS_DROPPED, cycle - op0);
-      taken   = model.status_bit(STATUS_TAKEN, cycle - op0);
-      if ((reg_irq_enable[0] && dropped == 2) || (reg_irq_enable[1] && taken == 2))
-        expected = 2;
-      else
-        expected = ((reg_irq_enable[0] && dropped == 1) || (reg_irq_enable[1] && taken == 1)) ? 1 : 0;
+      expected = 0;
+      for (int b = 0; b < STATUS_BITS; b++)
+        if (reg_irq_enable[b]) begin
+          int value;
+          value = model.status_bit(b, cycle - op0);
+          if (value == 2 || (value == 1 && expected == 0))
+            expected = value;
+        end
     end
     if (expected != irq_expect || expected == 2 || axi_in_reset_window())
       irq_settle = 8;
     irq_expect = expected;
     if (irq_settle > 0)
       irq_settle--;
-    else if (irq !== 1'(expected))
-      bench_error($sformatf("irq is %b, expected %0d (IRQ_ENABLE %b)", irq, expected, reg_irq_enable));
+    else if (late_irq !== 1'(expected))
+      bench_error($sformatf("irq is %b in cycle %0d, expected %0d (IRQ_ENABLE %b)", late_irq, cycle - 2,
+                            expected, reg_irq_enable));
+  endfunction
+
+  // irq of cycle at is the OR of IRQ_STATUS & IRQ_ENABLE of cycle at - 1. A
+  // cycle is skipped while an enabled bit is open, the enable may be changing,
+  // or the core is not running throughout.
+  function automatic bit axi_reset_window_at(int at);
+    return axi_fall != NEVER && at >= axi_fall && (axi_rise < axi_fall || at <= axi_rise + 12);
+  endfunction
+
+  function automatic void check_irq_exact();
+    int at;
+    int expected;
+    at = cycle - 2;
+    if (model == null || cycle < 12 || core_state != CORE_RUN || at - op0 < 2)
+      return;
+    if (at - 1 < enable_steady_from || axi_reset_window_at(at - 1) || axi_reset_window_at(at))
+      return;
+    expected = 0;
+    for (int b = 0; b < STATUS_BITS; b++)
+      if (reg_irq_enable[b]) begin
+        int value;
+        value = model.status_at(b, at - op0 - 1);
+        if (value == 1)
+          expected = 1;
+        else if (value == 2 && expected == 0)
+          expected = 2;
+      end
+    if (expected == 2)
+      return;
+    irq_exact_checks++;
+    irq_exact_high += expected;
+    if (irq_trace[at % IRQ_TRACE] !== 1'(expected))
+      bench_error($sformatf("irq is %b in cycle %0d, expected %0d from IRQ_STATUS and IRQ_ENABLE %b of the cycle before",
+                            irq_trace[at % IRQ_TRACE], at - op0, expected, reg_irq_enable));
+  endfunction
+
+  // IRQ_STATUS read compared once the model has run two cycles past it
+  function automatic void status_read_settle(bit now);
+    if (!status_read_waiting || model == null)
+      return;
+    if (!now && !(core_state != CORE_RESET && cycle - op0 >= status_read_sample + 2))
+      return;
+    status_read_waiting = 1'b0;
+    model.status_observed(status_read_value, status_read_sample);
   endfunction
 
   // --------------------------------------------------------------------------
@@ -1216,7 +1299,7 @@
       REG_ID:                expected = ID_VALUE;
       REG_PARAMS:            expected = {8'd0, 8'(BANKS), 8'(RING_SLOTS), 8'(depth)};
       REG_CTRL:              expected = {31'd0, reg_ctrl};
-      REG_IRQ_ENABLE:        expected = {30'd0, reg_irq_enable};
+      REG_IRQ_ENABLE:        expected = {29'd0, reg_irq_enable};
       REG_COUNTER_CLEAR:     exact    = 1'b0;
       REG_ENQ_EVENTS:        counter  = CNT_ENQ;
       REG_DEQ_EVENTS:        counter  = CNT_DEQ;
@@ -1227,10 +1310,13 @@
       REG_SNAPSHOTS_DROPPED: counter  = CNT_DROPPED;
       REG_IRQ_STATUS: begin
         if (running) begin
-          if (data[31:2] != 0)
+          if (data[31:3] != 0)
             bench_error($sformatf("IRQ_STATUS read 0x%08h, reserved bits set", data));
-          model.status_observed(data[1:0], cycle - op0);
-          exact = 1'b0;
+          status_read_settle(1'b1);
+          status_read_waiting = 1'b1;
+          status_read_value   = data[2:0];
+          status_read_sample  = axi_sample_cycle - op0;
+          exact               = 1'b0;
         end
       end
       REG_STATUS: begin
@@ -1601,6 +1687,76 @@
         bench_error(message);
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Saturation events on demand
+    // ------------------------------------------------------------------------
+    // Free entry that no key of the random traffic can reach
+    function automatic int free_entry(int from);
+      for (int i = 0; i < 1024; i++) begin
+        int index;
+        bit used;
+        index = (from + i) % 1024;
+        used  = model.table_word[index].valid;
+        for (int k = 0; k < key_count && !used; k++)
+          if (table_index(key_flow[k], key_queue[k]) == 10'(index))
+            used = 1'b1;
+        if (!used)
+          return index;
+      end
+      bench_error("bench: no free table entry left for a saturation");
+      return from;
+    endfunction
+
+    // The enqueue of lost collides with a blocker that then leaves, and a
+    // smaller claim of the same key takes the entry. The dequeue of lost,
+    // left to the caller, then holds the count at zero. No total of these
+    // events is held at either end, so that is the only saturation.
+    function automatic event_t saturation_setup(int index, int tag, output event_t claim);
+      event_t blocker;
+      event_t lost;
+      blocker = entry_event(index, 12, 3000 + tag, 64);
+      lost    = entry_event(index, 13, 4000 + tag, 1500);
+      claim   = entry_event(index, 13, 4000 + tag, 100);
+      script_enqueue(0, blocker);
+      script_enqueue(0, lost);
+      script_dequeue(0, blocker);
+      script_enqueue(0, claim);
+      return lost;
+    endfunction
+
+    // One count saturation in a pause of the random traffic, whose claim is
+    // left for the traffic to dequeue
+    task automatic saturate_in_traffic(int tag);
+      event_t lost;
+      event_t claim;
+      int     enq_rate;
+      int     deq_rate;
+      enq_rate = enq_percent;
+      deq_rate = deq_percent;
+      traffic_stop();
+      lost = saturation_setup(free_entry(37 * tag), tag, claim);
+      script_dequeue(0, lost);
+      run_script();
+      traffic(enq_rate, deq_rate);
+    endtask
+
+    // Reads of IRQ_STATUS, IRQ_ENABLE and ID and a status clear, queued
+    // together so that the first goes out at the first edge the master can use
+    function automatic void queue_first_accesses(bit clear_first, logic [31:0] clear_bits);
+      if (clear_first)
+        axi_push(AXI_WRITE, REG_IRQ_STATUS, clear_bits, 4'hF, '0, 1'b0);
+      axi_push(AXI_READ, '0, '0, '0, REG_IRQ_STATUS, 1'b1);
+      axi_push(AXI_READ, '0, '0, '0, REG_IRQ_ENABLE, 1'b1);
+      axi_push(AXI_READ, '0, '0, '0, REG_ID, 1'b1);
+      if (!clear_first)
+        axi_push(AXI_WRITE, REG_IRQ_STATUS, clear_bits, 4'hF, '0, 1'b0);
+    endfunction
+
+    task automatic first_accesses(bit clear_first, logic [31:0] clear_bits);
+      queue_first_accesses(clear_first, clear_bits);
+      axi_wait();
+    endtask
+
     // ========================================================================
     // Tests
     // ========================================================================
@@ -1611,7 +1767,7 @@
       real rate;
       for (int q = 0; q < 4; q++)
         start_threshold[q] = 24'd45000;
-      start_irq_enable   = 2'b11;
+      start_irq_enable   = 3'b111;
       start_up(1'b1);
       make_keys(KEYS, 0, 31);
       len_min     = 64;
@@ -1646,18 +1802,21 @@
     task automatic test_core_reset();
       logic [31:0] data;
       logic [31:0] saturations;
+      logic [31:0] totals;
+      event_t      old_packet;
       start_threshold[3] = 24'd60000;
       start_threshold[4] = 24'd90000;
-      start_irq_enable   = 2'b11;
+      start_irq_enable   = 3'b111;
       start_up(1'b1);
       make_keys(300, 0, 7);
       heavy_percent = 20;
       tlm_mode      = TLM_RANDOM;
       tlm_percent   = 80;
 
-      // Occupied queues
+      // Occupied queues, and SATURATED set for the reset to clear
       traffic(100, 30);
       wait_cycles(700);
+      saturate_in_traffic(1);
       traffic(100, 100);
       wait_cycles(100);
 
@@ -1674,15 +1833,17 @@
       reg_check(REG_CTRL);
       reg_check(REG_IRQ_ENABLE);
       reg_write(REG_COUNTER_CLEAR, 32'd1);
-      reg_write(REG_IRQ_STATUS, 32'd3);
+      reg_write(REG_IRQ_STATUS, 32'd7);
       core_reset_release();
 
-      // Still clearing
+      // From the release of the pin, still clearing
+      first_accesses(1'b0, 32'd7);
       wait_cycles(40);
       reg_check(REG_STATUS);
       reg_check(REG_ENQ_EVENTS);
       reg_check(REG_QUEUE_COLLISIONS + 12'(4 * 3));
       wait_operational();
+      queue_first_accesses(1'b0, 32'd7);
       wait_cycles(2);
       expect_true(first_accept == 0,
                   $sformatf("first events after the core reset taken in operational cycle %0d, not 0",
@@ -1706,6 +1867,7 @@
       wait_cycles(400);
       core_reset(1);
       wait_operational();
+      queue_first_accesses(1'b1, 32'd7);
       wait_cycles(600);
       wait_quiet();
       check_registers();
@@ -1713,6 +1875,7 @@
       // Reset while idle, then traffic again
       core_reset(20);
       wait_operational();
+      first_accesses(1'b0, 32'd3);
       traffic(100, 60);
       wait_cycles(600);
       wait_quiet();
@@ -1725,6 +1888,7 @@
       wait_quiet();
       core_reset(4);
       wait_operational();
+      first_accesses(1'b1, 32'd7);
       reg_read(REG_COUNT_SATURATIONS, saturations);
       for (int i = 0; i < 260; i++)
         for (int b = 0; b < BANKS; b++)
@@ -1743,13 +1907,38 @@
       drain_pool();
       wait_quiet();
       check_registers();
+
+      // SATURATED from a total alone: a packet enqueued before a core reset
+      // is dequeued after it, from an empty total and a free entry
+      old_packet = make_event(flow_for_index(10'd517, 5'd11, 22'd99), 5'd11, 3000);
+      script_enqueue(0, old_packet);
+      run_script();
+      wait_quiet();
+      core_reset(4);
+      wait_operational();
+      first_accesses(1'b0, 32'd7);
+      reg_read(REG_COUNT_SATURATIONS, saturations);
+      reg_read(REG_TOTAL_SATURATIONS, totals);
+      script_dequeue(0, old_packet);
+      run_script();
+      wait_quiet();
+      check_registers(1'b0);
+      reg_read(REG_IRQ_STATUS, data);
+      expect_true(data == 32'd4, $sformatf("total held at zero alone: IRQ_STATUS 0x%0h, expected 0x4", data));
+      reg_read(REG_COUNT_SATURATIONS, data);
+      expect_true(data == saturations,
+                  $sformatf("total held at zero alone: COUNT_SATURATIONS went from %0d to %0d", saturations, data));
+      reg_read(REG_TOTAL_SATURATIONS, data);
+      expect_true(data == totals + 1,
+                  $sformatf("total held at zero alone: TOTAL_SATURATIONS went from %0d to %0d", totals, data));
     endtask
 
     // ------------------------------------------------------------------------
     // Register reset alone in mid-traffic, with accesses outstanding
     // ------------------------------------------------------------------------
     task automatic register_reset_trial(bit do_write, logic [11:0] waddr, logic [31:0] wdata,
-                                        logic [11:0] raddr, bit hold, int offset, int low_cycles);
+                                        logic [11:0] raddr, bit hold, int offset, int low_cycles,
+                                        bit clear_first, logic [31:0] clear_bits);
       axi_hold_responses = hold;
       axi_push(do_write ? AXI_BOTH : AXI_READ, waddr, wdata, 4'hF, raddr, 1'b1);
       wait_cycles(offset);
@@ -1763,7 +1952,8 @@
                axi_ar_done ? $sformatf("taken in cycle %0d", axi_read_cycle) : "not taken",
                axi_aborted ? "abandoned" : "completed");
 
-      // First access after the reset
+      // First accesses after the reset
+      first_accesses(clear_first, clear_bits);
       reg_check(REG_CTRL);
       reg_check(REG_IRQ_ENABLE);
       reg_check(REG_THRESHOLD + 12'(4 * 6));
@@ -1772,7 +1962,7 @@
 
     task automatic test_axi_reset();
       start_threshold[6] = 24'd40000;
-      start_irq_enable   = 2'b11;
+      start_irq_enable   = 3'b111;
       start_up(1'b1);
       make_keys(400, 0, 15);
       tlm_mode    = TLM_RANDOM;
@@ -1784,37 +1974,43 @@
       enq_queue_mask[6] = 1'b0;
       wait_cycles(40);
 
-      register_reset_trial(1'b1, REG_COUNTER_CLEAR, 32'd1, REG_ID, 1'b1, 2, 12);
+      // SATURATED stays set through the resets and clears below
+      saturate_in_traffic(1);
+      wait_cycles(40);
+
+      register_reset_trial(1'b1, REG_COUNTER_CLEAR, 32'd1, REG_ID, 1'b1, 2, 12, 1'b0, 32'd3);
       wait_quiet();
       check_registers();
-      reg_write(REG_IRQ_ENABLE, 32'd3);
+      reg_write(REG_IRQ_ENABLE, 32'd7);
 
       traffic(100, 60);
       wait_cycles(200);
-      register_reset_trial(1'b1, REG_COUNTER_CLEAR, 32'd1, REG_ID, 1'b1, 5, 12);
+      register_reset_trial(1'b1, REG_COUNTER_CLEAR, 32'd1, REG_ID, 1'b1, 5, 12, 1'b0, 32'd3);
       wait_quiet();
       check_registers();
-      reg_write(REG_IRQ_ENABLE, 32'd3);
+      reg_write(REG_IRQ_ENABLE, 32'd7);
 
       traffic(100, 60);
       wait_cycles(200);
-      register_reset_trial(1'b1, REG_IRQ_STATUS, 32'd2, REG_CTRL, 1'b1, 1, 1);
+      register_reset_trial(1'b1, REG_IRQ_STATUS, 32'd6, REG_CTRL, 1'b1, 1, 1, 1'b0, 32'd3);
       wait_quiet();
       check_registers();
-      reg_write(REG_IRQ_ENABLE, 32'd3);
+      reg_write(REG_IRQ_ENABLE, 32'd7);
 
       traffic(100, 60);
+      saturate_in_traffic(2);
       wait_cycles(200);
-      register_reset_trial(1'b1, REG_THRESHOLD + 12'(4 * 9), 32'h00FF_FFFF, REG_CTRL, 1'b0, 3, 40);
+      register_reset_trial(1'b1, REG_THRESHOLD + 12'(4 * 9), 32'h00FF_FFFF, REG_CTRL, 1'b0, 3, 40,
+                           1'b1, 32'd3);
       wait_cycles(300);
-      register_reset_trial(1'b0, '0, '0, REG_ID, 1'b0, 0, 1);
+      register_reset_trial(1'b0, '0, '0, REG_ID, 1'b0, 0, 1, 1'b1, 32'd3);
       wait_cycles(300);
-      register_reset_trial(1'b1, REG_IRQ_ENABLE, 32'd3, REG_CTRL, 1'b0, 4, 3);
+      register_reset_trial(1'b1, REG_IRQ_ENABLE, 32'd7, REG_CTRL, 1'b0, 4, 3, 1'b0, 32'd7);
       wait_quiet();
       check_registers();
 
       // Tracking goes on with a new threshold
-      reg_write(REG_IRQ_ENABLE, 32'd3);
+      reg_write(REG_IRQ_ENABLE, 32'd7);
       traffic(100, 60);
       set_threshold(6, 24'd40000);
       enq_queue_mask[6] = 1'b1;
@@ -2410,6 +2606,12 @@
       reg_check(REG_IRQ_ENABLE);
       reg_write(REG_IRQ_ENABLE, 32'd0, 4'b0000);
       reg_check(REG_IRQ_ENABLE);
+      reg_write(REG_IRQ_ENABLE, 32'd0, 4'b1110);
+      reg_check(REG_IRQ_ENABLE);
+      reg_write(REG_IRQ_ENABLE, 32'd4);
+      reg_check(REG_IRQ_ENABLE);
+      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFB);
+      reg_check(REG_IRQ_ENABLE);
       reg_write(REG_IRQ_ENABLE, 32'd1);
       reg_check(REG_IRQ_ENABLE);
       reg_write(REG_IRQ_ENABLE, 32'd0);
@@ -2500,6 +2702,137 @@
                   $sformatf("status clear sweep missed a set one cycle before, in or after the clear's cycle (seen 0b%03b)",
                             sweep_seen));
 
+      // The same for SATURATED and a count saturation, which is counted one
+      // cycle earlier after its acceptance than a crossing is decided
+      reg_write(REG_IRQ_ENABLE, 32'd4);
+      sweep_seen = '0;
+      for (int offset = -3; offset <= 4; offset++) begin
+        event_t lost;
+        event_t claim;
+        int     set_after_clear;
+        lost = saturation_setup(free_entry(300), 10 + offset, claim);
+        run_script();
+        wait_quiet();
+        align_to_axi_edge();
+        fork
+          begin
+            wait_cycles(12 + offset);
+            script_dequeue(0, lost);
+            run_script();
+          end
+          begin
+            wait_cycles(12);
+            axi_push(AXI_WRITE, REG_IRQ_STATUS, 32'd4, 4'hF, '0, 1'b0);
+            axi_wait();
+          end
+        join
+        wait_quiet();
+        reg_check(REG_IRQ_STATUS);
+        set_after_clear = model.status_set_tag[STATUS_SATURATED] -
+                          model.status_clear_tag[STATUS_SATURATED];
+        if (set_after_clear >= -1 && set_after_clear <= 1)
+          sweep_seen[set_after_clear + 1] = 1'b1;
+        $display("qot_tb: status clear written %0d cycles after the saturating dequeue, SATURATED set %0d cycles after the clear: SATURATED reads %0d",
+                 -offset, set_after_clear, axi_result[2]);
+        expect_true(axi_result[2] == (set_after_clear >= 0),
+                    $sformatf("SATURATED reads %0d with its set %0d cycles after its clear",
+                              axi_result[2], set_after_clear));
+        script_dequeue(0, claim);
+        run_script();
+      end
+      expect_true(sweep_seen == 3'b111,
+                  $sformatf("SATURATED clear sweep missed a set one cycle before, in or after the clear's cycle (seen 0b%03b)",
+                            sweep_seen));
+
+      // Counter clear against a count saturation: the counter keeps the
+      // event of its own cycle and SATURATED is set in every order
+      sweep_seen = '0;
+      for (int offset = -3; offset <= 4; offset++) begin
+        event_t lost;
+        event_t claim;
+        int     set_after_clear;
+        lost = saturation_setup(free_entry(300), 20 + offset, claim);
+        run_script();
+        wait_quiet();
+        reg_write(REG_IRQ_STATUS, 32'd4);
+        align_to_axi_edge();
+        fork
+          begin
+            wait_cycles(12 + offset);
+            script_dequeue(0, lost);
+            run_script();
+          end
+          begin
+            wait_cycles(12);
+            axi_push(AXI_WRITE, REG_COUNTER_CLEAR, 32'd1, 4'hF, '0, 1'b0);
+            axi_wait();
+          end
+        join
+        wait_quiet();
+        check_registers(1'b0);
+        set_after_clear = model.last_saturation - model.counter_clear_at;
+        if (set_after_clear >= -1 && set_after_clear <= 1)
+          sweep_seen[set_after_clear + 1] = 1'b1;
+        reg_read(REG_IRQ_STATUS, data);
+        expect_true(data[2], $sformatf("SATURATED cleared by a counter clear %0d cycles before its set",
+                                       set_after_clear));
+        reg_read(REG_COUNT_SATURATIONS, data);
+        $display("qot_tb: counter clear written %0d cycles after the saturating dequeue, saturation %0d cycles after the clear: COUNT_SATURATIONS reads %0d",
+                 -offset, set_after_clear, data);
+        expect_true(data == 32'(set_after_clear >= 0),
+                    $sformatf("COUNT_SATURATIONS reads %0d with the saturation %0d cycles after the counter clear",
+                              data, set_after_clear));
+        script_dequeue(0, claim);
+        run_script();
+      end
+      expect_true(sweep_seen == 3'b111,
+                  $sformatf("counter clear sweep missed a saturation one cycle before, in or after the clear's cycle (seen 0b%03b)",
+                            sweep_seen));
+
+      // irq from each bit alone, and clears that leave the other bits
+      begin
+        event_t lost;
+        event_t claim;
+        wait_quiet();
+        reg_write(REG_IRQ_STATUS, 32'd7);
+        reg_write(REG_IRQ_ENABLE, 32'd7);
+        wait_cycles(20);
+        expect_true(irq === 1'b0, "irq high with IRQ_STATUS cleared");
+        lost  = saturation_setup(free_entry(300), 40, claim);
+        probe = probe_event(20, 60);
+        script_dequeue(0, lost);
+        script_enqueue(4, probe);
+        run_script();
+        wait_quiet();
+        reg_read(REG_IRQ_STATUS, data);
+        expect_true(data == 32'd6, $sformatf("IRQ_STATUS 0x%0h after a crossing and a saturation, expected 0x6",
+                                             data));
+        reg_write(REG_IRQ_STATUS, 32'd2);
+        reg_read(REG_IRQ_STATUS, data);
+        expect_true(data == 32'd4, $sformatf("IRQ_STATUS 0x%0h after TAKEN was cleared, expected 0x4", data));
+        reg_write(REG_IRQ_ENABLE, 32'd3);
+        wait_cycles(20);
+        expect_true(irq === 1'b0, "irq high with SATURATED set but only DROPPED and TAKEN enabled");
+        reg_write(REG_IRQ_ENABLE, 32'd4);
+        wait_cycles(20);
+        expect_true(irq === 1'b1, "irq low with SATURATED set and enabled");
+        script_dequeue(0, probe);
+        script_enqueue(4, probe);
+        run_script();
+        wait_quiet();
+        reg_write(REG_IRQ_STATUS, 32'd4);
+        reg_read(REG_IRQ_STATUS, data);
+        expect_true(data == 32'd2, $sformatf("IRQ_STATUS 0x%0h after SATURATED was cleared, expected 0x2", data));
+        wait_cycles(20);
+        expect_true(irq === 1'b0, "irq high after SATURATED was cleared with only SATURATED enabled");
+        script_dequeue(0, probe);
+        script_dequeue(0, claim);
+        run_script();
+        wait_quiet();
+        check_registers(1'b0);
+        reg_write(REG_IRQ_ENABLE, 32'd3);
+      end
+
       // Write and read presented on one edge
       begin
         reg_write_read(REG_THRESHOLD + 12'(4 * 7), 32'h0012_3456, REG_THRESHOLD + 12'(4 * 7));
@@ -2528,18 +2861,23 @@
 
       // Clears with no byte enabled do nothing
       set_threshold(21, 24'd1);
+      begin
+        event_t claim;
+        script_dequeue(0, saturation_setup(free_entry(300), 50, claim));
+      end
       script_enqueue(0, probe_event(21, 41));
       run_script();
       wait_quiet();
       reg_write(REG_COUNTER_CLEAR, 32'd1, 4'b0000);
       reg_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE, 4'b1111);
-      reg_write(REG_IRQ_STATUS, 32'd3, 4'b1110);
+      reg_write(REG_IRQ_STATUS, 32'd7, 4'b1110);
       wait_cycles(20);
       check_registers();
       reg_read(REG_ENQ_EVENTS, data);
       expect_true(data != 0, "ENQ_EVENTS cleared by a write without bit 0 or its byte");
       reg_read(REG_IRQ_STATUS, data);
       expect_true(data[1], "TAKEN cleared by a write without its byte enabled");
+      expect_true(data[2], "SATURATED cleared by a write without its byte enabled");
 
       // Next request presented while the response of the last one is owed
       axi_eager            = 1'b1;
@@ -2549,7 +2887,7 @@
         axi_push(AXI_READ, '0, '0, '0, REG_THRESHOLD + 12'(4 * i), 1'b1);
         axi_push(AXI_WRITE, REG_THRESHOLD + 12'(4 * i), 32'(700 * i + 3), 4'hF, '0, 1'b0);
         axi_push(AXI_READ, '0, '0, '0, REG_THRESHOLD + 12'(4 * i), 1'b1);
-        axi_push(AXI_WRITE, REG_IRQ_ENABLE, 32'(i % 4), 4'hF, '0, 1'b0);
+        axi_push(AXI_WRITE, REG_IRQ_ENABLE, 32'(i), 4'hF, '0, 1'b0);
         axi_push(AXI_WRITE, REG_THRESHOLD + 12'(4 * (i + 8)), 32'(900 * i + 5), 4'hF, '0, 1'b0);
         axi_push(AXI_READ, '0, '0, '0, REG_IRQ_ENABLE, 1'b1);
         axi_push(AXI_READ, '0, '0, '0, REG_PARAMS, 1'b1);
@@ -2755,6 +3093,7 @@
     task automatic test_case();
       string paths [$];
       int    failed;
+      start_irq_enable = 3'b100;
       case_paths(paths);
       failed = 0;
       foreach (paths[i]) begin
@@ -2901,7 +3240,7 @@
         q                  = random_below(QUEUES);
         start_threshold[q] = 24'(2000 + random_below(60000));
       end
-      start_irq_enable = 2'(random_below(4));
+      start_irq_enable = 3'(random_below(8));
       start_up(refresh);
       make_keys(100 + random_below(900), 0, 31);
       heavy_percent = random_below(30);
@@ -2948,7 +3287,7 @@
         end else if (choice == 8) begin
           wait_quiet();
           reg_write(REG_COUNTER_CLEAR, 32'd1);
-          reg_write(REG_IRQ_STATUS, 32'd3);
+          reg_write(REG_IRQ_STATUS, 32'(1 + random_below(7)));
           wait_cycles(30);
           check_registers();
         end else begin
@@ -3017,6 +3356,9 @@
                cycle, model.packets_seen, model.words_seen, model.outcomes[OUTCOME_TAKEN],
                model.outcomes[OUTCOME_DROPPED], model.outcomes[OUTCOME_EITHER],
                model.settled_taken, model.settled_dropped);
+    if (model != null)
+      $display("qot_tb: saturation events of table counts %0d, of totals %0d; irq checked against the cycle before in %0d cycles, %0d of them high",
+               model.saturations_seen[0], model.saturations_seen[1], irq_exact_checks, irq_exact_high);
     $display("FIGURE cycles %0d", cycle);
     if (order_check.violations != 0 && error_count == 0)
       bench_error($sformatf("%0d event order violations", order_check.violations));
diff -ruN a/tb/qot_tb_pkg.sv b/tb/qot_tb_pkg.sv
--- a/tb/qot_tb_pkg.sv	2026-12-21 23:33:02.958805632 +0000
+++ b/tb/qot_tb_pkg.sv	2026-12-22 00:00:03.764181181 +0000
@@ -47,7 +47,7 @@
   localparam logic [11:0] REG_TOTAL             = 12'h200;
   localparam logic [11:0] REG_QUEUE_COLLISIONS  = 12'h300;
 
-  localparam logic [31:0] ID_VALUE              = 32'h514F_5401;
+  localparam logic [31:0] ID_VALUE              = 32'h514F_5402;
 
   // ==========================================================================
   // Counters
@@ -63,8 +63,13 @@
   localparam int COUNTERS        = CNT_QUEUE + QUEUES;
 
   // Sticky status bits
-  localparam int STATUS_DROPPED  = 0;
-  localparam int STATUS_TAKEN    = 1;
+  localparam int STATUS_DROPPED   = 0;
+  localparam int STATUS_TAKEN     = 1;
+  localparam int STATUS_SATURATED = 2;
+  localparam int STATUS_BITS      = 3;
+
+  // Set cycles kept per status bit for reads of an earlier cycle
+  localparam int STATUS_RECENT    = 64;
 
   // ==========================================================================
   // Records
@@ -169,15 +174,23 @@
     int unsigned clear_delay_seen;
 
     // Sticky status and its write-one-to-clear
-    int          status_set_tag   [2];
-    int          status_clear_tag [2];
+    int          status_set_tag    [STATUS_BITS];
+    int          status_clear_tag  [STATUS_BITS];
+    int          status_clear_prev [STATUS_BITS];
+    int          status_recent     [STATUS_BITS][STATUS_RECENT];
+    int          status_written    [STATUS_BITS];
+    int          status_aged       [STATUS_BITS];
     bit          w1c_pending;
     int          w1c_from;
-    logic [1:0]  w1c_bits;
+    logic [2:0]  w1c_bits;
     int unsigned w1c_feasible;
     bit          w1c_placed;
     int unsigned w1c_delay_seen;
 
+    // Saturation events by source, and the cycle of the last one
+    int          saturations_seen [2];
+    int          last_saturation;
+
     // Crossings in order, with their snapshot words
     int          cand_total;
     int          cand_head;
@@ -213,6 +226,7 @@
       settled_dropped      = 0;
       clear_delay_seen     = 0;
       w1c_delay_seen       = 0;
+      saturations_seen     = '{0, 0};
       for (int q = 0; q < QUEUES; q++) begin
         threshold[q]      = 24'hFF_FFFF;
         threshold_old[q]  = 24'hFF_FFFF;
@@ -243,10 +257,14 @@
         counter[k] = 0;
       counter_clear_at = NEVER;
       clear_pending    = 1'b0;
-      for (int b = 0; b < 2; b++) begin
-        status_set_tag[b]   = NEVER;
-        status_clear_tag[b] = NEVER + 1;
+      for (int b = 0; b < STATUS_BITS; b++) begin
+        status_set_tag[b]    = NEVER;
+        status_clear_tag[b]  = NEVER + 1;
+        status_clear_prev[b] = NEVER + 1;
+        status_written[b]    = 0;
+        status_aged[b]       = NEVER;
       end
+      last_saturation  = NEVER;
       w1c_pending      = 1'b0;
       cand_total       = 0;
       cand_head        = 0;
@@ -263,6 +281,14 @@
     // Counters
     // ------------------------------------------------------------------------
     function void count(int k, int tag, int amount = 1);
+      // SATURATED follows the events, not the counters, so a counter clear
+      // or a counter held at its top changes nothing here
+      if (k == CNT_COUNT_SAT || k == CNT_TOTAL_SAT) begin
+        status_set(STATUS_SATURATED, tag);
+        saturations_seen[k == CNT_TOTAL_SAT] += amount;
+        if (tag > last_saturation)
+          last_saturation = tag;
+      end
       if (clear_pending) begin
         if (tag < clear_from)
           return;
@@ -359,8 +385,66 @@
     // Sticky status
     // ------------------------------------------------------------------------
     function void status_set(int b, int tag);
+      bit known;
+      int slot;
       if (tag > status_set_tag[b])
         status_set_tag[b] = tag;
+
+      // Sets arrive a few cycles out of order, so duplicates sit near the end.
+      // The ring drops the oldest set into status_aged, which keeps the latest.
+      known = 1'b0;
+      for (int i = 1; i <= 8 && i <= status_written[b]; i++)
+        if (status_recent[b][(status_written[b] - i) % STATUS_RECENT] == tag)
+          known = 1'b1;
+      if (known)
+        return;
+      slot = status_written[b] % STATUS_RECENT;
+      if (status_written[b] >= STATUS_RECENT && status_recent[b][slot] > status_aged[b])
+        status_aged[b] = status_recent[b][slot];
+      status_recent[b][slot] = tag;
+      status_written[b]++;
+    endfunction
+
+    // A set of bit b in cycles low to high
+    function bit status_set_between(int b, int low, int high);
+      if (status_aged[b] >= low && status_aged[b] <= high)
+        return 1'b1;
+      for (int i = 0; i < status_written[b] && i < STATUS_RECENT; i++)
+        if (status_recent[b][i] >= low && status_recent[b][i] <= high)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Last resolved clear of bit b that acted before cycle c
+    function int status_clear_before(int b, int c);
+      return (status_clear_tag[b] <= c - 1) ? status_clear_tag[b] : status_clear_prev[b];
+    endfunction
+
+    // Bit b as read in cycle c: 0, 1, or 2 while a clear or a crossing is
+    // open. Sets up to cycle c - 1 must be known, later ones are ignored.
+    function int status_at(int b, int c);
+      int value;
+      if (!(w1c_pending && w1c_bits[b])) begin
+        value = status_set_between(b, status_clear_before(b, c), c - 1);
+      end else begin
+        value = -1;
+        for (int i = 0; i < WRITE_SPAN; i++)
+          if (w1c_feasible[i]) begin
+            int clear_cycle;
+            int candidate;
+            clear_cycle = (w1c_from + i <= c - 1) ? w1c_from + i : status_clear_before(b, c);
+            candidate   = status_set_between(b, clear_cycle, c - 1);
+            if (value < 0)
+              value = candidate;
+            else if (candidate != value)
+              value = 2;
+          end
+        if (value < 0)
+          value = 2;
+      end
+      if (value == 0 && b != STATUS_SATURATED && crossing_open_before(c))
+        value = 2;
+      return value;
     endfunction
 
     // Value after cycle now: 0, 1, or 2 while the cycle of a pending
@@ -391,7 +475,7 @@
     function int status_bit(int b, int now);
       int value;
       value = status_window_bit(b, now);
-      if (value == 0 && crossing_open())
+      if (value == 0 && b != STATUS_SATURATED && crossing_open())
         value = 2;
       return value;
     endfunction
@@ -403,13 +487,21 @@
       return 1'b0;
     endfunction
 
-    function void status_clear(int request, logic [1:0] bits, int now);
+    function bit crossing_open_before(int cycle);
+      for (int c = cand_head; c < cand_total; c++)
+        if (!cand_resolved[c % CANDIDATES] && cand_outcome[c % CANDIDATES] == OUTCOME_EITHER &&
+            cand_cycle[c % CANDIDATES] <= cycle - 1)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function void status_clear(int request, logic [2:0] bits, int now);
       status_clear_settle(now);
       if (w1c_pending) begin
         bench_error("bench: second status clear before the first was resolved");
         return;
       end
-      if (bits == 2'b00)
+      if (bits == 3'b000)
         return;
       w1c_pending  = 1'b1;
       w1c_placed   = 1'b0;
@@ -445,35 +537,47 @@
       end
     endfunction
 
-    function void status_observed(logic [1:0] value, int now);
+    // Value read in cycle sample, compared once every set up to it is known
+    function void status_observed(logic [2:0] value, int sample);
       int unsigned fit;
       if (!w1c_pending) begin
-        for (int b = 0; b < 2; b++)
-          if (status_bit(b, now) != 2 && value[b] != status_bit(b, now))
-            bench_error($sformatf("IRQ_STATUS read 0x%0h, expected 0x%0h", value,
-                                  {status_bit(1, now) == 1, status_bit(0, now) == 1}));
+        logic [2:0] expected;
+        bit         wrong;
+        wrong = 1'b0;
+        for (int b = 0; b < STATUS_BITS; b++) begin
+          int bit_value;
+          bit_value   = status_at(b, sample);
+          expected[b] = bit_value == 1;
+          if (bit_value != 2 && value[b] != bit_value)
+            wrong = 1'b1;
+        end
+        if (wrong)
+          bench_error($sformatf("IRQ_STATUS read 0x%0h in cycle %0d, expected 0x%0h", value, sample,
+                                expected));
         return;
       end
       fit = 0;
       for (int i = 0; i < WRITE_SPAN; i++) begin
         bit ok;
         ok = 1'b1;
-        for (int b = 0; b < 2; b++) begin
+        for (int b = 0; b < STATUS_BITS; b++) begin
           bit expected;
-          if (w1c_bits[b])
-            expected = status_set_tag[b] >= w1c_from + i;
-          else
-            expected = status_set_tag[b] >= status_clear_tag[b];
-          if (expected != value[b])
+          int clear_cycle;
+          clear_cycle = status_clear_before(b, sample);
+          if (w1c_bits[b] && w1c_from + i <= sample - 1)
+            clear_cycle = w1c_from + i;
+          expected = status_set_between(b, clear_cycle, sample - 1);
+          if (expected != value[b] &&
+              !(!expected && b != STATUS_SATURATED && crossing_open_before(sample)))
             ok = 1'b0;
         end
         if (ok)
           fit |= 32'd1 << i;
       end
       if ((fit & w1c_feasible) == 0)
-        bench_error($sformatf("IRQ_STATUS read 0x%0h after a clear: no clear cycle in %0d..%0d gives it (last sets at %0d and %0d, clear cycles mask 0x%0h)",
-                              value, w1c_from, w1c_from + WRITE_SPAN - 1,
-                              status_set_tag[0], status_set_tag[1], w1c_feasible));
+        bench_error($sformatf("IRQ_STATUS read 0x%0h in cycle %0d after a clear: no clear cycle in %0d..%0d gives it (last sets at %0d, %0d and %0d, clear cycles mask 0x%0h)",
+                              value, sample, w1c_from, w1c_from + WRITE_SPAN - 1,
+                              status_set_tag[0], status_set_tag[1], status_set_tag[2], w1c_feasible));
       else
         w1c_feasible &= fit;
       status_clear_resolve();
@@ -494,9 +598,11 @@
           first = i;
       if (first < 0)
         first = 0;
-      for (int b = 0; b < 2; b++)
-        if (w1c_bits[b])
-          status_clear_tag[b] = w1c_from + first;
+      for (int b = 0; b < STATUS_BITS; b++)
+        if (w1c_bits[b]) begin
+          status_clear_prev[b] = status_clear_tag[b];
+          status_clear_tag[b]  = w1c_from + first;
+        end
       w1c_pending = 1'b0;
     endfunction
 
@@ -504,7 +610,7 @@
     function void status_clear_settle(int now);
       if (!w1c_pending || now < w1c_from + WRITE_SPAN + 8)
         return;
-      for (int b = 0; b < 2; b++)
+      for (int b = 0; b < STATUS_BITS; b++)
         if (w1c_bits[b] && status_window_bit(b, now) == 2)
           return;
       status_clear_resolve();
diff -ruN a/tests/cases/merge.case b/tests/cases/merge.case
--- a/tests/cases/merge.case	2026-12-21 23:33:02.960145619 +0000
+++ b/tests/cases/merge.case	2026-12-21 23:47:12.593946203 +0000
@@ -75,7 +75,7 @@
 C TOTAL_SATURATIONS 0
 C SNAPSHOTS_TAKEN 1
 C SNAPSHOTS_DROPPED 0
-C IRQ_STATUS 2
+C IRQ_STATUS 6
 C STATUS 1
 C TOTAL[4] c4e
 C QUEUE_COLLISIONS[4] 1
diff -ruN a/tests/cases/saturation.case b/tests/cases/saturation.case
--- a/tests/cases/saturation.case	2026-12-21 23:33:02.960145619 +0000
+++ b/tests/cases/saturation.case	2026-12-21 23:47:12.597887755 +0000
@@ -2358,7 +2358,7 @@
 C TOTAL_SATURATIONS 4
 C SNAPSHOTS_TAKEN 1
 C SNAPSHOTS_DROPPED 0
-C IRQ_STATUS 2
+C IRQ_STATUS 6
 C STATUS 1
 C TOTAL[1] 403eff
 C QUEUE_COLLISIONS[1] 0
