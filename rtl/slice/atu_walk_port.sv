// Walk-read port registers of the slice, both directions
module atu_walk_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Pins
  output logic        walk_valid,
  output logic [43:0] walk_addr,
  output logic [4:0]  walk_entry,
  input  logic        walk_credit,
  input  logic        walk_rsp_valid,
  input  logic [4:0]  walk_rsp_entry,
  input  logic [63:0] walk_rsp_data,
  input  logic        walk_rsp_err,
  output logic        stray,

  // Walker
  input  logic        walker_walk_valid,
  input  logic [43:0] walker_walk_addr,
  input  logic [4:0]  walker_walk_entry,
  output logic        walker_walk_credit,
  output logic        walker_rsp_valid,
  output logic [4:0]  walker_rsp_entry,
  output logic [63:0] walker_rsp_data,
  output logic        walker_rsp_err,
  input  logic        walker_stray
);

  // Control bits
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
      walker_walk_credit <= 1'b0;
      walker_rsp_valid <= 1'b0;
      stray <= 1'b0;
    end else begin
      walk_valid <= walker_walk_valid;
      walker_walk_credit <= walk_credit;
      walker_rsp_valid <= walk_rsp_valid;
      stray <= walker_stray;
    end
  end

  // Request data
  logic request_clk;

  atu_clock_gate u_request_gate (
    .clk          (clk),
    .enable       (walker_walk_valid),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    walk_addr <= walker_walk_addr;
    walk_entry <= walker_walk_entry;
  end

  // Response data
  // The response bus is shared by all slices and is captured every cycle,
  // because the valid pin may drive nothing but its own register.
  always_ff @(posedge clk) begin
    walker_rsp_entry <= walk_rsp_entry;
    walker_rsp_data <= walk_rsp_data;
    walker_rsp_err <= walk_rsp_err;
  end

endmodule
