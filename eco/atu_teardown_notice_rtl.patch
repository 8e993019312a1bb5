--- a/rtl/slice/atu_input_queue.sv
+++ b/rtl/slice/atu_input_queue.sv
@@ -1,9 +1,11 @@
 // Input queue of the slice, eight slots at the pin edge. The spine's request
 // bus loads the tail slot every cycle, and the registered valid then says
 // whether that slot now holds an entry, so no input passes through logic
-// before its register. Each pop into E2 returns one credit to the top. A
-// teardown is also announced to the walker as it arrives, ahead of its place
-// in the queue.
+// before its register. Each pop into E2 returns one credit to the top. The
+// bus's kind is read also without a valid: the top drives kind 2 with the
+// tenant from the cycle after it accepts a teardown, while the command waits
+// for credits, so the walker hears of the teardown even when this queue is
+// full.
 module atu_input_queue (
   input  logic        clk,
   input  logic        rst,
@@ -100,7 +102,7 @@
 
   assign {head_kind, head_addr, head_tenant, head_tag} = head_entry;
 
-  // Teardown notice
+  // Teardown notice, from the bus's kind with or without a valid
   logic [1:0] arrival_kind;
 
   always_ff @(posedge clk) begin
@@ -108,6 +110,6 @@
     td_tenant <= in_tenant;
   end
 
-  assign td_notice = arrival & (arrival_kind == 2'd2);
+  assign td_notice = arrival_kind == 2'd2;
 
 endmodule
--- a/rtl/slice/atu_walker.sv
+++ b/rtl/slice/atu_walker.sv
@@ -61,7 +61,9 @@
   assign cmd_valid = cmd_ctx_valid | cmd_td_valid;
 
   // Teardown state
-  // The notice comes as the command enters the input queue. From then on every
+  // The notice comes two cycles after the top starts to drive the pending
+  // teardown on the bus, before the command needs an input-queue credit, and
+  // again as the command enters the queue. From then on every
   // entry and miss-queue slot of the tenant is killed, whenever it was taken.
   // The sweep still waits for the command itself at E3 (td_active), so that
   // the requests ahead of it have been seen by stage M.
--- a/rtl/top/atu_dispatch.sv
+++ b/rtl/top/atu_dispatch.sv
@@ -2,6 +2,9 @@
 // one valid and one count of input-queue credits per slice. A command goes to
 // all eight slices in the same cycle. Requests are held while a command is
 // pending, so the credits only come back and the command cannot starve.
+// While a command is pending the bus carries its kind and tenant with no
+// valid, so that each slice takes a teardown's notice before the command
+// has an input-queue credit there.
 module atu_dispatch (
   input  logic        clk,
   input  logic        rst_n,
@@ -43,9 +46,10 @@
   assign head_pop    = |send;
 
   // Broadcast bus
-  assign bus_kind   = {2{command_issue}} & command_kind;
+  // No request is sent while a command is pending.
+  assign bus_kind   = {2{command_pending}} & command_kind;
   assign bus_addr   = head_addr;
-  assign bus_tenant = command_issue ? command_tenant : head_tenant;
+  assign bus_tenant = command_pending ? command_tenant : head_tenant;
   assign bus_tag    = head_tag;
 
   // Credit counts
