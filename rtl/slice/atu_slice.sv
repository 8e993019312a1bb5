// Translation slice. Requests and commands pass the input queue and take the
// way macros at E2 while the response credits and the miss queue can absorb
// every request in E2 and E3. E3 answers hits and teardown faults and hands
// misses and commands to the walker, whose responses fill idle output cycles.
module atu_slice #(
  parameter int WALK_ENTRIES = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [45:0] in_addr,
  input  logic [7:0]  in_tenant,
  input  logic [9:0]  in_tag,
  output logic        in_credit,
  input  logic [62:0] ctx_data,
  output logic        cmd_done,

  output logic        rsp_valid,
  output logic        rsp_marker,
  output logic [43:0] rsp_addr,
  output logic [9:0]  rsp_tag,
  output logic [2:0]  rsp_fault,
  input  logic        rsp_credit,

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

  logic clk;
  logic rst;

  assign clk = core_clk;
  assign scan_out = 2'b00;

  // Reset register
  always_ff @(posedge clk) begin
    rst <= ~core_rst_n;
  end

  // Queue head
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [45:0] head_addr;
  logic [7:0]  head_tenant;
  logic [9:0]  head_tag;

  // Lookup stages
  logic        e2_request;
  logic        e2_context;
  logic        e2_teardown;
  logic [7:0]  e2_tenant;
  logic        e3_response;
  logic        e3_miss;
  logic        e3_fault;
  logic        e3_context;
  logic        e3_teardown;
  logic [7:0]  e3_tenant;
  logic [33:0] e3_page;
  logic [11:0] e3_offset;
  logic [9:0]  e3_tag;
  logic [31:0] e3_dpage;
  logic        e3_request;

  // Macro access
  logic        lookup_request;
  logic        grant_lookup;
  logic        grant_fill_read;
  logic        grant_sweep;
  logic [3:0]  maint_ce;
  logic        maint_we;
  logic [7:0]  maint_addr;
  logic [63:0] maint_wdata;
  logic [3:0]  way_valid;
  logic [3:0]  way_match;
  logic [3:0]  way_tenant_match;

  // Initialisation
  logic        init_active;
  logic [7:0]  init_set;
  logic        front_init_done;

  // Fill
  logic        fill_idle;
  logic        fill_read_request;
  logic [7:0]  fill_read_set;
  logic        fill_decide;
  logic [7:0]  fill_key_tenant;
  logic [22:0] fill_key_tag;
  logic        fill_write_request;
  logic [7:0]  fill_write_set;
  logic [3:0]  fill_write_ways;
  logic [63:0] fill_write_entry;

  // Sweep and teardown
  logic        sweep_read_request;
  logic        sweep_write_request;
  logic        sweep_forced;
  logic [7:0]  sweep_set;
  logic [3:0]  sweep_write_ways;
  logic        sweep_compare;
  logic        lock_valid;
  logic [7:0]  lock_set;
  logic        tc_sweep_done;
  logic        td_active;
  logic [7:0]  td_tenant;
  logic        marker_pending;
  logic        marker_sent;

  // Output
  logic        credit_room;
  logic        miss_room;

  // Walker interface
  logic [2:0]  mq_free;
  logic        ctx_done;
  logic        td_clear;
  logic        sweep_start;
  logic        walker_sweep_done;
  logic        td_end;
  logic        fill_valid;
  logic [7:0]  fill_tenant;
  logic [33:0] fill_page;
  logic [31:0] fill_dpage;
  logic        fill_accept;
  logic        resp_valid;
  logic [9:0]  resp_tag;
  logic [43:0] resp_addr;
  logic [2:0]  resp_fault;
  logic        resp_take;
  logic        walker_walk_valid;
  logic [43:0] walker_walk_addr;
  logic [4:0]  walker_walk_entry;
  logic        walker_walk_credit;
  logic        walker_rsp_valid;
  logic [4:0]  walker_rsp_entry;
  logic [63:0] walker_rsp_data;
  logic        walker_rsp_err;
  logic        walker_stray;
  logic        walker_init_done;
  logic [62:0] context_word;

  // Input queue
  atu_input_queue u_input_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_kind     (in_kind),
    .in_addr     (in_addr),
    .in_tenant   (in_tenant),
    .in_tag      (in_tag),
    .in_credit   (in_credit),
    .head_valid  (head_valid),
    .head_kind   (head_kind),
    .head_addr   (head_addr),
    .head_tenant (head_tenant),
    .head_tag    (head_tag),
    .pop         (grant_lookup)
  );

  // Pop rule
  assign e3_request = e3_response | e3_miss;
  assign miss_room = mq_free > ({2'd0, e2_request} + {2'd0, e3_request});
  assign lookup_request = head_valid & credit_room & miss_room & ~marker_pending;

  // Macro arbiter
  atu_tc_arbiter u_tc_arbiter (
    .init_active         (init_active),
    .init_set            (init_set),
    .fill_idle           (fill_idle),
    .fill_read_request   (fill_read_request),
    .fill_read_set       (fill_read_set),
    .fill_write_request  (fill_write_request),
    .fill_write_set      (fill_write_set),
    .fill_write_ways     (fill_write_ways),
    .fill_write_entry    (fill_write_entry),
    .sweep_read_request  (sweep_read_request),
    .sweep_write_request (sweep_write_request),
    .sweep_forced        (sweep_forced),
    .sweep_set           (sweep_set),
    .sweep_write_ways    (sweep_write_ways),
    .lookup_request      (lookup_request),
    .grant_fill_read     (grant_fill_read),
    .grant_sweep         (grant_sweep),
    .grant_lookup        (grant_lookup),
    .maint_ce            (maint_ce),
    .maint_we            (maint_we),
    .maint_addr          (maint_addr),
    .maint_wdata         (maint_wdata)
  );

  // Lookup pipeline
  atu_lookup u_lookup (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .head_kind        (head_kind),
    .head_addr        (head_addr),
    .head_tenant      (head_tenant),
    .head_tag         (head_tag),
    .pop              (grant_lookup),
    .maint_ce         (maint_ce),
    .maint_we         (maint_we),
    .maint_addr       (maint_addr),
    .maint_wdata      (maint_wdata),
    .fill_decide      (fill_decide),
    .fill_tenant      (fill_key_tenant),
    .fill_tag         (fill_key_tag),
    .sweep_compare    (sweep_compare),
    .way_valid        (way_valid),
    .way_match        (way_match),
    .way_tenant_match (way_tenant_match),
    .td_active        (td_active),
    .td_tenant        (td_tenant),
    .e2_request       (e2_request),
    .e2_context       (e2_context),
    .e2_teardown      (e2_teardown),
    .e2_tenant        (e2_tenant),
    .e3_response      (e3_response),
    .e3_miss          (e3_miss),
    .e3_fault         (e3_fault),
    .e3_context       (e3_context),
    .e3_teardown      (e3_teardown),
    .e3_tenant        (e3_tenant),
    .e3_page          (e3_page),
    .e3_offset        (e3_offset),
    .e3_tag           (e3_tag),
    .e3_dpage         (e3_dpage)
  );

  // Cache maintenance
  atu_tc_init u_tc_init (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .active  (init_active),
    .set     (init_set),
    .done    (front_init_done)
  );

  atu_tc_fill u_tc_fill (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_tenant   (fill_tenant),
    .fill_page     (fill_page),
    .fill_dpage    (fill_dpage),
    .fill_accept   (fill_accept),
    .td_active     (td_active),
    .td_tenant     (td_tenant),
    .e3_context    (e3_context),
    .e3_tenant     (e3_tenant),
    .lock_valid    (lock_valid),
    .lock_set      (lock_set),
    .idle          (fill_idle),
    .read_request  (fill_read_request),
    .read_set      (fill_read_set),
    .read_grant    (grant_fill_read),
    .decide        (fill_decide),
    .key_tenant    (fill_key_tenant),
    .key_tag       (fill_key_tag),
    .way_valid     (way_valid),
    .way_match     (way_match),
    .write_request (fill_write_request),
    .write_set     (fill_write_set),
    .write_ways    (fill_write_ways),
    .write_entry   (fill_write_entry)
  );

  atu_tc_sweep u_tc_sweep (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (sweep_start),
    .done             (tc_sweep_done),
    .read_request     (sweep_read_request),
    .write_request    (sweep_write_request),
    .forced           (sweep_forced),
    .grant            (grant_sweep),
    .set              (sweep_set),
    .write_ways       (sweep_write_ways),
    .compare          (sweep_compare),
    .way_tenant_match (way_tenant_match),
    .lock_valid       (lock_valid),
    .lock_set         (lock_set)
  );

  // Teardown
  atu_slice_teardown u_teardown (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .e2_teardown       (e2_teardown),
    .e2_tenant         (e2_tenant),
    .td_active         (td_active),
    .td_tenant         (td_tenant),
    .td_clear          (td_clear),
    .sweep_start       (sweep_start),
    .tc_sweep_done     (tc_sweep_done),
    .walker_sweep_done (walker_sweep_done),
    .marker_pending    (marker_pending),
    .marker_sent       (marker_sent),
    .td_end            (td_end)
  );

  // Response output
  atu_slice_output u_output (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .e3_response    (e3_response),
    .e3_fault       (e3_fault),
    .e3_dpage       (e3_dpage),
    .e3_offset      (e3_offset),
    .e3_tag         (e3_tag),
    .resp_valid     (resp_valid),
    .resp_tag       (resp_tag),
    .resp_addr      (resp_addr),
    .resp_fault     (resp_fault),
    .resp_take      (resp_take),
    .marker_pending (marker_pending),
    .marker_sent    (marker_sent),
    .e2_request     (e2_request),
    .e3_request     (e3_request),
    .pop            (grant_lookup),
    .credit_room    (credit_room),
    .rsp_credit     (rsp_credit),
    .rsp_valid      (rsp_valid),
    .rsp_marker     (rsp_marker),
    .rsp_addr       (rsp_addr),
    .rsp_tag        (rsp_tag),
    .rsp_fault      (rsp_fault)
  );

  // Walk port
  atu_walk_port u_walk_port (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .walk_valid         (walk_valid),
    .walk_addr          (walk_addr),
    .walk_entry         (walk_entry),
    .walk_credit        (walk_credit),
    .walk_rsp_valid     (walk_rsp_valid),
    .walk_rsp_entry     (walk_rsp_entry),
    .walk_rsp_data      (walk_rsp_data),
    .walk_rsp_err       (walk_rsp_err),
    .stray              (stray),
    .walker_walk_valid  (walker_walk_valid),
    .walker_walk_addr   (walker_walk_addr),
    .walker_walk_entry  (walker_walk_entry),
    .walker_walk_credit (walker_walk_credit),
    .walker_rsp_valid   (walker_rsp_valid),
    .walker_rsp_entry   (walker_rsp_entry),
    .walker_rsp_data    (walker_rsp_data),
    .walker_rsp_err     (walker_rsp_err),
    .walker_stray       (walker_stray)
  );

  // Context word
  // The top holds the word still until every slice has written it, so we
  // load it only as a context write moves into E3.
  logic context_clk;

  atu_clock_gate u_context_gate (
    .clk          (clk),
    .enable       (e2_context),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_word <= ctx_data;
  end

  // Command and status outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done <= 1'b0;
      init_done <= 1'b0;
    end else begin
      cmd_done <= ctx_done;
      init_done <= front_init_done & walker_init_done;
    end
  end

  // Walker
  atu_walker #(
    .WALK_ENTRIES (WALK_ENTRIES)
  ) u_walker (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .miss_valid     (e3_miss),
    .miss_tenant    (e3_tenant),
    .miss_page      (e3_page),
    .miss_offset    (e3_offset),
    .miss_tag       (e3_tag),
    .mq_free        (mq_free),
    .cmd_ctx_valid  (e3_context),
    .cmd_td_valid   (e3_teardown),
    .cmd_tenant     (e3_tenant),
    .ctx_data       (context_word),
    .ctx_done       (ctx_done),
    .td_clear       (td_clear),
    .sweep_start    (sweep_start),
    .sweep_done     (walker_sweep_done),
    .td_end         (td_end),
    .fill_valid     (fill_valid),
    .fill_tenant    (fill_tenant),
    .fill_page      (fill_page),
    .fill_dpage     (fill_dpage),
    .fill_accept    (fill_accept),
    .resp_valid     (resp_valid),
    .resp_tag       (resp_tag),
    .resp_addr      (resp_addr),
    .resp_fault     (resp_fault),
    .resp_take      (resp_take),
    .walk_valid     (walker_walk_valid),
    .walk_addr      (walker_walk_addr),
    .walk_entry     (walker_walk_entry),
    .walk_credit    (walker_walk_credit),
    .walk_rsp_valid (walker_rsp_valid),
    .walk_rsp_entry (walker_rsp_entry),
    .walk_rsp_data  (walker_rsp_data),
    .walk_rsp_err   (walker_rsp_err),
    .stray          (walker_stray),
    .init_done      (walker_init_done)
  );

endmodule
