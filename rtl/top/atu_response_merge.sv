// Response path at the west end: one eight-entry queue per slice, an
// eight-way round-robin merge and the output stage that drives the rsp port.
// A teardown marker at any queue head stops the merge; the marker is taken
// once the output buffer and port register have drained, so every response
// that its slice sent before it has left through the port.
module atu_response_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       slice_rsp_valid,
  input  logic [7:0]       slice_rsp_marker,
  input  logic [7:0][43:0] slice_rsp_addr,
  input  logic [7:0][9:0]  slice_rsp_tag,
  input  logic [7:0][2:0]  slice_rsp_fault,
  output logic [7:0]       rsp_credit,
  output logic [7:0]       marker_taken,
  input  logic             rsp_ready,
  output logic             rsp_valid,
  output logic [43:0]      rsp_addr,
  output logic [9:0]       rsp_tag,
  output logic [2:0]       rsp_fault
);

  logic [7:0]       head_valid;
  logic [7:0][57:0] head_data;
  logic [7:0]       head_marker;
  logic [7:0]       request;
  logic [7:0]       grant;
  logic [7:0]       pop;
  logic             marker_wait;
  logic             marker_consume;
  logic             space;
  logic             drained;
  logic             push;
  logic [56:0]      merged;
  logic [56:0]      port_data;

  // Queues, one per slice
  for (genvar k = 0; k < 8; k++) begin : g_queue
    atu_spine_queue #(
      .DEPTH (8),
      .WIDTH (58)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .slice_valid (slice_rsp_valid[k]),
      .slice_data  ({slice_rsp_marker[k], slice_rsp_fault[k], slice_rsp_tag[k], slice_rsp_addr[k]}),
      .pop         (pop[k]),
      .head_valid  (head_valid[k]),
      .head_data   (head_data[k]),
      .credit      (rsp_credit[k])
    );

    assign head_marker[k] = head_valid[k] & head_data[k][57];
  end

  // Marker hold
  assign marker_wait    = |head_marker;
  assign marker_consume = marker_wait & drained;
  assign request        = marker_wait ? 8'd0 : head_valid;
  assign push           = space & (|request);
  assign marker_taken   = {8{marker_consume}} & head_marker;

  // Merge
  atu_round_robin #(
    .N (8)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (push),
    .grant   (grant)
  );

  always_comb begin
    merged = '0;
    for (int k = 0; k < 8; k++) begin
      merged = merged | ({57{grant[k]}} & head_data[k][56:0]);
    end
  end

  assign pop = ({8{push}} & grant) | marker_taken;

  // Output buffer and port register
  atu_output_stage #(
    .WIDTH (57)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (merged),
    .space      (space),
    .drained    (drained),
    .port_ready (rsp_ready),
    .port_valid (rsp_valid),
    .port_data  (port_data)
  );

  assign rsp_addr  = port_data[43:0];
  assign rsp_tag   = port_data[53:44];
  assign rsp_fault = port_data[56:54];

endmodule
