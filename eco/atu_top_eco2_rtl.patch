--- a/rtl/top/atu_apb_regs.sv
+++ b/rtl/top/atu_apb_regs.sv
@@ -33,7 +33,7 @@
   localparam logic [11:0] ADDR_CTX_WRITE   = 12'h010;
   localparam logic [11:0] ADDR_TEARDOWN    = 12'h014;
   localparam logic [11:0] ADDR_STRAY_COUNT = 12'h018;
-  localparam logic [31:0] ID_VALUE         = 32'h4154_5502;
+  localparam logic [31:0] ID_VALUE         = 32'h4154_5503;
 
   logic        sel;
   logic        enable_phase;
@@ -49,6 +49,7 @@
   logic        teardown_done;
   logic [7:0]  stray_gray_seen;
   logic [7:0]  stray_count;
+  logic        stray_saturated;
   logic [29:0] s1_root;
   logic [31:0] s2_root;
   logic        waiting;
@@ -114,6 +115,9 @@
     end
   end
 
+  // The count reads 255 exactly when its Gray code is 8'h80.
+  assign stray_saturated = (stray_gray_seen == 8'h80);
+
   // Access decode. A transfer whose setup phase fell into our reset is
   // started from its access phase, one cycle later than usual.
   assign setup         = sel & (~enable_phase | ~handled);
@@ -127,7 +131,8 @@
     read_value = '0;
     case (addr)
       ADDR_ID:          read_value = ID_VALUE;
-      ADDR_STATUS:      read_value = {28'd0, in_flight, teardown_done, teardown_busy, core_ready_seen};
+      ADDR_STATUS:      read_value = {27'd0, stray_saturated, in_flight, teardown_done, teardown_busy,
+                                      core_ready_seen};
       ADDR_CTX_S1_ROOT: read_value = {2'd0, s1_root};
       ADDR_CTX_S2_ROOT: read_value = s2_root;
       ADDR_CTX_WRITE:   read_value = '0;
