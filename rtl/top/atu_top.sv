// Marseillaise-ATU top level: request dispatch, response merge, walk read
// arbiter, command channel, teardown sequencer and APB registers, around the
// eight translation slices. Every path between the top and a slice starts and
// ends at a flop; flow control across the spine uses credits.
module atu_top (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [45:0] req_addr,
  input  logic [7:0]  req_tenant,
  input  logic [9:0]  req_tag,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [43:0] rsp_addr,
  output logic [9:0]  rsp_tag,
  output logic [2:0]  rsp_fault,

  output logic        walk_req_valid,
  input  logic        walk_req_ready,
  output logic [43:0] walk_req_addr,
  output logic [7:0]  walk_req_tag,
  output logic        walk_flush,

  input  logic        walk_rsp_valid,
  input  logic [7:0]  walk_rsp_tag,
  input  logic [63:0] walk_rsp_data,
  input  logic        walk_rsp_err,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Resets
  logic core_reset_n;
  logic apb_reset_n;

  // Request side
  logic        core_ready;
  logic        head_valid;
  logic [45:0] head_addr;
  logic [7:0]  head_tenant;
  logic [9:0]  head_tag;
  logic        head_pop;

  // Spine toward the slices
  logic [7:0]  slice_in_valid;
  logic [1:0]  bus_kind;
  logic [45:0] bus_addr;
  logic [7:0]  bus_tenant;
  logic [9:0]  bus_tag;
  logic [62:0] ctx_data;
  logic [7:0]  rsp_credit;
  logic [7:0]  walk_credit;
  logic [7:0]  walk_rsp_slice_valid;
  logic [4:0]  walk_rsp_entry;
  logic [63:0] walk_rsp_word;
  logic        walk_rsp_error;

  // Spine from the slices
  logic [7:0]       slice_in_credit;
  logic [7:0]       slice_cmd_done;
  logic [7:0]       slice_rsp_valid;
  logic [7:0]       slice_rsp_marker;
  logic [7:0][43:0] slice_rsp_addr;
  logic [7:0][9:0]  slice_rsp_tag;
  logic [7:0][2:0]  slice_rsp_fault;
  logic [7:0]       slice_walk_valid;
  logic [7:0][43:0] slice_walk_addr;
  logic [7:0][4:0]  slice_walk_entry;
  logic [7:0]       slice_stray;
  logic [7:0]       slice_init_done;
  logic [15:0]      slice_scan_out;

  // Commands and teardown
  logic        command_pending;
  logic [1:0]  command_kind;
  logic [7:0]  command_tenant;
  logic        command_issue;
  logic        ack;
  logic        ack_error;
  logic        busy;
  logic [1:0]  teardown_phase;
  logic        tenant_enabled;
  logic        teardown_start;
  logic        ctx_write_done;
  logic [7:0]  marker_taken;
  logic        request;
  logic        request_teardown;
  logic [7:0]  request_tenant;
  logic [62:0] request_data;
  logic [7:0]  stray_gray;

  // Reset pipelines
  atu_reset_pipe u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  atu_reset_pipe u_apb_reset (
    .clk         (apb_clk),
    .reset_in_n  (apb_rst_n),
    .reset_out_n (apb_reset_n)
  );

  // Initialisation status and walk_flush
  atu_init_status u_init_status (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .slice_init_done (slice_init_done),
    .core_ready      (core_ready),
    .walk_flush      (walk_flush)
  );

  // Request port and dispatch
  atu_request_port u_request_port (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .core_ready  (core_ready),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_addr    (req_addr),
    .req_tenant  (req_tenant),
    .req_tag     (req_tag),
    .head_pop    (head_pop),
    .head_valid  (head_valid),
    .head_addr   (head_addr),
    .head_tenant (head_tenant),
    .head_tag    (head_tag)
  );

  atu_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .head_valid      (head_valid),
    .head_addr       (head_addr),
    .head_tenant     (head_tenant),
    .head_tag        (head_tag),
    .head_pop        (head_pop),
    .command_pending (command_pending),
    .command_kind    (command_kind),
    .command_tenant  (command_tenant),
    .command_issue   (command_issue),
    .slice_credit    (slice_in_credit),
    .slice_valid     (slice_in_valid),
    .bus_kind        (bus_kind),
    .bus_addr        (bus_addr),
    .bus_tenant      (bus_tenant),
    .bus_tag         (bus_tag)
  );

  // Response merge
  atu_response_merge u_response_merge (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_marker (slice_rsp_marker),
    .slice_rsp_addr   (slice_rsp_addr),
    .slice_rsp_tag    (slice_rsp_tag),
    .slice_rsp_fault  (slice_rsp_fault),
    .rsp_credit       (rsp_credit),
    .marker_taken     (marker_taken),
    .rsp_ready        (rsp_ready),
    .rsp_valid        (rsp_valid),
    .rsp_addr         (rsp_addr),
    .rsp_tag          (rsp_tag),
    .rsp_fault        (rsp_fault)
  );

  // Walk reads
  atu_walk_arbiter u_walk_arbiter (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .slice_walk_valid (slice_walk_valid),
    .slice_walk_addr  (slice_walk_addr),
    .slice_walk_entry (slice_walk_entry),
    .walk_credit      (walk_credit),
    .walk_req_ready   (walk_req_ready),
    .walk_req_valid   (walk_req_valid),
    .walk_req_addr    (walk_req_addr),
    .walk_req_tag     (walk_req_tag)
  );

  atu_walk_response u_walk_response (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_tag   (walk_rsp_tag),
    .walk_rsp_data  (walk_rsp_data),
    .walk_rsp_err   (walk_rsp_err),
    .slice_valid    (walk_rsp_slice_valid),
    .entry          (walk_rsp_entry),
    .data           (walk_rsp_word),
    .error          (walk_rsp_error)
  );

  // Command channel, core side
  atu_command_core u_command_core (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .request          (request),
    .request_teardown (request_teardown),
    .request_tenant   (request_tenant),
    .request_data     (request_data),
    .ack              (ack),
    .ack_error        (ack_error),
    .command_pending  (command_pending),
    .command_kind     (command_kind),
    .command_tenant   (command_tenant),
    .command_issue    (command_issue),
    .ctx_data         (ctx_data),
    .slice_cmd_done   (slice_cmd_done),
    .busy             (busy),
    .tenant_enabled   (tenant_enabled),
    .teardown_start   (teardown_start),
    .ctx_write_done   (ctx_write_done)
  );

  atu_teardown u_teardown (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .tenant         (command_tenant),
    .start          (teardown_start),
    .ctx_write      (ctx_write_done),
    .ctx_enable     (ctx_data[62]),
    .marker_taken   (marker_taken),
    .tenant_enabled (tenant_enabled),
    .busy           (busy),
    .phase          (teardown_phase)
  );

  atu_stray_counter u_stray_counter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .slice_stray (slice_stray),
    .count_gray  (stray_gray)
  );

  // APB registers and command channel, APB side
  atu_apb_regs u_apb_regs (
    .clk              (apb_clk),
    .rst_n            (apb_reset_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_ready       (core_ready),
    .ack              (ack),
    .ack_error        (ack_error),
    .teardown_phase   (teardown_phase),
    .stray_gray       (stray_gray),
    .request          (request),
    .request_teardown (request_teardown),
    .request_tenant   (request_tenant),
    .request_data     (request_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = {4'd0, slice_scan_out};

  // Slices, south row 0 to 3 and north row 4 to 7
  atu_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (slice_scan_out[1:0]),
    .in_valid       (slice_in_valid[0]),
    .in_kind        (bus_kind),
    .in_addr        (bus_addr),
    .in_tenant      (bus_tenant),
    .in_tag         (bus_tag),
    .in_credit      (slice_in_credit[0]),
    .ctx_data       (ctx_data),
    .cmd_done       (slice_cmd_done[0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp_marker     (slice_rsp_marker[0]),
    .rsp_addr       (slice_rsp_addr[0]),
    .rsp_tag        (slice_rsp_tag[0]),
    .rsp_fault      (slice_rsp_fault[0]),
    .rsp_credit     (rsp_credit[0]),
    .walk_valid     (slice_walk_valid[0]),
    .walk_addr      (slice_walk_addr[0]),
    .walk_entry     (slice_walk_entry[0]),
    .walk_credit    (walk_credit[0]),
    .walk_rsp_valid (walk_rsp_slice_valid[0]),
    .walk_rsp_entry (walk_rsp_entry),
    .walk_rsp_data  (walk_rsp_word),
    .walk_rsp_err   (walk_rsp_error),
    .stray          (slice_stray[0]),
    .init_done      (slice_init_done[0])
  );

  atu_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (slice_scan_out[3:2]),
    .in_valid       (slice_in_valid[1]),
    .in_kind        (bus_kind),
    .in_addr        (bus_addr),
    .in_tenant      (bus_tenant),
    .in_tag         (bus_tag),
    .in_credit      (slice_in_credit[1]),
    .ctx_data       (ctx_data),
    .cmd_done       (slice_cmd_done[1]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp_marker     (slice_rsp_marker[1]),
    .rsp_addr       (slice_rsp_addr[1]),
    .rsp_tag        (slice_rsp_tag[1]),
    .rsp_fault      (slice_rsp_fault[1]),
    .rsp_credit     (rsp_credit[1]),
    .walk_valid     (slice_walk_valid[1]),
    .walk_addr      (slice_walk_addr[1]),
    .walk_entry     (slice_walk_entry[1]),
    .walk_credit    (walk_credit[1]),
    .walk_rsp_valid (walk_rsp_slice_valid[1]),
    .walk_rsp_entry (walk_rsp_entry),
    .walk_rsp_data  (walk_rsp_word),
    .walk_rsp_err   (walk_rsp_error),
    .stray          (slice_stray[1]),
    .init_done      (slice_init_done[1])
  );

  atu_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (slice_scan_out[5:4]),
    .in_valid       (slice_in_valid[2]),
    .in_kind        (bus_kind),
    .in_addr        (bus_addr),
    .in_tenant      (bus_tenant),
    .in_tag         (bus_tag),
    .in_credit      (slice_in_credit[2]),
    .ctx_data       (ctx_data),
    .cmd_done       (slice_cmd_done[2]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp_marker     (slice_rsp_marker[2]),
    .rsp_addr       (slice_rsp_addr[2]),
    .rsp_tag        (slice_rsp_tag[2]),
    .rsp_fault      (slice_rsp_fault[2]),
    .rsp_credit     (rsp_credit[2]),
    .walk_valid     (slice_walk_valid[2]),
    .walk_addr      (slice_walk_addr[2]),
    .walk_entry     (slice_walk_entry[2]),
    .walk_credit    (walk_credit[2]),
    .walk_rsp_valid (walk_rsp_slice_valid[2]),
    .walk_rsp_entry (walk_rsp_entry),
    .walk_rsp_data  (walk_rsp_word),
    .walk_rsp_err   (walk_rsp_error),
    .stray          (slice_stray[2]),
    .init_done      (slice_init_done[2])
  );

  atu_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (slice_scan_out[7:6]),
    .in_valid       (slice_in_valid[3]),
    .in_kind        (bus_kind),
    .in_addr        (bus_addr),
    .in_tenant      (bus_tenant),
    .in_tag         (bus_tag),
    .in_credit      (slice_in_credit[3]),
    .ctx_data       (ctx_data),
    .cmd_done       (slice_cmd_done[3]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp_marker     (slice_rsp_marker[3]),
    .rsp_addr       (slice_rsp_addr[3]),
    .rsp_tag        (slice_rsp_tag[3]),
    .rsp_fault      (slice_rsp_fault[3]),
    .rsp_credit     (rsp_credit[3]),
    .walk_valid     (slice_walk_valid[3]),
    .walk_addr      (slice_walk_addr[3]),
    .walk_entry     (slice_walk_entry[3]),
    .walk_credit    (walk_credit[3]),
    .walk_rsp_valid (walk_rsp_slice_valid[3]),
    .walk_rsp_entry (walk_rsp_entry),
    .walk_rsp_data  (walk_rsp_word),
    .walk_rsp_err   (walk_rsp_error),
    .stray          (slice_stray[3]),
    .init_done      (slice_init_done[3])
  );

  atu_slice u_slice4 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (slice_scan_out[9:8]),
    .in_valid       (slice_in_valid[4]),
    .in_kind        (bus_kind),
    .in_addr        (bus_addr),
    .in_tenant      (bus_tenant),
    .in_tag         (bus_tag),
    .in_credit      (slice_in_credit[4]),
    .ctx_data       (ctx_data),
    .cmd_done       (slice_cmd_done[4]),
    .rsp_valid      (slice_rsp_valid[4]),
    .rsp_marker     (slice_rsp_marker[4]),
    .rsp_addr       (slice_rsp_addr[4]),
    .rsp_tag        (slice_rsp_tag[4]),
    .rsp_fault      (slice_rsp_fault[4]),
    .rsp_credit     (rsp_credit[4]),
    .walk_valid     (slice_walk_valid[4]),
    .walk_addr      (slice_walk_addr[4]),
    .walk_entry     (slice_walk_entry[4]),
    .walk_credit    (walk_credit[4]),
    .walk_rsp_valid (walk_rsp_slice_valid[4]),
    .walk_rsp_entry (walk_rsp_entry),
    .walk_rsp_data  (walk_rsp_word),
    .walk_rsp_err   (walk_rsp_error),
    .stray          (slice_stray[4]),
    .init_done      (slice_init_done[4])
  );

  atu_slice u_slice5 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (slice_scan_out[11:10]),
    .in_valid       (slice_in_valid[5]),
    .in_kind        (bus_kind),
    .in_addr        (bus_addr),
    .in_tenant      (bus_tenant),
    .in_tag         (bus_tag),
    .in_credit      (slice_in_credit[5]),
    .ctx_data       (ctx_data),
    .cmd_done       (slice_cmd_done[5]),
    .rsp_valid      (slice_rsp_valid[5]),
    .rsp_marker     (slice_rsp_marker[5]),
    .rsp_addr       (slice_rsp_addr[5]),
    .rsp_tag        (slice_rsp_tag[5]),
    .rsp_fault      (slice_rsp_fault[5]),
    .rsp_credit     (rsp_credit[5]),
    .walk_valid     (slice_walk_valid[5]),
    .walk_addr      (slice_walk_addr[5]),
    .walk_entry     (slice_walk_entry[5]),
    .walk_credit    (walk_credit[5]),
    .walk_rsp_valid (walk_rsp_slice_valid[5]),
    .walk_rsp_entry (walk_rsp_entry),
    .walk_rsp_data  (walk_rsp_word),
    .walk_rsp_err   (walk_rsp_error),
    .stray          (slice_stray[5]),
    .init_done      (slice_init_done[5])
  );

  atu_slice u_slice6 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (slice_scan_out[13:12]),
    .in_valid       (slice_in_valid[6]),
    .in_kind        (bus_kind),
    .in_addr        (bus_addr),
    .in_tenant      (bus_tenant),
    .in_tag         (bus_tag),
    .in_credit      (slice_in_credit[6]),
    .ctx_data       (ctx_data),
    .cmd_done       (slice_cmd_done[6]),
    .rsp_valid      (slice_rsp_valid[6]),
    .rsp_marker     (slice_rsp_marker[6]),
    .rsp_addr       (slice_rsp_addr[6]),
    .rsp_tag        (slice_rsp_tag[6]),
    .rsp_fault      (slice_rsp_fault[6]),
    .rsp_credit     (rsp_credit[6]),
    .walk_valid     (slice_walk_valid[6]),
    .walk_addr      (slice_walk_addr[6]),
    .walk_entry     (slice_walk_entry[6]),
    .walk_credit    (walk_credit[6]),
    .walk_rsp_valid (walk_rsp_slice_valid[6]),
    .walk_rsp_entry (walk_rsp_entry),
    .walk_rsp_data  (walk_rsp_word),
    .walk_rsp_err   (walk_rsp_error),
    .stray          (slice_stray[6]),
    .init_done      (slice_init_done[6])
  );

  atu_slice u_slice7 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (slice_scan_out[15:14]),
    .in_valid       (slice_in_valid[7]),
    .in_kind        (bus_kind),
    .in_addr        (bus_addr),
    .in_tenant      (bus_tenant),
    .in_tag         (bus_tag),
    .in_credit      (slice_in_credit[7]),
    .ctx_data       (ctx_data),
    .cmd_done       (slice_cmd_done[7]),
    .rsp_valid      (slice_rsp_valid[7]),
    .rsp_marker     (slice_rsp_marker[7]),
    .rsp_addr       (slice_rsp_addr[7]),
    .rsp_tag        (slice_rsp_tag[7]),
    .rsp_fault      (slice_rsp_fault[7]),
    .rsp_credit     (rsp_credit[7]),
    .walk_valid     (slice_walk_valid[7]),
    .walk_addr      (slice_walk_addr[7]),
    .walk_entry     (slice_walk_entry[7]),
    .walk_credit    (walk_credit[7]),
    .walk_rsp_valid (walk_rsp_slice_valid[7]),
    .walk_rsp_entry (walk_rsp_entry),
    .walk_rsp_data  (walk_rsp_word),
    .walk_rsp_err   (walk_rsp_error),
    .stray          (slice_stray[7]),
    .init_done      (slice_init_done[7])
  );

endmodule
