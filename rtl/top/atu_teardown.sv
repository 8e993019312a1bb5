// Teardown sequencer and the tenant enabled vector. A teardown sets busy and
// clears done, then waits for the marker of every slice, and the tenant's
// enabled bit is cleared when the last marker is taken. Context writes set the
// bit to their enable, and a context write to an enabled tenant is refused.
module atu_teardown (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] tenant,
  input  logic       start,
  input  logic       ctx_write,
  input  logic       ctx_enable,
  input  logic [7:0] marker_taken,
  output logic       tenant_enabled,
  output logic       busy,
  output logic [1:0] phase
);

  logic [7:0]   teardown_tenant;
  logic [7:0]   markers;
  logic         finish;
  logic         write;
  logic [7:0]   write_tenant;
  logic         write_value;
  logic [255:0] enabled;
  logic [15:0]  group_clk;

  // Busy and done cross to the APB side as one two-bit Gray code in which
  // every change flips a single bit. The phase is 00 after reset, 01 while the
  // first teardown runs, 11 once a teardown is done and 10 while a later one
  // runs. A start never comes while busy.
  assign busy   = phase[0] ^ phase[1];
  assign finish = busy & (&(markers | marker_taken));

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      teardown_tenant <= '0;
      markers         <= '0;
      phase           <= 2'b00;
    end else begin
      if (start) begin
        teardown_tenant <= tenant;
        markers         <= '0;
        phase           <= phase[1] ? 2'b10 : 2'b01;
      end else begin
        markers <= markers | marker_taken;
        if (finish) begin
          phase <= 2'b11;
        end
      end
    end
  end

  // Enabled vector, gated in groups of 16 tenants
  assign write        = ctx_write | finish;
  assign write_tenant = finish ? teardown_tenant : tenant;
  assign write_value  = ctx_write & ctx_enable;

  for (genvar g = 0; g < 16; g++) begin : g_group
    atu_clock_gate u_gate (
      .clk          (clk),
      .enable       (write & (write_tenant[7:4] == 4'(g))),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gated_clk    (group_clk[g])
    );

    logic [15:0] bits;

    always_ff @(posedge group_clk[g]) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        for (int j = 0; j < 16; j++) begin
          if (write_tenant[3:0] == 4'(j)) begin
            bits[j] <= write_value;
          end
        end
      end
    end

    assign enabled[16*g +: 16] = bits;
  end

  assign tenant_enabled = enabled[tenant];

endmodule
