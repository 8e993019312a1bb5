// Slice initialisation status: core_ready and the walk_flush port register
module atu_init_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] slice_init_done,
  output logic       core_ready,
  output logic       walk_flush
);

  logic [7:0] init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done  <= '0;
      core_ready <= 1'b0;
      walk_flush <= 1'b1;
    end else begin
      init_done  <= slice_init_done;
      core_ready <= &init_done;
      walk_flush <= ~&init_done;
    end
  end

endmodule
