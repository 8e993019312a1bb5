--- a/rtl/slice/atu_input_queue.sv
+++ b/rtl/slice/atu_input_queue.sv
@@ -3,9 +3,9 @@
 // whether that slot now holds an entry, so no input passes through logic
 // before its register. Each pop into E2 returns one credit to the top. The
 // bus's kind is read also without a valid: the top drives kind 2 with the
-// tenant from the cycle after it accepts a teardown, while the command waits
-// for credits, so the walker hears of the teardown even when this queue is
-// full.
+// tenant to this slice from the cycle after it accepts a teardown, before it
+// has a credit here, so the walker hears of the teardown even when this queue
+// is full.
 module atu_input_queue (
   input  logic        clk,
   input  logic        rst,
--- a/rtl/top/atu_dispatch.sv
+++ b/rtl/top/atu_dispatch.sv
@@ -1,76 +1,111 @@
 // Dispatch from the input buffer head onto the spine's broadcast bus, with
-// one valid and one count of input-queue credits per slice. A command goes to
-// all eight slices in the same cycle. Requests are held while a command is
-// pending, so the credits only come back and the command cannot starve.
-// While a command is pending the bus carries its kind and tenant with no
-// valid, so that each slice takes a teardown's notice before the command
-// has an input-queue credit there.
+// one valid, one kind and one count of input-queue credits per slice. A
+// command goes to each slice as soon as that slice has a credit, all eight in
+// the same cycle when they can. A slice that has not yet taken the pending
+// command gets no request, so its credits only come back and the command
+// cannot starve there; requests to slices that have taken it go on, behind
+// it in their input queues. While no slice has taken the command, and in each
+// cycle that sends it, the bus carries its tenant, and every slice still
+// waiting for it sees its kind with or without a valid, so that each slice
+// takes a teardown's notice even when its input queue is full.
 module atu_dispatch (
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic        head_valid,
-  input  logic [45:0] head_addr,
-  input  logic [7:0]  head_tenant,
-  input  logic [9:0]  head_tag,
-  output logic        head_pop,
-  input  logic        command_pending,
-  input  logic [1:0]  command_kind,
-  input  logic [7:0]  command_tenant,
-  output logic        command_issue,
-  input  logic [7:0]  slice_credit,
-  output logic [7:0]  slice_valid,
-  output logic [1:0]  bus_kind,
-  output logic [45:0] bus_addr,
-  output logic [7:0]  bus_tenant,
-  output logic [9:0]  bus_tag
+  input  logic            clk,
+  input  logic            rst_n,
+  input  logic            scan_en,
+  input  logic            head_valid,
+  input  logic [45:0]     head_addr,
+  input  logic [7:0]      head_tenant,
+  input  logic [9:0]      head_tag,
+  output logic            head_pop,
+  input  logic            command_pending,
+  input  logic [1:0]      command_kind,
+  input  logic [7:0]      command_tenant,
+  output logic            command_issue,
+  input  logic [7:0]      slice_credit,
+  output logic [7:0]      slice_valid,
+  output logic [7:0][1:0] slice_kind,
+  output logic [45:0]     bus_addr,
+  output logic [7:0]      bus_tenant,
+  output logic [9:0]      bus_tag
 );
 
   logic [7:0]      credit_in;
   logic [7:0][3:0] count;
   logic [7:0][3:0] count_next;
   logic [7:0]      available;
-  logic [7:0]      available_next;
   logic [2:0]      target;
   logic [7:0]      send;
+  logic [7:0]      taken;
+  logic [7:0]      waiting;
+  logic [7:0]      command_send;
+  logic            command_cycle;
+  logic            taken_clk;
+
+  // Slices that have taken the pending command, and those still waiting
+  assign waiting       = {8{command_pending}} & ~taken;
+  assign command_send  = waiting & available;
+  assign command_cycle = command_pending & (~|taken | |command_send);
+  assign command_issue = command_pending & (&(taken | command_send));
+
+  // The register holds only while a command is pending and is cleared as the
+  // last slice takes it.
+  atu_clock_gate u_taken_gate (
+    .clk          (clk),
+    .enable       (command_pending),
+    .reset_active (~rst_n),
+    .scan_en      (scan_en),
+    .gated_clk    (taken_clk)
+  );
+
+  always_ff @(posedge taken_clk) begin
+    if (!rst_n) begin
+      taken <= '0;
+    end else begin
+      taken <= command_issue ? '0 : (taken | command_send);
+    end
+  end
 
   // Slice hash of the head request's page
   assign target = head_addr[14:12] ^ head_addr[25:23] ^ head_addr[36:34];
 
   always_comb begin
     for (int k = 0; k < 8; k++) begin
-      send[k] = head_valid & ~command_pending & available[k] & (target == 3'(k));
+      send[k] = head_valid & ~command_cycle & ~waiting[k] & available[k] & (target == 3'(k));
     end
   end
 
-  assign slice_valid = send | {8{command_issue}};
+  assign slice_valid = send | command_send;
   assign head_pop    = |send;
 
   // Broadcast bus
-  // No request is sent while a command is pending.
-  assign bus_kind   = {2{command_pending}} & command_kind;
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      slice_kind[k] = {2{command_cycle & waiting[k]}} & command_kind;
+    end
+  end
+
   assign bus_addr   = head_addr;
-  assign bus_tenant = command_pending ? command_tenant : head_tenant;
+  assign bus_tenant = command_cycle ? command_tenant : head_tenant;
   assign bus_tag    = head_tag;
 
   // Credit counts
   always_comb begin
     for (int k = 0; k < 8; k++) begin
-      count_next[k]     = count[k] - {3'd0, slice_valid[k]} + {3'd0, credit_in[k]};
-      available_next[k] = (count_next[k] != 4'd0);
+      count_next[k] = count[k] - {3'd0, slice_valid[k]} + {3'd0, credit_in[k]};
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      credit_in     <= '0;
-      count         <= {8{4'd8}};
-      available     <= '1;
-      command_issue <= 1'b0;
+      credit_in <= '0;
+      count     <= {8{4'd8}};
+      available <= '1;
     end else begin
-      credit_in     <= slice_credit;
-      count         <= count_next;
-      available     <= available_next;
-      command_issue <= command_pending & ~command_issue & (&available_next);
+      credit_in <= slice_credit;
+      count     <= count_next;
+      for (int k = 0; k < 8; k++) begin
+        available[k] <= count_next[k] != 4'd0;
+      end
     end
   end
 
--- a/rtl/top/atu_top.sv
+++ b/rtl/top/atu_top.sv
@@ -59,7 +59,7 @@
 
   // Spine toward the slices
   logic [7:0]  slice_in_valid;
-  logic [1:0]  bus_kind;
+  logic [7:0][1:0] slice_kind;
   logic [45:0] bus_addr;
   logic [7:0]  bus_tenant;
   logic [9:0]  bus_tag;
@@ -148,6 +148,7 @@
   atu_dispatch u_dispatch (
     .clk             (core_clk),
     .rst_n           (core_reset_n),
+    .scan_en         (scan_en),
     .head_valid      (head_valid),
     .head_addr       (head_addr),
     .head_tenant     (head_tenant),
@@ -159,7 +160,7 @@
     .command_issue   (command_issue),
     .slice_credit    (slice_in_credit),
     .slice_valid     (slice_in_valid),
-    .bus_kind        (bus_kind),
+    .slice_kind      (slice_kind),
     .bus_addr        (bus_addr),
     .bus_tenant      (bus_tenant),
     .bus_tag         (bus_tag)
@@ -292,7 +293,7 @@
     .scan_in        (scan_in[1:0]),
     .scan_out       (slice_scan_out[1:0]),
     .in_valid       (slice_in_valid[0]),
-    .in_kind        (bus_kind),
+    .in_kind        (slice_kind[0]),
     .in_addr        (bus_addr),
     .in_tenant      (bus_tenant),
     .in_tag         (bus_tag),
@@ -324,7 +325,7 @@
     .scan_in        (scan_in[3:2]),
     .scan_out       (slice_scan_out[3:2]),
     .in_valid       (slice_in_valid[1]),
-    .in_kind        (bus_kind),
+    .in_kind        (slice_kind[1]),
     .in_addr        (bus_addr),
     .in_tenant      (bus_tenant),
     .in_tag         (bus_tag),
@@ -356,7 +357,7 @@
     .scan_in        (scan_in[5:4]),
     .scan_out       (slice_scan_out[5:4]),
     .in_valid       (slice_in_valid[2]),
-    .in_kind        (bus_kind),
+    .in_kind        (slice_kind[2]),
     .in_addr        (bus_addr),
     .in_tenant      (bus_tenant),
     .in_tag         (bus_tag),
@@ -388,7 +389,7 @@
     .scan_in        (scan_in[7:6]),
     .scan_out       (slice_scan_out[7:6]),
     .in_valid       (slice_in_valid[3]),
-    .in_kind        (bus_kind),
+    .in_kind        (slice_kind[3]),
     .in_addr        (bus_addr),
     .in_tenant      (bus_tenant),
     .in_tag         (bus_tag),
@@ -420,7 +421,7 @@
     .scan_in        (scan_in[9:8]),
     .scan_out       (slice_scan_out[9:8]),
     .in_valid       (slice_in_valid[4]),
-    .in_kind        (bus_kind),
+    .in_kind        (slice_kind[4]),
     .in_addr        (bus_addr),
     .in_tenant      (bus_tenant),
     .in_tag         (bus_tag),
@@ -452,7 +453,7 @@
     .scan_in        (scan_in[11:10]),
     .scan_out       (slice_scan_out[11:10]),
     .in_valid       (slice_in_valid[5]),
-    .in_kind        (bus_kind),
+    .in_kind        (slice_kind[5]),
     .in_addr        (bus_addr),
     .in_tenant      (bus_tenant),
     .in_tag         (bus_tag),
@@ -484,7 +485,7 @@
     .scan_in        (scan_in[13:12]),
     .scan_out       (slice_scan_out[13:12]),
     .in_valid       (slice_in_valid[6]),
-    .in_kind        (bus_kind),
+    .in_kind        (slice_kind[6]),
     .in_addr        (bus_addr),
     .in_tenant      (bus_tenant),
     .in_tag         (bus_tag),
@@ -516,7 +517,7 @@
     .scan_in        (scan_in[15:14]),
     .scan_out       (slice_scan_out[15:14]),
     .in_valid       (slice_in_valid[7]),
-    .in_kind        (bus_kind),
+    .in_kind        (slice_kind[7]),
     .in_addr        (bus_addr),
     .in_tenant      (bus_tenant),
     .in_tag         (bus_tag),
