// Count of dropped walk responses, with a Gray-coded copy for the APB side
module atu_stray_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] slice_stray,
  output logic [7:0] count_gray
);

  logic [7:0] stray;
  logic [7:0] count;
  logic [7:0] count_next;

  // Only one walk response arrives per cycle, and every slice drops one with
  // the same delay, so at most one stray pulse is high in a cycle.
  assign count_next = count + {7'd0, |stray};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray      <= '0;
      count      <= '0;
      count_gray <= '0;
    end else begin
      stray      <= slice_stray;
      count      <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
