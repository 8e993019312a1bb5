// Translation cache lookup on the four way macros, stages E2 and E3. A pop
// hashes the queue head into the set that the macros capture at E2, and in the
// next cycle the four words are compared and one way is selected, registered
// at E3 as a hit, a miss or a fault 4. Fills, the sweep and initialisation come
// in through the maintenance port and reuse the way comparators.
module atu_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Queue head
  input  logic [1:0]  head_kind,
  input  logic [45:0] head_addr,
  input  logic [7:0]  head_tenant,
  input  logic [9:0]  head_tag,
  input  logic        pop,

  // Maintenance port
  input  logic [3:0]  maint_ce,
  input  logic        maint_we,
  input  logic [7:0]  maint_addr,
  input  logic [63:0] maint_wdata,

  // Compare key of a fill or sweep read
  input  logic        fill_decide,
  input  logic [7:0]  fill_tenant,
  input  logic [22:0] fill_tag,
  input  logic        sweep_compare,
  output logic [3:0]  way_valid,
  output logic [3:0]  way_match,
  output logic [3:0]  way_tenant_match,

  // Teardown state
  input  logic        td_active,
  input  logic [7:0]  td_tenant,

  // Stage E2
  output logic        e2_request,
  output logic        e2_context,
  output logic        e2_teardown,
  output logic [7:0]  e2_tenant,

  // Stage E3
  output logic        e3_response,
  output logic        e3_miss,
  output logic        e3_fault,
  output logic        e3_context,
  output logic        e3_teardown,
  output logic [7:0]  e3_tenant,
  output logic [33:0] e3_page,
  output logic [11:0] e3_offset,
  output logic [9:0]  e3_tag,
  output logic [31:0] e3_dpage
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_CONTEXT = 2'd1;
  localparam logic [1:0] KIND_TEARDOWN = 2'd2;

  logic        e2_valid;
  logic [1:0]  e2_kind;
  logic [33:0] e2_page;
  logic [11:0] e2_offset;
  logic [9:0]  e2_tag;

  logic [7:0]  lookup_set;
  logic [3:0]  macro_ce;
  logic [7:0]  macro_addr;
  logic [63:0] rdata [4];

  logic [7:0]  key_tenant;
  logic [22:0] key_tag;
  logic [3:0]  way_tag_match;
  logic        hit;
  logic        td_hit;
  logic [31:0] hit_dpage;

  // Set index and macro port
  assign lookup_set = head_addr[22:15] ^ head_tenant ^ head_addr[30:23];
  assign macro_addr = pop ? lookup_set : maint_addr;
  assign macro_ce = maint_ce | {4{pop}};

  for (genvar w = 0; w < 4; w++) begin : g_way
    atu_sram_256x64 u_way (
      .clk   (clk),
      .ce    (macro_ce[w]),
      .we    (maint_we),
      .addr  (macro_addr),
      .wdata (maint_wdata),
      .rdata (rdata[w])
    );
  end

  // Stage E2
  logic e2_clk;

  atu_clock_gate u_e2_gate (
    .clk          (clk),
    .enable       (pop),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (e2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= pop;
    end
  end

  always_ff @(posedge e2_clk) begin
    e2_kind <= head_kind;
    e2_tenant <= head_tenant;
    e2_page <= head_addr[45:12];
    e2_offset <= head_addr[11:0];
    e2_tag <= head_tag;
  end

  assign e2_request = e2_valid & (e2_kind == KIND_REQUEST);
  assign e2_context = e2_valid & (e2_kind == KIND_CONTEXT);
  assign e2_teardown = e2_valid & (e2_kind == KIND_TEARDOWN);

  // Way compare
  // The key comes from registers and settles well before the read data, so
  // fills and the sweep share these comparators with the lookup.
  always_comb begin
    if (fill_decide) begin
      key_tenant = fill_tenant;
    end else if (sweep_compare) begin
      key_tenant = td_tenant;
    end else begin
      key_tenant = e2_tenant;
    end
  end

  assign key_tag = fill_decide ? fill_tag : e2_page[33:11];

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_valid[w] = rdata[w][63];
    assign way_tenant_match[w] = rdata[w][63] & (rdata[w][62:55] == key_tenant);
    assign way_tag_match[w] = rdata[w][54:32] == key_tag;
    assign way_match[w] = way_tenant_match[w] & way_tag_match[w];
  end

  // Way select
  always_comb begin
    hit_dpage = '0;
    for (int w = 0; w < 4; w++) begin
      hit_dpage = hit_dpage | ({32{way_match[w]}} & rdata[w][31:0]);
    end
  end

  assign hit = |way_match;
  assign td_hit = td_active & (e2_tenant == td_tenant);

  // Stage E3
  logic e3_clk;

  atu_clock_gate u_e3_gate (
    .clk          (clk),
    .enable       (e2_valid),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (e3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_response <= 1'b0;
      e3_miss <= 1'b0;
      e3_context <= 1'b0;
      e3_teardown <= 1'b0;
    end else begin
      e3_response <= e2_request & (hit | td_hit);
      e3_miss <= e2_request & ~hit & ~td_hit;
      e3_context <= e2_context;
      e3_teardown <= e2_teardown;
    end
  end

  always_ff @(posedge e3_clk) begin
    e3_fault <= td_hit;
    e3_tenant <= e2_tenant;
    e3_page <= e2_page;
    e3_offset <= e2_offset;
    e3_tag <= e2_tag;
    e3_dpage <= hit_dpage;
  end

endmodule
