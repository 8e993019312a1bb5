// Two-flop reset pipeline for one clock domain
module atu_reset_pipe (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage;

  always_ff @(posedge clk) begin
    stage       <= reset_in_n;
    reset_out_n <= stage;
  end

endmodule
