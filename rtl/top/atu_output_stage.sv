// Two-entry buffer and port register in front of a valid/ready output. The
// ready input drives only the port register's load enable and the buffer's
// read side, and the logic in front pushes against a registered space flag.
// A push into an empty buffer is loaded into a free port register in the same
// cycle, so the buffer adds no latency while the port flows.
module atu_output_stage #(
  parameter int WIDTH = 57
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  output logic             drained,
  input  logic             port_ready,
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] slot [2];
  logic [1:0]       slot_clk;
  logic             port_clk;
  logic             load;

  assign load       = (~port_valid | port_ready) & ((count != 2'd0) | push);
  assign count_next = count + {1'b0, push} - {1'b0, load};
  assign drained    = (count == 2'd0) & ~port_valid;

  // Buffer slots
  for (genvar i = 0; i < 2; i++) begin : g_slot
    atu_clock_gate u_gate (
      .clk          (clk),
      .enable       (push & (write_pointer == 1'(i))),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gated_clk    (slot_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge slot_clk[i]) begin
      word <= push_data;
    end

    assign slot[i] = word;
  end

  // Port register
  atu_clock_gate u_port_gate (
    .clk          (clk),
    .enable       (load),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (count == 2'd0) begin
      port_data <= push_data;
    end else begin
      port_data <= slot[read_pointer];
    end
  end

  // Pointers, count and valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      space         <= 1'b1;
      port_valid    <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (load) begin
        read_pointer <= ~read_pointer;
      end
      space      <= (count_next != 2'd2);
      port_valid <= load | (port_valid & ~port_ready);
    end
  end

endmodule
