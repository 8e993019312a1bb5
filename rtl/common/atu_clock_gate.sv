// Integrated clock gate. The gate also opens while the domain's reset is
// asserted, so that every register behind it sees its synchronous reset.
module atu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset_active),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
