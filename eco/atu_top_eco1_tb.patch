--- a/tb/atu_top_tb.sv
+++ b/tb/atu_top_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] REG_CTX_WRITE   = 12'h010;
   localparam logic [11:0] REG_TEARDOWN    = 12'h014;
   localparam logic [11:0] REG_STRAY_COUNT = 12'h018;
-  localparam logic [31:0] ID_VALUE        = 32'h4154_5501;
+  localparam logic [31:0] ID_VALUE        = 32'h4154_5502;
 
   localparam int SLICES = 8;
   localparam int WALK_ENTRIES = 24;
@@ -701,9 +701,9 @@
     end
   endtask
 
-  task automatic read_stray_count(output logic [7:0] count);
+  task automatic read_stray_count(output logic [7:0] count, input int unsigned settle = 9);
     logic [31:0] value;
-    u_apb.idle(9);
+    u_apb.idle(settle);
     reg_read(REG_STRAY_COUNT, value);
     if (value[31:8] != 0) begin
       fail($sformatf("STRAY_COUNT reads %08h", value));
@@ -711,11 +711,14 @@
     count = value[7:0];
   endtask
 
-  task automatic check_stray_count();
+  // The count holds at 255 until a core reset.
+  task automatic check_stray_count(int unsigned settle = 9);
     logic [7:0] count;
-    read_stray_count(count);
-    if (count != strays_sent[7:0]) begin
-      fail($sformatf("STRAY_COUNT %0d, expected %0d", count, strays_sent[7:0]));
+    logic [7:0] expected;
+    expected = strays_sent > 255 ? 8'd255 : strays_sent[7:0];
+    read_stray_count(count, settle);
+    if (count != expected) begin
+      fail($sformatf("STRAY_COUNT %0d after %0d strays, expected %0d", count, strays_sent, expected));
     end
   endtask
 
@@ -2252,12 +2255,47 @@
     end
     wait_quiet();
 
-    // stray count, wrapping past 255, with strays back to back
+    stray_count_limit();
+  endtask
+
+  // STRAY_COUNT is cleared by a core reset at a count of about 100, then read
+  // after every stray up to 255 and through 45 more. Strays back to back must
+  // not move it from 255 either.
+  task automatic stray_count_limit();
+    logic [31:0] value;
+
+    note("stray count cleared by a core reset");
     check_stray_count();
-    for (int i = 0; i < 260; i++) begin
+    for (int i = 0; i < 100; i++) begin
       send_stray_beyond();
     end
-    wait_cycles(300);
+    wait_cycles(120);
+    check_stray_count();
+
+    // Strays that reach the port at the reset's first two edges are ordinary
+    // transfers, and the flush drops the rest. The count reads 0 either way.
+    for (int i = 0; i < 16; i++) begin
+      send_stray_beyond();
+    end
+    core_reset(CORE_RESET_CYCLES);
+    wait_core_ready();
+    check_stray_count();
+    reg_read(REG_ID, value);
+    if (value != ID_VALUE) begin
+      fail($sformatf("ID reads %08h after a core reset", value));
+    end
+
+    // Each stray goes out on the APB edge that ends the last read, so eight
+    // idle cycles before the next read cover the crossing.
+    note("stray count up to 255 and held");
+    for (int i = 0; i < 300; i++) begin
+      send_stray_beyond();
+      check_stray_count(8);
+    end
+    for (int i = 0; i < 100; i++) begin
+      send_stray_beyond();
+    end
+    wait_cycles(120);
     check_stray_count();
   endtask
 
@@ -2971,7 +3009,7 @@
     finish_run();
   end
 
-  // Watchdog, at about three times the longest run
+  // Watchdog, at about twice the longest run
   always @(negedge core_clk) begin
     if (!finished && cycle > WATCHDOG_CYCLES) begin
       fail($sformatf("watchdog: the run did not end in %0d cycles", WATCHDOG_CYCLES));
