// Walk read path at the east end: a two-entry buffer per slice, an eight-way
// round-robin arbiter and the output stage that drives the walk_req port. The
// arbiter puts the slice number above the walker entry to form the tag.
module atu_walk_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       slice_walk_valid,
  input  logic [7:0][43:0] slice_walk_addr,
  input  logic [7:0][4:0]  slice_walk_entry,
  output logic [7:0]       walk_credit,
  input  logic             walk_req_ready,
  output logic             walk_req_valid,
  output logic [43:0]      walk_req_addr,
  output logic [7:0]       walk_req_tag
);

  logic [7:0]       head_valid;
  logic [7:0][48:0] head_data;
  logic [7:0]       grant;
  logic             space;
  logic             push;
  logic [2:0]       slice_number;
  logic [48:0]      selected;
  logic [51:0]      port_data;

  // Walk buffers, one per slice
  for (genvar k = 0; k < 8; k++) begin : g_buffer
    atu_spine_queue #(
      .DEPTH (2),
      .WIDTH (49)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .slice_valid (slice_walk_valid[k]),
      .slice_data  ({slice_walk_entry[k], slice_walk_addr[k]}),
      .pop         (push & grant[k]),
      .head_valid  (head_valid[k]),
      .head_data   (head_data[k]),
      .credit      (walk_credit[k])
    );
  end

  // Arbiter
  assign push = space & (|head_valid);

  atu_round_robin #(
    .N (8)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (push),
    .grant   (grant)
  );

  always_comb begin
    selected     = '0;
    slice_number = '0;
    for (int k = 0; k < 8; k++) begin
      selected     = selected | ({49{grant[k]}} & head_data[k]);
      slice_number = slice_number | ({3{grant[k]}} & 3'(k));
    end
  end

  // Output buffer and port register
  atu_output_stage #(
    .WIDTH (52)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  ({slice_number, selected}),
    .space      (space),
    .drained    (),
    .port_ready (walk_req_ready),
    .port_valid (walk_req_valid),
    .port_data  (port_data)
  );

  assign walk_req_addr = port_data[43:0];
  assign walk_req_tag  = port_data[51:44];

endmodule
