// Translation cache sweep for a teardown. Every set is read, and the ways
// holding the tenant are written invalid, with the set locked against fills
// from the read until the write. The sweep takes idle macro cycles, and a
// forced slot raised every 8 cycles lets it through a stream of lookups.
module atu_tc_sweep (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       start,
  output logic       done,

  // Macro access
  output logic       read_request,
  output logic       write_request,
  output logic       forced,
  input  logic       grant,
  output logic [7:0] set,
  output logic [3:0] write_ways,
  output logic       compare,
  input  logic [3:0] way_tenant_match,

  // Set lock
  output logic       lock_valid,
  output logic [7:0] lock_set
);

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_READ,
    SWEEP_COMPARE,
    SWEEP_WRITE
  } sweep_state_t;

  sweep_state_t state;
  logic [2:0]   slot_count;
  logic         advance;
  logic         last_set;

  assign read_request = state == SWEEP_READ;
  assign write_request = state == SWEEP_WRITE;
  assign compare = state == SWEEP_COMPARE;
  assign lock_valid = compare | write_request;
  assign lock_set = set;

  assign advance = (compare & ~|way_tenant_match) | (write_request & grant);
  assign last_set = set == 8'd255;

  // Set counter
  logic set_clk;

  atu_clock_gate u_set_gate (
    .clk          (clk),
    .enable       (start | advance),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (rst | start) begin
      set <= 8'd0;
    end else begin
      set <= set + 8'd1;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SWEEP_IDLE;
      done <= 1'b0;
      write_ways <= 4'd0;
    end else begin
      done <= 1'b0;
      case (state)
        SWEEP_IDLE: begin
          if (start) begin
            state <= SWEEP_READ;
          end
        end
        SWEEP_READ: begin
          if (grant) begin
            state <= SWEEP_COMPARE;
          end
        end
        SWEEP_COMPARE: begin
          write_ways <= way_tenant_match;
          if (|way_tenant_match) begin
            state <= SWEEP_WRITE;
          end else if (last_set) begin
            state <= SWEEP_IDLE;
            done <= 1'b1;
          end else begin
            state <= SWEEP_READ;
          end
        end
        default: begin
          if (grant) begin
            if (last_set) begin
              state <= SWEEP_IDLE;
              done <= 1'b1;
            end else begin
              state <= SWEEP_READ;
            end
          end
        end
      endcase
    end
  end

  // Forced slot
  always_ff @(posedge clk) begin
    if (rst | (state == SWEEP_IDLE)) begin
      slot_count <= 3'd0;
      forced <= 1'b0;
    end else begin
      slot_count <= slot_count + 3'd1;
      if (grant) begin
        forced <= 1'b0;
      end else if (slot_count == 3'd7) begin
        forced <= 1'b1;
      end
    end
  end

endmodule
