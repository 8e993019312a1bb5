--- a/rtl/slice/atu_input_queue.sv
+++ b/rtl/slice/atu_input_queue.sv
@@ -1,7 +1,9 @@
 // Input queue of the slice, eight slots at the pin edge. The spine's request
 // bus loads the tail slot every cycle, and the registered valid then says
 // whether that slot now holds an entry, so no input passes through logic
-// before its register. Each pop into E2 returns one credit to the top.
+// before its register. Each pop into E2 returns one credit to the top. A
+// teardown is also announced to the walker as it arrives, ahead of its place
+// in the queue.
 module atu_input_queue (
   input  logic        clk,
   input  logic        rst,
@@ -19,7 +21,10 @@
   output logic [45:0] head_addr,
   output logic [7:0]  head_tenant,
   output logic [9:0]  head_tag,
-  input  logic        pop
+  input  logic        pop,
+
+  output logic        td_notice,
+  output logic [7:0]  td_tenant
 );
 
   localparam int SLOTS = 8;
@@ -95,4 +100,14 @@
 
   assign {head_kind, head_addr, head_tenant, head_tag} = head_entry;
 
+  // Teardown notice
+  logic [1:0] arrival_kind;
+
+  always_ff @(posedge clk) begin
+    arrival_kind <= in_kind;
+    td_tenant <= in_tenant;
+  end
+
+  assign td_notice = arrival & (arrival_kind == 2'd2);
+
 endmodule
--- a/rtl/slice/atu_slice.sv
+++ b/rtl/slice/atu_slice.sv
@@ -123,6 +123,8 @@
   // Output
   logic        credit_room;
   logic        miss_room;
+  logic        hold_pop;
+  logic        head_request;
 
   // Walker interface
   logic [2:0]  mq_free;
@@ -152,6 +154,8 @@
   logic        walker_stray;
   logic        walker_init_done;
   logic [62:0] context_word;
+  logic        td_notice;
+  logic [7:0]  td_notice_tenant;
 
   // Input queue
   atu_input_queue u_input_queue (
@@ -169,13 +173,17 @@
     .head_addr   (head_addr),
     .head_tenant (head_tenant),
     .head_tag    (head_tag),
-    .pop         (grant_lookup)
+    .pop         (grant_lookup),
+    .td_notice   (td_notice),
+    .td_tenant   (td_notice_tenant)
   );
 
   // Pop rule
+  // A command takes neither a response credit nor a miss-queue slot.
   assign e3_request = e3_response | e3_miss;
   assign miss_room = mq_free > ({2'd0, e2_request} + {2'd0, e3_request});
-  assign lookup_request = head_valid & credit_room & miss_room & ~marker_pending;
+  assign head_request = head_kind == 2'd0;
+  assign lookup_request = head_valid & (~head_request | (credit_room & miss_room)) & ~marker_pending & ~hold_pop;
 
   // Macro arbiter
   atu_tc_arbiter u_tc_arbiter (
@@ -333,6 +341,7 @@
     .resp_addr      (resp_addr),
     .resp_fault     (resp_fault),
     .resp_take      (resp_take),
+    .hold_pop       (hold_pop),
     .marker_pending (marker_pending),
     .marker_sent    (marker_sent),
     .e2_request     (e2_request),
@@ -416,6 +425,8 @@
     .cmd_ctx_valid  (e3_context),
     .cmd_td_valid   (e3_teardown),
     .cmd_tenant     (e3_tenant),
+    .td_notice      (td_notice),
+    .notice_tenant  (td_notice_tenant),
     .ctx_data       (context_word),
     .ctx_done       (ctx_done),
     .td_clear       (td_clear),
--- a/rtl/slice/atu_slice_output.sv
+++ b/rtl/slice/atu_slice_output.sv
@@ -1,7 +1,9 @@
 // Response output register of the slice (E4) and its credits. A hit or fault 4
 // from E3 always takes the register, and the teardown marker and then the
 // walker's responses fill the cycles left idle, as long as the credits left
-// still cover the requests in E2 and E3 and a pop in the same cycle.
+// still cover the requests in E2 and E3 and a pop in the same cycle. A walker
+// response that has waited eight cycles holds the pop for one cycle, so that
+// it finds E3 empty two cycles later even under a request in every cycle.
 module atu_slice_output (
   input  logic        clk,
   input  logic        rst,
@@ -20,6 +22,7 @@
   input  logic [43:0] resp_addr,
   input  logic [2:0]  resp_fault,
   output logic        resp_take,
+  output logic        hold_pop,
 
   // Teardown marker
   input  logic        marker_pending,
@@ -58,6 +61,21 @@
 
   assign credit_room = credits > ({3'd0, e2_request} + {3'd0, e3_request});
 
+  // Forced response slot
+  logic [2:0] wait_count;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      wait_count <= 3'd0;
+    end else if (resp_valid & ~resp_take) begin
+      wait_count <= wait_count + 3'd1;
+    end else begin
+      wait_count <= 3'd0;
+    end
+  end
+
+  assign hold_pop = wait_count == 3'd7;
+
   // Output select
   assign marker_sent = marker_pending & ~e3_response & (credits > {3'd0, e2_request});
   assign resp_take = resp_valid & ~e3_response & ~marker_pending & (credits > ({3'd0, e2_request} + {3'd0, pop}));
--- a/rtl/slice/atu_walker.sv
+++ b/rtl/slice/atu_walker.sv
@@ -20,6 +20,8 @@
   input  logic        cmd_ctx_valid,
   input  logic        cmd_td_valid,
   input  logic [7:0]  cmd_tenant,
+  input  logic        td_notice,
+  input  logic [7:0]  notice_tenant,
   input  logic [62:0] ctx_data,
   output logic        ctx_done,
   output logic        td_clear,
@@ -59,17 +61,27 @@
   assign cmd_valid = cmd_ctx_valid | cmd_td_valid;
 
   // Teardown state
+  // The notice comes as the command enters the input queue. From then on every
+  // entry and miss-queue slot of the tenant is killed, whenever it was taken.
+  // The sweep still waits for the command itself at E3 (td_active), so that
+  // the requests ahead of it have been seen by stage M.
+  logic       td_noticed;
   logic       td_active;
   logic [7:0] td_tenant;
 
   always_ff @(posedge clk) begin
     if (rst) begin
+      td_noticed <= 1'b0;
       td_active <= 1'b0;
       td_tenant <= 8'd0;
+    end else if (td_notice) begin
+      td_noticed <= 1'b1;
+      td_tenant <= notice_tenant;
     end else if (cmd_td_valid) begin
       td_active <= 1'b1;
       td_tenant <= cmd_tenant;
     end else if (td_end) begin
+      td_noticed <= 1'b0;
       td_active <= 1'b0;
     end
   end
@@ -124,6 +136,7 @@
     .free_pick       (free_pick),
     .cmd_valid       (cmd_valid),
     .cmd_tenant      (cmd_tenant),
+    .td_noticed      (td_noticed),
     .td_tenant       (td_tenant),
     .head_valid      (head_valid),
     .head_fault      (head_fault),
@@ -383,7 +396,7 @@
       fill_valid <= 1'b0;
     end else if (fill_load) begin
       fill_valid <= 1'b1;
-    end else if (fill_accept | (cmd_valid & (cmd_tenant == fill_tenant))) begin
+    end else if (fill_accept | (cmd_valid & (cmd_tenant == fill_tenant)) | (td_noticed & (td_tenant == fill_tenant))) begin
       fill_valid <= 1'b0;
     end
   end
@@ -405,6 +418,15 @@
     fill_dpage  <= fill_pick_dpage;
   end
 
+  // Entries of the tenant under teardown
+  logic [E-1:0] entry_of_td;
+
+  always_comb begin
+    for (int e = 0; e < E; e++) begin
+      entry_of_td[e] = entry_allocated[e] & (entry_tenant[e] == td_tenant);
+    end
+  end
+
   // Walker entries
   for (genvar e = 0; e < E; e++) begin : g_entry
     atu_walker_entry u_entry (
@@ -418,6 +440,7 @@
       .drain        (drain & (drain_entry == 5'(e))),
       .cmd_valid    (cmd_valid),
       .cmd_tenant   (cmd_tenant),
+      .td_kill      (td_noticed & entry_of_td[e]),
       .grant        (grant[e]),
       .issue_done   (issue_done[e]),
       .issue_read   (issue_read[e]),
@@ -471,14 +494,6 @@
   end
 
   // Teardown may sweep once nothing of its tenant is left
-  logic [E-1:0] entry_of_td;
-
-  always_comb begin
-    for (int e = 0; e < E; e++) begin
-      entry_of_td[e] = entry_allocated[e] & (entry_tenant[e] == td_tenant);
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (rst) begin
       td_clear <= 1'b0;
--- a/rtl/slice/atu_walker_entry.sv
+++ b/rtl/slice/atu_walker_entry.sv
@@ -15,6 +15,7 @@
 
   input  logic        cmd_valid,
   input  logic [7:0]  cmd_tenant,
+  input  logic        td_kill,
 
   input  logic        grant,
   input  logic        issue_done,
@@ -281,7 +282,7 @@
       end
 
       // Context write or teardown of our tenant
-      if (cmd_hit) begin
+      if (cmd_hit | td_kill) begin
         matchable_next = 1'b0;
         nofill_next    = 1'b1;
         if (!done) begin
--- a/rtl/slice/atu_walker_miss_queue.sv
+++ b/rtl/slice/atu_walker_miss_queue.sv
@@ -3,7 +3,7 @@
 // one, and a push writes the first slot left free. Each slot also holds its key match
 // against every walker entry, so stage M compares only the E3 miss. Each slot carries
 // a flag for fault 4, set when a context write or teardown of its tenant reaches E3
-// while it waits.
+// while it waits, and from a teardown's notice on for every slot of its tenant.
 module atu_walker_miss_queue #(
   parameter int WALK_ENTRIES = 24
 ) (
@@ -22,6 +22,7 @@
 
   input  logic                    cmd_valid,
   input  logic [7:0]              cmd_tenant,
+  input  logic                    td_noticed,
   input  logic [7:0]              td_tenant,
 
   output logic                    head_valid,
@@ -38,6 +39,8 @@
   logic [3:0] valid;
   logic [3:0] fault;
   logic [3:0] cmd_match;
+  logic [3:0] td_match;
+  logic [3:0] kill;
 
   logic [3:0][7:0]  slot_tenant;
   logic [3:0][33:0] slot_page;
@@ -59,6 +62,8 @@
   always_comb begin
     for (int i = 0; i < 4; i++) begin
       cmd_match[i] = cmd_valid & valid[i] & (slot_tenant[i] == cmd_tenant);
+      td_match[i] = valid[i] & (slot_tenant[i] == td_tenant);
+      kill[i] = cmd_match[i] | (td_noticed & td_match[i]);
     end
   end
 
@@ -78,7 +83,7 @@
   logic       push_fault;
 
   assign load       = push_here | shift_in;
-  assign push_fault = cmd_valid & (push_tenant == cmd_tenant);
+  assign push_fault = (cmd_valid & (push_tenant == cmd_tenant)) | (td_noticed & (push_tenant == td_tenant));
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -90,11 +95,11 @@
       for (int i = 0; i < 3; i++) begin
         if (load[i]) begin
           valid[i] <= 1'b1;
-          fault[i] <= valid[i+1] ? fault[i+1] | cmd_match[i+1] : push_fault;
+          fault[i] <= valid[i+1] ? fault[i+1] | kill[i+1] : push_fault;
         end else if (pop) begin
           valid[i] <= 1'b0;
         end else begin
-          fault[i] <= fault[i] | cmd_match[i];
+          fault[i] <= fault[i] | kill[i];
         end
       end
       if (load[3]) begin
@@ -103,7 +108,7 @@
       end else if (pop) begin
         valid[3] <= 1'b0;
       end else begin
-        fault[3] <= fault[3] | cmd_match[3];
+        fault[3] <= fault[3] | kill[3];
       end
     end
   end
@@ -169,11 +174,6 @@
   assign head_tag    = slot_tag[0];
   assign head_match  = slot_match[0];
 
-  always_comb begin
-    holds_td_tenant = 1'b0;
-    for (int i = 0; i < 4; i++) begin
-      holds_td_tenant = holds_td_tenant | (valid[i] & (slot_tenant[i] == td_tenant));
-    end
-  end
+  assign holds_td_tenant = td_match != 4'd0;
 
 endmodule
