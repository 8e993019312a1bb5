--- a/tb/atu_top_tb.sv
+++ b/tb/atu_top_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] REG_CTX_WRITE   = 12'h010;
   localparam logic [11:0] REG_TEARDOWN    = 12'h014;
   localparam logic [11:0] REG_STRAY_COUNT = 12'h018;
-  localparam logic [31:0] ID_VALUE        = 32'h4154_5502;
+  localparam logic [31:0] ID_VALUE        = 32'h4154_5503;
 
   localparam int SLICES = 8;
   localparam int WALK_ENTRIES = 24;
@@ -546,11 +546,16 @@
 
   task automatic read_status(output logic [31:0] value);
     reg_read(REG_STATUS, value);
-    if (value[31:4] != 0 || (value[1] && value[2])) begin
-      fail($sformatf("STATUS reads %08h", value));
+    if (value[31:5] != 0 || (value[1] && value[2]) || (value[4] && strays_sent < 255)) begin
+      fail($sformatf("STATUS reads %08h after %0d strays", value, strays_sent));
     end
   endtask
 
+  // STATUS with no command or teardown, bit 4 set once the stray count holds at 255
+  function automatic logic [31:0] idle_status();
+    return {27'd0, strays_sent >= 255, 4'b0001};
+  endfunction
+
   // A command sequence started before a reset is abandoned by it.
   function automatic bit cut_off(int unsigned apb_mark, int unsigned core_mark);
     return apb_resets != apb_mark || core_resets != core_mark;
@@ -711,15 +716,24 @@
     count = value[7:0];
   endtask
 
-  // The count holds at 255 until a core reset.
-  task automatic check_stray_count(int unsigned settle = 9);
-    logic [7:0] count;
-    logic [7:0] expected;
+  // The count holds at 255 until a core reset, and STATUS[4] is set exactly
+  // while it reads 255.
+  task automatic check_stray_count(int unsigned settle = 9, bit with_status = 1'b1);
+    logic [7:0]  count;
+    logic [7:0]  expected;
+    logic [31:0] status;
     expected = strays_sent > 255 ? 8'd255 : strays_sent[7:0];
     read_stray_count(count, settle);
     if (count != expected) begin
       fail($sformatf("STRAY_COUNT %0d after %0d strays, expected %0d", count, strays_sent, expected));
     end
+    if (with_status) begin
+      read_status(status);
+      if (status[4] != (expected == 8'd255)) begin
+        fail($sformatf("STATUS %08h after %0d strays, expected bit 4 %b", status, strays_sent,
+                       expected == 8'd255));
+      end
+    end
   endtask
 
   // A stray on an entry number that no walker has
@@ -787,7 +801,7 @@
     u_apb.checking = 1'b1;
     wait_core_ready();
     read_status(status);
-    if (status != 32'h1) begin
+    if (status != idle_status()) begin
       fail($sformatf("STATUS %08h after power-up", status));
     end
 
@@ -1716,7 +1730,7 @@
       note("core ready");
       wait_quiet();
       read_status(status);
-      if (status != 32'h1) begin
+      if (status != idle_status()) begin
         fail($sformatf("STATUS %08h after a core reset", status));
       end
       check_stray_count();
@@ -2028,7 +2042,7 @@
           break;
         end
       end
-      if (value != 32'h1) begin
+      if (value != idle_status()) begin
         fail($sformatf("STATUS %08h after both resets", value));
       end
       reg_read(REG_S1_ROOT, value);
@@ -2069,7 +2083,7 @@
       fail($sformatf("ID reads %08h", value));
     end
     read_status(value);
-    if (value != 32'h1) begin
+    if (value != idle_status()) begin
       fail($sformatf("STATUS reads %08h when idle", value));
     end
     reg_read(REG_S1_ROOT, value);
@@ -2113,7 +2127,7 @@
       fail("a write changed ID");
     end
     read_status(value);
-    if (value != 32'h1) begin
+    if (value != idle_status()) begin
       fail($sformatf("a write changed STATUS to %08h", value));
     end
     reg_read(REG_STRAY_COUNT, value);
@@ -2136,7 +2150,7 @@
       end
     end
     read_status(value);
-    if (value != 32'h1) begin
+    if (value != idle_status()) begin
       fail($sformatf("STATUS %08h after accesses to other addresses", value));
     end
 
@@ -2260,9 +2274,11 @@
 
   // STRAY_COUNT is cleared by a core reset at a count of about 100, then read
   // after every stray up to 255 and through 45 more. Strays back to back must
-  // not move it from 255 either.
+  // not move it from 255 either. The held count then meets an APB reset and a
+  // core reset, with STATUS[4] read beside it.
   task automatic stray_count_limit();
     logic [31:0] value;
+    logic        error;
 
     note("stray count cleared by a core reset");
     check_stray_count();
@@ -2286,17 +2302,42 @@
     end
 
     // Each stray goes out on the APB edge that ends the last read, so eight
-    // idle cycles before the next read cover the crossing.
+    // idle cycles before the next read cover the crossing. STATUS is read
+    // beside it at 255 and 300, and at each count whose Gray code is one bit
+    // from 8'h80, the code of 255.
     note("stray count up to 255 and held");
     for (int i = 0; i < 300; i++) begin
       send_stray_beyond();
-      check_stray_count(8);
+      check_stray_count(8, strays_sent inside {128, 192, 224, 240, 248, 252, 254, 255, 300});
     end
     for (int i = 0; i < 100; i++) begin
       send_stray_beyond();
     end
     wait_cycles(120);
     check_stray_count();
+
+    // The stray synchronizer is reset with the APB side, so an access in the
+    // first cycle after the reset sees a cleared code. One that starts three
+    // cycles after a second reset sees the held count again.
+    note("held stray count across APB resets");
+    apb_reset(APB_RESET_CYCLES);
+    u_apb.read(REG_STATUS, value, error);
+    if (error || value[31:4] != 0) begin
+      fail($sformatf("first STATUS read after an APB reset gave %08h, PSLVERR %b", value, error));
+    end
+    apb_reset(APB_RESET_CYCLES);
+    u_apb.idle(3);
+    u_apb.read(REG_STATUS, value, error);
+    if (error || value != idle_status()) begin
+      fail($sformatf("STATUS read 3 cycles after an APB reset gave %08h, PSLVERR %b, expected %08h", value,
+                     error, idle_status()));
+    end
+    check_stray_count(0);
+
+    note("held stray count cleared by a core reset");
+    core_reset(CORE_RESET_CYCLES);
+    wait_core_ready();
+    check_stray_count();
   endtask
 
   // A fault 4 waits at the held response port while the context write that
