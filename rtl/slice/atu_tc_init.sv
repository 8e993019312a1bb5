// Translation cache initialisation, one zero word into every set of all four ways
module atu_tc_init (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  output logic       active,
  output logic [7:0] set,
  output logic       done
);

  logic set_clk;

  atu_clock_gate u_set_gate (
    .clk          (clk),
    .enable       (active),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (rst) begin
      set <= 8'd0;
    end else begin
      set <= set + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b1;
      done <= 1'b0;
    end else if (active & (set == 8'd255)) begin
      active <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
