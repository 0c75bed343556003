diff -ruN a/rtl/qot_csr.sv b/rtl/qot_csr.sv
--- a/rtl/qot_csr.sv	2026-12-22 00:45:14.836225038 +0000
+++ b/rtl/qot_csr.sv	2026-12-22 00:45:14.862642988 +0000
@@ -57,7 +57,7 @@
   // --------------------------------------------------------------------------
   // Register map
   // --------------------------------------------------------------------------
-  localparam logic [31:0] ID_VALUE     = 32'h514F_5401;
+  localparam logic [31:0] ID_VALUE     = 32'h514F_5402;
   localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(BANKS), 8'(RING_SLOTS), 8'(LIST_DEPTH)};
 
   localparam logic [11:0] CTRL_ADDRESS          = 12'h008;
@@ -109,9 +109,10 @@
   logic                     read_clk;
   logic                     read_data_clk;
 
-  logic [1:0]               irq_enable;
-  logic [1:0]               irq_clear;
-  logic [1:0]               irq_status;
+  logic [2:0]               irq_enable;
+  logic [2:0]               irq_clear;
+  logic [2:0]               irq_status;
+  logic                     saturation_event;
   logic                     core_visible;
   logic [7:0]               status_word;
   logic [31:0]              control_word [8];
@@ -212,13 +213,13 @@
   always_ff @(posedge axi_clk) begin
     if (axi_reset_late) begin
       refresh_enable <= 1'b1;
-      irq_enable     <= 2'b00;
+      irq_enable     <= 3'b000;
     end else if (write_pending && write_strobe[0]) begin
       if (write_select_ctrl) begin
         refresh_enable <= write_data[0];
       end
       if (write_select_irq_enable) begin
-        irq_enable <= write_data[1:0];
+        irq_enable <= write_data[2:0];
       end
     end
   end
@@ -262,10 +263,10 @@
   always_ff @(posedge clk) begin
     if (core_reset) begin
       counter_clear <= 1'b0;
-      irq_clear     <= 2'b00;
+      irq_clear     <= 3'b000;
     end else begin
       counter_clear <= write_in_phase & write_select_counter_clear & write_strobe[0] & write_data[0];
-      irq_clear     <= {2{write_in_phase & write_select_irq_status & write_strobe[0]}} & write_data[1:0];
+      irq_clear     <= {3{write_in_phase & write_select_irq_status & write_strobe[0]}} & write_data[2:0];
     end
   end
 
@@ -273,12 +274,15 @@
   // Interrupt
   // --------------------------------------------------------------------------
 
+  // Saturations that the two saturation counters count in this cycle
+  assign saturation_event = (|counter_increment[3]) | (|counter_increment[4]);
+
   // Status bits, a set wins over a clear in the same cycle
   always_ff @(posedge clk) begin
     if (core_reset) begin
-      irq_status <= 2'b00;
+      irq_status <= 3'b000;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {snapshot_taken, snapshot_dropped};
+      irq_status <= (irq_status & ~irq_clear) | {saturation_event, snapshot_taken, snapshot_dropped};
     end
   end
 
@@ -350,8 +354,8 @@
   assign control_word[0] = ID_VALUE;
   assign control_word[1] = PARAMS_VALUE;
   assign control_word[2] = {31'd0, refresh_enable};
-  assign control_word[3] = {30'd0, irq_enable};
-  assign control_word[4] = {30'd0, irq_status & {2{core_visible}}};
+  assign control_word[3] = {29'd0, irq_enable};
+  assign control_word[4] = {29'd0, irq_status & {3{core_visible}}};
   assign control_word[5] = {24'd0, status_word & {8{core_visible}}};
   assign control_word[6] = '0;
   assign control_word[7] = '0;
diff -ruN a/model/qot_model.py b/model/qot_model.py
--- a/model/qot_model.py	2026-12-22 00:45:14.848728914 +0000
+++ b/model/qot_model.py	2026-12-22 00:45:14.862155239 +0000
@@ -35,7 +35,7 @@
 # ----------------------------------------------------------------------------
 # Register map
 # ----------------------------------------------------------------------------
-ID_VALUE         = 0x514F5401
+ID_VALUE         = 0x514F5402
 
 REGISTERS = {
     "ID":                0x000,
@@ -73,6 +73,7 @@
 
 IRQ_DROPPED      = 0x1
 IRQ_TAKEN        = 0x2
+IRQ_SATURATED    = 0x4
 
 
 def register_address(name):
@@ -359,9 +360,9 @@
         if address == REGISTERS["CTRL"] and strobe & 1:
             self.ctrl = data & 0x1
         elif address == REGISTERS["IRQ_ENABLE"] and strobe & 1:
-            self.irq_enable = data & 0x3
+            self.irq_enable = data & 0x7
         elif address == REGISTERS["IRQ_STATUS"]:
-            self.pending_irq_clear |= data & 0x3
+            self.pending_irq_clear |= data & 0x7
         elif address == REGISTERS["COUNTER_CLEAR"]:
             self.pending_counter_clear |= bool(data & 0x1)
         elif QUEUE_REGISTERS["THRESHOLD"] <= address < QUEUE_REGISTERS["THRESHOLD"] + 4 * QUEUES:
@@ -605,6 +606,8 @@
             sets |= IRQ_TAKEN
         if events.counters.get("SNAPSHOTS_DROPPED"):
             sets |= IRQ_DROPPED
+        if events.counters.get("COUNT_SATURATIONS") or events.counters.get("TOTAL_SATURATIONS"):
+            sets |= IRQ_SATURATED
         self.irq_status = (self.irq_status & ~self.pending_irq_clear) | sets
 
         self.pending_counter_clear = False
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 00:45:14.849037374 +0000
+++ b/model/test_model.py	2026-12-22 00:45:25.078115367 +0000
@@ -177,6 +177,32 @@
     tracker.run_until_idle()
     assert tracker.read("TOTAL[4]") == TOTAL_MAX - 2 * 0x3FFF
     assert tracker.read("TOTAL_SATURATIONS") == 2
+    assert tracker.read("IRQ_STATUS") == 0x6
+
+
+def test_saturated_status_and_interrupt():
+    tracker = quiet_tracker()
+    tracker.totals[4] = TOTAL_MAX - 5
+    tracker.accept(0, Event(0x1000, 4, 10))
+    assert tracker.read("IRQ_STATUS") & 0x4 == 0
+    tracker.run_until_idle()
+    assert tracker.read("TOTAL_SATURATIONS") == 1
+    assert tracker.read("IRQ_STATUS") & 0x4
+    assert not tracker.irq
+
+    # Enabled, it raises the interrupt; a counter clear leaves it set
+    tracker.write_register(register_address("IRQ_ENABLE"), 0x4)
+    assert tracker.irq
+    tracker.write_register(register_address("COUNTER_CLEAR"), 0x1)
+    tracker.advance()
+    assert tracker.read("TOTAL_SATURATIONS") == 0
+    assert tracker.read("IRQ_STATUS") & 0x4
+
+    # Write 1 to clear
+    tracker.write_register(register_address("IRQ_STATUS"), 0x4)
+    tracker.advance()
+    assert tracker.read("IRQ_STATUS") & 0x4 == 0
+    assert not tracker.irq
 
 
 def test_threshold_zero_never_crosses():
@@ -414,7 +440,7 @@
 
 def test_register_map():
     tracker = Tracker()
-    assert tracker.read("ID") == 0x514F5401
+    assert tracker.read("ID") == 0x514F5402
     assert tracker.read("PARAMS") == 0x080A18
     assert tracker.read("CTRL") == 1
     assert tracker.read("THRESHOLD[31]") == 0xFFFFFF
@@ -426,7 +452,7 @@
     tracker.write_register(register_address("TOTAL[7]"), 0x55)
     tracker.write_register(REGISTERS["ID"], 0)
     assert tracker.read("TOTAL[7]") == 0
-    assert tracker.read("ID") == 0x514F5401
+    assert tracker.read("ID") == 0x514F5402
 
 
 def test_core_reset_keeps_configuration():
