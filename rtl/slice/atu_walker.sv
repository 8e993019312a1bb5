// Miss path and walker of one slice. Misses from E3 merge onto walker entries by tenant
// and page, and each entry runs one nested walk through the context table, the walk
// caches and table reads. Parked requests are answered from the pending buffer once
// their entry is done, and a done entry without fault asks the front to fill the
// translation cache. The walker also holds the teardown state of the slice.
module atu_walker #(
  parameter int WALK_ENTRIES = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        miss_valid,
  input  logic [7:0]  miss_tenant,
  input  logic [33:0] miss_page,
  input  logic [11:0] miss_offset,
  input  logic [9:0]  miss_tag,
  output logic [2:0]  mq_free,

  input  logic        cmd_ctx_valid,
  input  logic        cmd_td_valid,
  input  logic [7:0]  cmd_tenant,
  input  logic [62:0] ctx_data,
  output logic        ctx_done,
  output logic        td_clear,
  input  logic        sweep_start,
  output logic        sweep_done,
  input  logic        td_end,

  output logic        fill_valid,
  output logic [7:0]  fill_tenant,
  output logic [33:0] fill_page,
  output logic [31:0] fill_dpage,
  input  logic        fill_accept,

  output logic        resp_valid,
  output logic [9:0]  resp_tag,
  output logic [43:0] resp_addr,
  output logic [2:0]  resp_fault,
  input  logic        resp_take,

  output logic        walk_valid,
  output logic [43:0] walk_addr,
  output logic [4:0]  walk_entry,
  input  logic        walk_credit,
  input  logic        walk_rsp_valid,
  input  logic [4:0]  walk_rsp_entry,
  input  logic [63:0] walk_rsp_data,
  input  logic        walk_rsp_err,
  output logic        stray,

  output logic        init_done
);

  localparam int E = WALK_ENTRIES;

  logic cmd_valid;

  assign cmd_valid = cmd_ctx_valid | cmd_td_valid;

  // Teardown state
  logic       td_active;
  logic [7:0] td_tenant;

  always_ff @(posedge clk) begin
    if (rst) begin
      td_active <= 1'b0;
      td_tenant <= 8'd0;
    end else if (cmd_td_valid) begin
      td_active <= 1'b1;
      td_tenant <= cmd_tenant;
    end else if (td_end) begin
      td_active <= 1'b0;
    end
  end

  // Entry state seen by the units
  logic [E-1:0]       entry_allocated;
  logic [E-1:0]       entry_matchable;
  logic [E-1:0]       entry_done;
  logic [E-1:0][2:0]  entry_fault;
  logic [E-1:0]       entry_reading;
  logic [E-1:0]       entry_ready;
  logic [E-1:0][2:0]  entry_phase;
  logic [E-1:0]       entry_want_fill;
  logic [E-1:0][7:0]  entry_tenant;
  logic [E-1:0][33:0] entry_page;
  logic [E-1:0][29:0] entry_ipa;
  logic [E-1:0][31:0] entry_dpage;
  logic [E-1:0][1:0]  entry_s1_level;
  logic [E-1:0][1:0]  entry_s2_level;
  logic [E-1:0]       entry_s1_way;
  logic [E-1:0]       entry_s2_way;

  // Miss queue
  logic        queue_push;
  logic        queue_pop;
  logic        answer_take;
  logic        head_valid;
  logic        head_fault;
  logic [7:0]  head_tenant;
  logic [33:0] head_page;
  logic [11:0] head_offset;
  logic [9:0]  head_tag;
  logic        queue_holds_td;

  logic [E-1:0] head_match;
  logic [E-1:0] miss_match;
  logic [E-1:0] free_pick;

  atu_walker_miss_queue #(
    .WALK_ENTRIES (E)
  ) u_miss_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .push            (queue_push),
    .push_tenant     (miss_tenant),
    .push_page       (miss_page),
    .push_offset     (miss_offset),
    .push_tag        (miss_tag),
    .push_match      (miss_match),
    .pop             (queue_pop | answer_take),
    .free_pick       (free_pick),
    .cmd_valid       (cmd_valid),
    .cmd_tenant      (cmd_tenant),
    .td_tenant       (td_tenant),
    .head_valid      (head_valid),
    .head_fault      (head_fault),
    .head_tenant     (head_tenant),
    .head_page       (head_page),
    .head_offset     (head_offset),
    .head_tag        (head_tag),
    .head_match      (head_match),
    .holds_td_tenant (queue_holds_td),
    .free_slots      (mq_free)
  );

  // Stage M
  logic          slot_available;
  logic          slot_write;
  logic [9:0]    write_tag;
  logic [11:0]   write_offset;
  logic [4:0]    write_entry;
  logic [7:0]    key_tenant;
  logic [33:0]   key_page;
  logic [E-1:0]  entry_alloc;
  logic [E-1:0]  entry_park;

  atu_walker_match #(
    .WALK_ENTRIES (E)
  ) u_match (
    .clk             (clk),
    .rst             (rst),
    .miss_valid      (miss_valid),
    .miss_tenant     (miss_tenant),
    .miss_page       (miss_page),
    .miss_offset     (miss_offset),
    .miss_tag        (miss_tag),
    .head_valid      (head_valid),
    .head_fault      (head_fault),
    .head_tenant     (head_tenant),
    .head_page       (head_page),
    .head_offset     (head_offset),
    .head_tag        (head_tag),
    .head_match      (head_match),
    .cmd_valid       (cmd_valid),
    .slot_available  (slot_available),
    .entry_allocated (entry_allocated),
    .entry_matchable (entry_matchable),
    .entry_tenant    (entry_tenant),
    .entry_page      (entry_page),
    .queue_push      (queue_push),
    .queue_pop       (queue_pop),
    .slot_write      (slot_write),
    .write_tag       (write_tag),
    .write_offset    (write_offset),
    .write_entry     (write_entry),
    .key_tenant      (key_tenant),
    .key_page        (key_page),
    .miss_match      (miss_match),
    .free_pick       (free_pick),
    .entry_alloc     (entry_alloc),
    .entry_park      (entry_park)
  );

  // Pending buffer and responses
  logic       drain;
  logic [4:0] drain_entry;
  logic       pending_holds_td;

  atu_walker_pending #(
    .WALK_ENTRIES (E)
  ) u_pending (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .write           (slot_write),
    .write_tag       (write_tag),
    .write_offset    (write_offset),
    .write_entry     (write_entry),
    .slot_available  (slot_available),
    .entry_done      (entry_done),
    .entry_fault     (entry_fault),
    .entry_dpage     (entry_dpage),
    .entry_tenant    (entry_tenant),
    .answer_valid    (head_fault),
    .answer_tag      (head_tag),
    .answer_tenant   (head_tenant),
    .answer_take     (answer_take),
    .drain           (drain),
    .drain_entry     (drain_entry),
    .td_tenant       (td_tenant),
    .holds_td_tenant (pending_holds_td),
    .resp_valid      (resp_valid),
    .resp_tag        (resp_tag),
    .resp_addr       (resp_addr),
    .resp_fault      (resp_fault),
    .resp_take       (resp_take)
  );

  // Step engine
  logic [E-1:0] grant;
  logic [E-1:0] issue_done;
  logic [E-1:0] issue_read;
  logic [E-1:0] issue_cancel;
  logic [2:0]   walk_queue_count;
  logic         walk_queue_push;
  logic [43:0]  walk_queue_addr;
  logic [4:0]   walk_queue_entry;
  logic         context_blocked;
  logic         cache_blocked;
  logic         cache_use;
  logic         context_read;
  logic         s1_lookup;
  logic         s2_lookup;
  logic         s1_fill;
  logic         s2_fill;
  logic [7:0]   step_tenant;
  logic [4:0]   step_entry;
  logic [6:0]   s1_set;
  logic [6:0]   s2_set;
  logic [22:0]  step_tag;
  logic         fill_way;
  logic [63:0]  fill_word;

  atu_walker_step #(
    .WALK_ENTRIES (E)
  ) u_step (
    .clk             (clk),
    .rst             (rst),
    .entry_ready     (entry_ready),
    .entry_phase     (entry_phase),
    .entry_tenant    (entry_tenant),
    .entry_page      (entry_page),
    .entry_ipa       (entry_ipa),
    .entry_dpage     (entry_dpage),
    .entry_s1_level  (entry_s1_level),
    .entry_s2_level  (entry_s2_level),
    .entry_s1_way    (entry_s1_way),
    .entry_s2_way    (entry_s2_way),
    .grant           (grant),
    .issue_done      (issue_done),
    .issue_read      (issue_read),
    .issue_cancel    (issue_cancel),
    .queue_count     (walk_queue_count),
    .queue_push      (walk_queue_push),
    .queue_addr      (walk_queue_addr),
    .queue_entry     (walk_queue_entry),
    .context_blocked (context_blocked),
    .cache_blocked   (cache_blocked),
    .cache_use       (cache_use),
    .context_read    (context_read),
    .s1_lookup       (s1_lookup),
    .s2_lookup       (s2_lookup),
    .s1_fill         (s1_fill),
    .s2_fill         (s2_fill),
    .step_tenant     (step_tenant),
    .step_entry      (step_entry),
    .s1_set          (s1_set),
    .s2_set          (s2_set),
    .step_tag        (step_tag),
    .fill_way        (fill_way),
    .fill_word       (fill_word)
  );

  atu_walker_walk_queue u_walk_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (walk_queue_push),
    .push_addr   (walk_queue_addr),
    .push_entry  (walk_queue_entry),
    .count       (walk_queue_count),
    .walk_credit (walk_credit),
    .walk_valid  (walk_valid),
    .walk_addr   (walk_addr),
    .walk_entry  (walk_entry)
  );

  // Context table and walk caches
  logic        result_valid;
  logic [4:0]  result_entry;
  logic [1:0]  result_kind;
  logic        result_hit;
  logic        result_way;
  logic [31:0] result_dpage;
  logic [29:0] result_ipa;

  atu_walker_tables u_tables (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_ctx_valid   (cmd_ctx_valid),
    .cmd_tenant      (cmd_tenant),
    .ctx_data        (ctx_data),
    .ctx_done        (ctx_done),
    .cache_use       (cache_use),
    .context_read    (context_read),
    .s1_lookup       (s1_lookup),
    .s2_lookup       (s2_lookup),
    .s1_fill         (s1_fill),
    .s2_fill         (s2_fill),
    .step_tenant     (step_tenant),
    .step_entry      (step_entry),
    .s1_set          (s1_set),
    .s2_set          (s2_set),
    .step_tag        (step_tag),
    .fill_way        (fill_way),
    .fill_word       (fill_word),
    .context_blocked (context_blocked),
    .cache_blocked   (cache_blocked),
    .result_valid    (result_valid),
    .result_entry    (result_entry),
    .result_kind     (result_kind),
    .result_hit      (result_hit),
    .result_way      (result_way),
    .result_dpage    (result_dpage),
    .result_ipa      (result_ipa),
    .td_tenant       (td_tenant),
    .sweep_start     (sweep_start),
    .sweep_done      (sweep_done),
    .init_done       (init_done)
  );

  // Translation-cache fill register
  logic [E-1:0] fill_pick;
  logic [E-1:0] fill_above;
  logic         fill_load;
  logic [4:0]   fill_entry;
  logic [4:0]   fill_pick_index;
  logic [7:0]   fill_pick_tenant;
  logic [33:0]  fill_pick_page;
  logic [31:0]  fill_pick_dpage;

  always_comb begin
    fill_above = '0;
    for (int e = 1; e < E; e++) begin
      fill_above[e] = fill_above[e-1] | entry_want_fill[e-1];
    end
  end

  assign fill_pick = entry_want_fill & ~fill_above;

  always_comb begin
    fill_pick_index  = 5'd0;
    fill_pick_tenant = 8'd0;
    fill_pick_page   = 34'd0;
    fill_pick_dpage  = 32'd0;
    for (int e = 0; e < E; e++) begin
      fill_pick_index  = fill_pick_index  | ({5{fill_pick[e]}}  & 5'(e));
      fill_pick_tenant = fill_pick_tenant | ({8{fill_pick[e]}}  & entry_tenant[e]);
      fill_pick_page   = fill_pick_page   | ({34{fill_pick[e]}} & entry_page[e]);
      fill_pick_dpage  = fill_pick_dpage  | ({32{fill_pick[e]}} & entry_dpage[e]);
    end
  end

  // A command in this cycle may stop the fill of its tenant, so no fill loads with it
  assign fill_load = ~fill_valid & (entry_want_fill != '0) & ~cmd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (fill_load) begin
      fill_valid <= 1'b1;
    end else if (fill_accept | (cmd_valid & (cmd_tenant == fill_tenant))) begin
      fill_valid <= 1'b0;
    end
  end

  logic fill_clk;

  atu_clock_gate u_fill_gate (
    .clk          (clk),
    .enable       (fill_load),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry  <= fill_pick_index;
    fill_tenant <= fill_pick_tenant;
    fill_page   <= fill_pick_page;
    fill_dpage  <= fill_pick_dpage;
  end

  // Walker entries
  for (genvar e = 0; e < E; e++) begin : g_entry
    atu_walker_entry u_entry (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .alloc        (entry_alloc[e]),
      .alloc_tenant (key_tenant),
      .alloc_page   (key_page),
      .park         (entry_park[e]),
      .drain        (drain & (drain_entry == 5'(e))),
      .cmd_valid    (cmd_valid),
      .cmd_tenant   (cmd_tenant),
      .grant        (grant[e]),
      .issue_done   (issue_done[e]),
      .issue_read   (issue_read[e]),
      .issue_cancel (issue_cancel[e]),
      .result_valid (result_valid & (result_entry == 5'(e))),
      .result_kind  (result_kind),
      .result_hit   (result_hit),
      .result_way   (result_way),
      .result_dpage (result_dpage),
      .result_ipa   (result_ipa),
      .rsp_valid    (walk_rsp_valid & (walk_rsp_entry == 5'(e))),
      .rsp_err      (walk_rsp_err),
      .rsp_present  (walk_rsp_data[0]),
      .rsp_page     (walk_rsp_data[43:12]),
      .fill_offer   (fill_load & fill_pick[e]),
      .fill_accept  (fill_accept & fill_valid & (fill_entry == 5'(e))),
      .allocated    (entry_allocated[e]),
      .matchable    (entry_matchable[e]),
      .done         (entry_done[e]),
      .fault        (entry_fault[e]),
      .reading      (entry_reading[e]),
      .step_ready   (entry_ready[e]),
      .phase        (entry_phase[e]),
      .want_fill    (entry_want_fill[e]),
      .tenant       (entry_tenant[e]),
      .page         (entry_page[e]),
      .ipa          (entry_ipa[e]),
      .dpage        (entry_dpage[e]),
      .s1_level     (entry_s1_level[e]),
      .s2_level     (entry_s2_level[e]),
      .s1_way       (entry_s1_way[e]),
      .s2_way       (entry_s2_way[e])
    );
  end

  // Stray walk responses
  logic [E-1:0] expected;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      expected[e] = entry_reading[e] & (walk_rsp_entry == 5'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stray <= 1'b0;
    end else begin
      stray <= walk_rsp_valid & (expected == '0);
    end
  end

  // Teardown may sweep once nothing of its tenant is left
  logic [E-1:0] entry_of_td;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      entry_of_td[e] = entry_allocated[e] & (entry_tenant[e] == td_tenant);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      td_clear <= 1'b0;
    end else begin
      td_clear <= td_active & ~td_end & (entry_of_td == '0) & ~queue_holds_td & ~pending_holds_td;
    end
  end

endmodule
