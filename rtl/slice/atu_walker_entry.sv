// One walker entry: the key of its page, the state of its nested walk and its result.
// The walk moves through context read, walk-cache lookups and table reads, one step
// at a time, and ends done with a device page or a fault. A done entry stays allocated
// until nothing is parked on it and its translation-cache fill has settled.
module atu_walker_entry (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        alloc,
  input  logic [7:0]  alloc_tenant,
  input  logic [33:0] alloc_page,
  input  logic        park,
  input  logic        drain,

  input  logic        cmd_valid,
  input  logic [7:0]  cmd_tenant,

  input  logic        grant,
  input  logic        issue_done,
  input  logic        issue_read,
  input  logic        issue_cancel,

  input  logic        result_valid,
  input  logic [1:0]  result_kind,
  input  logic        result_hit,
  input  logic        result_way,
  input  logic [31:0] result_dpage,
  input  logic [29:0] result_ipa,

  input  logic        rsp_valid,
  input  logic        rsp_err,
  input  logic        rsp_present,
  input  logic [31:0] rsp_page,

  input  logic        fill_offer,
  input  logic        fill_accept,

  output logic        allocated,
  output logic        matchable,
  output logic        done,
  output logic [2:0]  fault,
  output logic        reading,
  output logic        step_ready,
  output logic [2:0]  phase,
  output logic        want_fill,
  output logic [7:0]  tenant,
  output logic [33:0] page,
  output logic [29:0] ipa,
  output logic [31:0] dpage,
  output logic [1:0]  s1_level,
  output logic [1:0]  s2_level,
  output logic        s1_way,
  output logic        s2_way
);

  localparam logic [2:0] PH_CONTEXT   = 3'd0;
  localparam logic [2:0] PH_S1_LOOKUP = 3'd2;
  localparam logic [2:0] PH_S2_LOOKUP = 3'd3;
  localparam logic [2:0] PH_S1_FILL   = 3'd4;
  localparam logic [2:0] PH_S2_FILL   = 3'd5;
  localparam logic [2:0] PH_S1_READ   = 3'd6;
  localparam logic [2:0] PH_S2_READ   = 3'd7;

  localparam logic [1:0] KIND_CONTEXT = 2'd0;
  localparam logic [1:0] KIND_S1      = 2'd1;

  // The front writes the translation cache within 3 cycles of the accept, and a
  // request that read the set before that write leaves stage M 3 cycles later at most.
  localparam logic [3:0] AGE_FREE = 4'd10;

  // Control state
  logic       busy;
  logic       killed;
  logic       nofill;
  logic       fill_offered;
  logic       filled;
  logic [3:0] age;
  logic [5:0] parked;
  logic       park_held;

  logic       allocated_next;
  logic       matchable_next;
  logic       done_next;
  logic [2:0] fault_next;
  logic       reading_next;
  logic [2:0] phase_next;
  logic       busy_next;
  logic       killed_next;
  logic       nofill_next;
  logic       fill_offered_next;
  logic       filled_next;
  logic [3:0] age_next;
  logic [5:0] parked_next;

  // Walk registers
  logic [31:0] s2_root;
  logic        final_stage;

  logic [29:0] ipa_next;
  logic [31:0] dpage_next;
  logic [31:0] s2_root_next;
  logic [1:0]  s1_level_next;
  logic [1:0]  s2_level_next;
  logic        final_stage_next;
  logic        s1_way_next;
  logic        s2_way_next;

  logic cmd_hit;
  logic rsp_apply;
  logic age_reached;
  logic settled;
  logic release_entry;
  logic walk_load;

  assign cmd_hit     = cmd_valid & allocated & (tenant == cmd_tenant);
  assign rsp_apply   = rsp_valid & reading;
  assign age_reached = (age == AGE_FREE);

  // Free once the fill has settled, or when there is nothing to fill
  assign settled       = filled ? age_reached : ((fault != 3'd0) | nofill);
  assign release_entry = allocated & done & (parked == 6'd0) & ~park_held & ~fill_offered & settled & ~park;

  assign step_ready = allocated & ~done & ~busy & ~killed;
  assign want_fill  = allocated & done & (fault == 3'd0) & ~nofill & ~filled & ~fill_offered;

  always_comb begin
    allocated_next    = allocated;
    matchable_next    = matchable;
    done_next         = done;
    fault_next        = fault;
    reading_next      = reading;
    phase_next        = phase;
    busy_next         = busy;
    killed_next       = killed;
    nofill_next       = nofill;
    fill_offered_next = fill_offered;
    filled_next       = filled;
    age_next          = age;
    parked_next       = parked + {5'd0, park_held} - {5'd0, drain};

    ipa_next         = ipa;
    dpage_next       = dpage;
    s2_root_next     = s2_root;
    s1_level_next    = s1_level;
    s2_level_next    = s2_level;
    final_stage_next = final_stage;
    s1_way_next      = s1_way;
    s2_way_next      = s2_way;

    if (alloc) begin
      allocated_next    = 1'b1;
      matchable_next    = 1'b1;
      done_next         = 1'b0;
      fault_next        = 3'd0;
      reading_next      = 1'b0;
      phase_next        = PH_CONTEXT;
      busy_next         = 1'b0;
      killed_next       = 1'b0;
      nofill_next       = 1'b0;
      fill_offered_next = 1'b0;
      filled_next       = 1'b0;
    end else begin
      // Step engine
      if (grant) begin
        busy_next = 1'b1;
      end
      if (issue_cancel) begin
        busy_next = 1'b0;
      end
      if (issue_read) begin
        reading_next = 1'b1;
      end

      // Walk-cache fill written
      if (issue_done) begin
        busy_next = 1'b0;
        if (phase == PH_S1_FILL) begin
          phase_next = PH_S1_READ;
        end else if (final_stage) begin
          done_next = 1'b1;
        end else if (s1_level == 2'd3) begin
          phase_next = PH_S1_FILL;
        end else begin
          phase_next = PH_S1_READ;
        end
      end

      // Context and walk-cache results
      if (result_valid) begin
        busy_next = 1'b0;
        if (killed) begin
          done_next  = 1'b1;
          fault_next = 3'd4;
        end else if (result_kind == KIND_CONTEXT) begin
          if (result_hit) begin
            s2_root_next     = result_dpage;
            ipa_next         = result_ipa;
            s1_level_next    = 2'd0;
            s2_level_next    = 2'd0;
            final_stage_next = 1'b0;
            phase_next       = PH_S1_LOOKUP;
          end else begin
            done_next      = 1'b1;
            fault_next     = 3'd4;
            matchable_next = 1'b0;
          end
        end else if (result_kind == KIND_S1) begin
          if (result_hit) begin
            dpage_next    = result_dpage;
            s1_level_next = 2'd3;
            phase_next    = PH_S1_READ;
          end else begin
            s1_way_next = result_way;
            phase_next  = PH_S2_LOOKUP;
          end
        end else begin
          if (result_hit) begin
            dpage_next = result_dpage;
            if (final_stage) begin
              done_next = 1'b1;
            end else if (s1_level == 2'd3) begin
              phase_next = PH_S1_FILL;
            end else begin
              phase_next = PH_S1_READ;
            end
          end else begin
            s2_way_next   = result_way;
            dpage_next    = s2_root;
            s2_level_next = 2'd0;
            phase_next    = PH_S2_READ;
          end
        end
      end

      // Table entry returned
      if (rsp_apply) begin
        busy_next    = 1'b0;
        reading_next = 1'b0;
        if (killed) begin
          done_next  = 1'b1;
          fault_next = 3'd4;
        end else if (rsp_err) begin
          done_next      = 1'b1;
          fault_next     = 3'd3;
          matchable_next = 1'b0;
        end else if (phase == PH_S1_READ) begin
          if (!rsp_present) begin
            done_next      = 1'b1;
            fault_next     = 3'd1;
            matchable_next = 1'b0;
          end else begin
            ipa_next   = rsp_page[29:0];
            phase_next = PH_S2_LOOKUP;
            if (s1_level == 2'd3) begin
              final_stage_next = 1'b1;
            end else begin
              s1_level_next = s1_level + 2'd1;
            end
          end
        end else begin
          if (!rsp_present) begin
            done_next      = 1'b1;
            fault_next     = 3'd2;
            matchable_next = 1'b0;
          end else begin
            dpage_next = rsp_page;
            if (s2_level == 2'd3) begin
              phase_next = PH_S2_FILL;
            end else begin
              s2_level_next = s2_level + 2'd1;
            end
          end
        end
      end

      // Killed walk with nothing in flight ends at once
      if (killed & allocated & ~done & ~busy) begin
        done_next  = 1'b1;
        fault_next = 3'd4;
      end

      // Context write or teardown of our tenant
      if (cmd_hit) begin
        matchable_next = 1'b0;
        nofill_next    = 1'b1;
        if (!done) begin
          killed_next = 1'b1;
        end
        if (!fill_accept) begin
          fill_offered_next = 1'b0;
        end
      end

      // Translation-cache fill
      if (fill_offer) begin
        fill_offered_next = 1'b1;
      end
      if (fill_accept) begin
        fill_offered_next = 1'b0;
        filled_next       = 1'b1;
        age_next          = 4'd0;
      end else if (filled & ~age_reached) begin
        age_next = age + 4'd1;
      end

      if (release_entry) begin
        allocated_next = 1'b0;
        matchable_next = 1'b0;
        done_next      = 1'b0;
      end
    end
  end

  // The count of parked requests takes a new one a cycle late, to keep the adder off
  // the merge-match path. A drain always comes later than that.
  always_ff @(posedge clk) begin
    if (rst) begin
      park_held <= 1'b0;
    end else begin
      park_held <= park;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated    <= 1'b0;
      matchable    <= 1'b0;
      done         <= 1'b0;
      fault        <= 3'd0;
      reading      <= 1'b0;
      phase        <= PH_CONTEXT;
      busy         <= 1'b0;
      killed       <= 1'b0;
      nofill       <= 1'b0;
      fill_offered <= 1'b0;
      filled       <= 1'b0;
      age          <= 4'd0;
      parked       <= 6'd0;
    end else begin
      allocated    <= allocated_next;
      matchable    <= matchable_next;
      done         <= done_next;
      fault        <= fault_next;
      reading      <= reading_next;
      phase        <= phase_next;
      busy         <= busy_next;
      killed       <= killed_next;
      nofill       <= nofill_next;
      fill_offered <= fill_offered_next;
      filled       <= filled_next;
      age          <= age_next;
      parked       <= parked_next;
    end
  end

  // Page key
  logic key_clk;

  atu_clock_gate u_key_gate (
    .clk          (clk),
    .enable       (alloc),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (key_clk)
  );

  always_ff @(posedge key_clk) begin
    tenant <= alloc_tenant;
    page   <= alloc_page;
  end

  // Walk registers
  // They start at the context result rather than at allocation, which keeps the
  // allocate decision of stage M off their load enables. Nothing reads them before.
  logic walk_clk;

  assign walk_load = result_valid | rsp_apply;

  atu_clock_gate u_walk_gate (
    .clk          (clk),
    .enable       (walk_load),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    ipa         <= ipa_next;
    dpage       <= dpage_next;
    s2_root     <= s2_root_next;
    s1_level    <= s1_level_next;
    s2_level    <= s2_level_next;
    final_stage <= final_stage_next;
    s1_way      <= s1_way_next;
    s2_way      <= s2_way_next;
  end

endmodule
