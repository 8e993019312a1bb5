// Teardown sequence of the slice. The command sets the teardown state as it
// enters E3, so the request right behind it already sees its tenant torn down.
// When the walker holds no request of the tenant, both sweeps start, and once
// both are done the marker goes out on the response path.
module atu_slice_teardown (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       e2_teardown,
  input  logic [7:0] e2_tenant,
  output logic       td_active,
  output logic [7:0] td_tenant,

  input  logic       td_clear,
  output logic       sweep_start,
  input  logic       tc_sweep_done,
  input  logic       walker_sweep_done,

  output logic       marker_pending,
  input  logic       marker_sent,
  output logic       td_end
);

  typedef enum logic [1:0] {
    TD_IDLE,
    TD_DRAIN,
    TD_SWEEP,
    TD_MARKER
  } td_state_t;

  td_state_t state;
  logic      tc_swept;
  logic      walker_swept;

  assign td_active = state != TD_IDLE;
  assign marker_pending = state == TD_MARKER;

  // Tenant
  logic tenant_clk;

  atu_clock_gate u_tenant_gate (
    .clk          (clk),
    .enable       (e2_teardown),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (tenant_clk)
  );

  always_ff @(posedge tenant_clk) begin
    td_tenant <= e2_tenant;
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= TD_IDLE;
      tc_swept <= 1'b0;
      walker_swept <= 1'b0;
      sweep_start <= 1'b0;
      td_end <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      td_end <= 1'b0;
      case (state)
        TD_IDLE: begin
          if (e2_teardown) begin
            state <= TD_DRAIN;
          end
        end
        TD_DRAIN: begin
          tc_swept <= 1'b0;
          walker_swept <= 1'b0;
          if (td_clear) begin
            state <= TD_SWEEP;
            sweep_start <= 1'b1;
          end
        end
        TD_SWEEP: begin
          if (tc_sweep_done) begin
            tc_swept <= 1'b1;
          end
          if (walker_sweep_done) begin
            walker_swept <= 1'b1;
          end
          if ((tc_swept | tc_sweep_done) & (walker_swept | walker_sweep_done)) begin
            state <= TD_MARKER;
          end
        end
        default: begin
          if (marker_sent) begin
            state <= TD_IDLE;
            td_end <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
