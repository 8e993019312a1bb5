--- a/rtl/top/atu_apb_regs.sv
+++ b/rtl/top/atu_apb_regs.sv
@@ -33,7 +33,7 @@
   localparam logic [11:0] ADDR_CTX_WRITE   = 12'h010;
   localparam logic [11:0] ADDR_TEARDOWN    = 12'h014;
   localparam logic [11:0] ADDR_STRAY_COUNT = 12'h018;
-  localparam logic [31:0] ID_VALUE         = 32'h4154_5501;
+  localparam logic [31:0] ID_VALUE         = 32'h4154_5502;
 
   logic        sel;
   logic        enable_phase;
--- a/rtl/top/atu_stray_counter.sv
+++ b/rtl/top/atu_stray_counter.sv
@@ -9,10 +9,13 @@
   logic [7:0] stray;
   logic [7:0] count;
   logic [7:0] count_next;
+  logic       full;
 
   // Only one walk response arrives per cycle, and every slice drops one with
-  // the same delay, so at most one stray pulse is high in a cycle.
-  assign count_next = count + {7'd0, |stray};
+  // the same delay, so at most one stray pulse is high in a cycle. The count
+  // holds at 255, so that a long burst of strays never reads as a small count.
+  assign full       = &count;
+  assign count_next = count + {7'd0, |stray & ~full};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
