// Walk response port registers, broadcast along the spine with one valid per
// slice decoded from the tag's slice field
module atu_walk_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        walk_rsp_valid,
  input  logic [7:0]  walk_rsp_tag,
  input  logic [63:0] walk_rsp_data,
  input  logic        walk_rsp_err,
  output logic [7:0]  slice_valid,
  output logic [4:0]  entry,
  output logic [63:0] data,
  output logic        error
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        slice_valid[k] <= walk_rsp_valid & (walk_rsp_tag[7:5] == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= walk_rsp_tag[4:0];
    data  <= walk_rsp_data;
    error <= walk_rsp_err;
  end

endmodule
