// Round-robin arbiter; the last grant has the lowest priority next time
module atu_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] above_last;
  logic [N-1:0] above_next;
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;

  assign masked       = request & above_last;
  assign first_masked = masked & (~masked + N'(1));
  assign first_any    = request & (~request + N'(1));
  assign grant        = (masked != '0) ? first_masked : first_any;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      above_next[i] = |(grant & ((N'(1) << i) - N'(1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance) begin
      above_last <= above_next;
    end
  end

endmodule
