// Enable duty of every clock gate on a bench run, for the choice of the gates whose clock pads go
// behind them (release 1.3's layout). Bound into each atu_clock_gate, it counts the rising clock
// edges and those on which the gate is open (its enable or its domain's reset), and prints both
// with its own hierarchical name when the run ends. It drives nothing in the design.
module gate_duty_monitor (
  input logic clk,
  input logic open_now
);
  longint unsigned edges = 0;
  longint unsigned open_edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (open_now) open_edges <= open_edges + 1;
  end

  final $display("GATE_DUTY %m %0d %0d", open_edges, edges);
endmodule

bind atu_clock_gate gate_duty_monitor u_duty_monitor (
  .clk      (clk),
  .open_now (enable | reset_active)
);
