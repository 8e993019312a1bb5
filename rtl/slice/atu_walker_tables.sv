// The tenant context macro and the two walk caches, two ways each on 128x64 macros.
// After reset every word is zeroed. The port of each macro goes to initialisation, then
// a context write, then the teardown sweep when it is forced, then the walk step, and the
// sweep takes the cycles left idle. Lookup data is compared in the cycle after the read
// and handed to the entry one cycle later.
module atu_walker_tables (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cmd_ctx_valid,
  input  logic [7:0]  cmd_tenant,
  input  logic [62:0] ctx_data,
  output logic        ctx_done,

  input  logic        cache_use,
  input  logic        context_read,
  input  logic        s1_lookup,
  input  logic        s2_lookup,
  input  logic        s1_fill,
  input  logic        s2_fill,
  input  logic [7:0]  step_tenant,
  input  logic [4:0]  step_entry,
  input  logic [6:0]  s1_set,
  input  logic [6:0]  s2_set,
  input  logic [22:0] step_tag,
  input  logic        fill_way,
  input  logic [63:0] fill_word,
  output logic        context_blocked,
  output logic        cache_blocked,

  output logic        result_valid,
  output logic [4:0]  result_entry,
  output logic [1:0]  result_kind,
  output logic        result_hit,
  output logic        result_way,
  output logic [31:0] result_dpage,
  output logic [29:0] result_ipa,

  input  logic [7:0]  td_tenant,
  input  logic        sweep_start,
  output logic        sweep_done,

  output logic        init_done
);

  localparam logic [1:0] KIND_CONTEXT = 2'd0;
  localparam logic [1:0] KIND_S1      = 2'd1;
  localparam logic [1:0] KIND_S2      = 2'd2;

  localparam logic [2:0] SWEEP_IDLE    = 3'd0;
  localparam logic [2:0] SWEEP_CONTEXT = 3'd1;
  localparam logic [2:0] SWEEP_READ    = 3'd2;
  localparam logic [2:0] SWEEP_CHECK   = 3'd3;
  localparam logic [2:0] SWEEP_WRITE   = 3'd4;

  // Initialisation
  logic [7:0] init_count;
  logic       init_active;
  logic       init_cache;

  assign init_active = ~init_done;
  assign init_cache  = init_active & ~init_count[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= 8'd0;
      init_done  <= 1'b0;
    end else if (init_active) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // Teardown sweep
  logic [2:0] sweep_state;
  logic [6:0] sweep_set;
  logic [3:0] sweep_mask;
  logic [2:0] force_count;
  logic       sweep_wants;
  logic       sweep_forced;
  logic       sweep_take;
  logic       sweep_read;
  logic       sweep_write;
  logic       sweep_context;

  logic [63:0] s1_rdata [2];
  logic [63:0] s2_rdata [2];
  logic [63:0] context_rdata;

  assign sweep_wants   = (sweep_state == SWEEP_READ) | ((sweep_state == SWEEP_WRITE) & (sweep_mask != 4'd0));
  assign sweep_forced  = force_count == 3'd7;
  assign sweep_take    = sweep_wants & (sweep_forced | ~cache_use);
  assign sweep_read    = sweep_take & (sweep_state == SWEEP_READ);
  assign sweep_write   = sweep_take & (sweep_state == SWEEP_WRITE);
  assign sweep_context = sweep_state == SWEEP_CONTEXT;

  function automatic logic owned(input logic [8:0] word_head, input logic [7:0] owner);
    return word_head[8] & (word_head[7:0] == owner);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SWEEP_IDLE;
      sweep_set   <= 7'd0;
      sweep_mask  <= 4'd0;
      force_count <= 3'd0;
      sweep_done  <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      if (sweep_state != SWEEP_IDLE) begin
        force_count <= force_count + 3'd1;
      end
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_state <= SWEEP_CONTEXT;
            sweep_set   <= 7'd0;
            force_count <= 3'd0;
          end
        end
        SWEEP_CONTEXT: begin
          sweep_state <= SWEEP_READ;
        end
        SWEEP_READ: begin
          if (sweep_take) begin
            sweep_state <= SWEEP_CHECK;
          end
        end
        SWEEP_CHECK: begin
          sweep_mask[0] <= owned(s1_rdata[0][63:55], td_tenant);
          sweep_mask[1] <= owned(s1_rdata[1][63:55], td_tenant);
          sweep_mask[2] <= owned(s2_rdata[0][63:55], td_tenant);
          sweep_mask[3] <= owned(s2_rdata[1][63:55], td_tenant);
          sweep_state   <= SWEEP_WRITE;
        end
        default: begin
          if ((sweep_mask == 4'd0) | sweep_take) begin
            sweep_set <= sweep_set + 7'd1;
            if (sweep_set == 7'd127) begin
              sweep_state <= SWEEP_IDLE;
              sweep_done  <= 1'b1;
            end else begin
              sweep_state <= SWEEP_READ;
            end
          end
        end
      endcase
    end
  end

  assign context_blocked = init_active | cmd_ctx_valid | sweep_context;
  assign cache_blocked   = init_active | (sweep_wants & sweep_forced);

  // Context macro
  logic        context_ce;
  logic        context_we;
  logic [7:0]  context_addr;
  logic [63:0] context_wdata;

  always_comb begin
    context_ce    = 1'b1;
    context_we    = 1'b1;
    context_addr  = step_tenant;
    context_wdata = 64'd0;
    if (init_active) begin
      context_addr = init_count;
    end else if (cmd_ctx_valid) begin
      context_addr  = cmd_tenant;
      context_wdata = {1'b0, ctx_data};
    end else if (sweep_context) begin
      context_addr = td_tenant;
    end else begin
      context_ce = context_read;
      context_we = 1'b0;
    end
  end

  atu_sram_256x64 u_context (
    .clk   (clk),
    .ce    (context_ce),
    .we    (context_we),
    .addr  (context_addr),
    .wdata (context_wdata),
    .rdata (context_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_done <= 1'b0;
    end else begin
      ctx_done <= cmd_ctx_valid;
    end
  end

  // Walk-cache macros
  logic [6:0]  cache_addr [4];
  logic [3:0]  cache_ce;
  logic [3:0]  cache_we;
  logic [63:0] cache_wdata;

  assign cache_wdata = (init_active | sweep_write) ? 64'd0 : fill_word;

  always_comb begin
    cache_ce[0] = s1_lookup | (s1_fill & ~fill_way);
    cache_ce[1] = s1_lookup | (s1_fill & fill_way);
    cache_ce[2] = s2_lookup | (s2_fill & ~fill_way);
    cache_ce[3] = s2_lookup | (s2_fill & fill_way);
    cache_we    = {s2_fill, s2_fill, s1_fill, s1_fill};
    for (int m = 0; m < 4; m++) begin
      cache_addr[m] = (m < 2) ? s1_set : s2_set;
      if (init_active) begin
        cache_ce[m]   = init_cache;
        cache_we[m]   = 1'b1;
        cache_addr[m] = init_count[6:0];
      end else if (sweep_read) begin
        cache_ce[m]   = 1'b1;
        cache_we[m]   = 1'b0;
        cache_addr[m] = sweep_set;
      end else if (sweep_write) begin
        cache_ce[m]   = sweep_mask[m];
        cache_we[m]   = 1'b1;
        cache_addr[m] = sweep_set;
      end
    end
  end

  atu_sram_128x64 u_s1_way0 (
    .clk   (clk),
    .ce    (cache_ce[0]),
    .we    (cache_we[0]),
    .addr  (cache_addr[0]),
    .wdata (cache_wdata),
    .rdata (s1_rdata[0])
  );

  atu_sram_128x64 u_s1_way1 (
    .clk   (clk),
    .ce    (cache_ce[1]),
    .we    (cache_we[1]),
    .addr  (cache_addr[1]),
    .wdata (cache_wdata),
    .rdata (s1_rdata[1])
  );

  atu_sram_128x64 u_s2_way0 (
    .clk   (clk),
    .ce    (cache_ce[2]),
    .we    (cache_we[2]),
    .addr  (cache_addr[2]),
    .wdata (cache_wdata),
    .rdata (s2_rdata[0])
  );

  atu_sram_128x64 u_s2_way1 (
    .clk   (clk),
    .ce    (cache_ce[3]),
    .we    (cache_we[3]),
    .addr  (cache_addr[3]),
    .wdata (cache_wdata),
    .rdata (s2_rdata[1])
  );

  // Replacement: an invalid way first, else a victim bit that flips on every fill
  logic s1_victim;
  logic s2_victim;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_victim <= 1'b0;
      s2_victim <= 1'b0;
    end else begin
      if (s1_fill) begin
        s1_victim <= ~s1_victim;
      end
      if (s2_fill) begin
        s2_victim <= ~s2_victim;
      end
    end
  end

  // Compare stage
  logic        compare_valid;
  logic [1:0]  compare_kind;
  logic [4:0]  compare_entry;
  logic [7:0]  compare_tenant;
  logic [22:0] compare_tag;
  logic        lookup;
  logic        compare_clk;

  assign lookup = context_read | s1_lookup | s2_lookup;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup;
    end
  end

  atu_clock_gate u_compare_gate (
    .clk          (clk),
    .enable       (lookup),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_kind   <= context_read ? KIND_CONTEXT : (s1_lookup ? KIND_S1 : KIND_S2);
    compare_entry  <= step_entry;
    compare_tenant <= step_tenant;
    compare_tag    <= step_tag;
  end

  logic [63:0] way0;
  logic [63:0] way1;
  logic        hit0;
  logic        hit1;
  logic        victim;

  always_comb begin
    if (compare_kind == KIND_S1) begin
      way0   = s1_rdata[0];
      way1   = s1_rdata[1];
      victim = s1_victim;
      hit0   = owned(way0[63:55], compare_tenant) & (way0[54:37] == compare_tag[17:0]);
      hit1   = owned(way1[63:55], compare_tenant) & (way1[54:37] == compare_tag[17:0]);
    end else begin
      way0   = s2_rdata[0];
      way1   = s2_rdata[1];
      victim = s2_victim;
      hit0   = owned(way0[63:55], compare_tenant) & (way0[54:32] == compare_tag);
      hit1   = owned(way1[63:55], compare_tenant) & (way1[54:32] == compare_tag);
    end
  end

  // Result to the entry
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid;
    end
  end

  logic result_clk;

  atu_clock_gate u_result_gate (
    .clk          (clk),
    .enable       (compare_valid),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_entry <= compare_entry;
    result_kind  <= compare_kind;
    if (compare_kind == KIND_CONTEXT) begin
      result_hit   <= context_rdata[62];
      result_way   <= 1'b0;
      result_dpage <= context_rdata[61:30];
      result_ipa   <= context_rdata[29:0];
    end else begin
      result_hit   <= hit0 | hit1;
      result_way   <= way0[63] ? (~way1[63] | victim) : 1'b0;
      result_dpage <= hit0 ? way0[31:0] : way1[31:0];
      result_ipa   <= 30'd0;
    end
  end

endmodule
