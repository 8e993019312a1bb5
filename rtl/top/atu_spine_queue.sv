// Landing queue at the top for one slice's stream across the spine. The
// slice's valid and data go straight into flops: the write slot is picked
// from registers alone, one past the last write slot if that write carried a
// valid. A pop returns a credit to the slice from a register.
module atu_spine_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 58
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slice_valid,
  input  logic [WIDTH-1:0] slice_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] load;
  logic [WIDTH-1:0] slot [DEPTH];
  logic [DEPTH-1:0] slot_clk;
  logic [PW-1:0]    last_write;
  logic             last_write_valid;
  logic [PW-1:0]    write_slot;
  logic [PW-1:0]    read_pointer;

  assign write_slot = last_write + PW'(last_write_valid);

  // Write slot enables
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = (write_slot == PW'(i)) & ~occupied[i];
    end
  end

  // Slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    atu_clock_gate u_gate (
      .clk          (clk),
      .enable       (load[i]),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gated_clk    (slot_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge slot_clk[i]) begin
      word <= slice_data;
    end

    assign slot[i] = word;
  end

  // Occupancy and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied         <= '0;
      last_write       <= '0;
      last_write_valid <= 1'b0;
      read_pointer     <= '0;
      credit           <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (load[i]) begin
          occupied[i] <= slice_valid;
        end else if (pop && read_pointer == PW'(i)) begin
          occupied[i] <= 1'b0;
        end
      end
      last_write       <= write_slot;
      last_write_valid <= slice_valid;
      if (pop) begin
        read_pointer <= read_pointer + PW'(1);
      end
      credit <= pop;
    end
  end

  assign head_valid = occupied[read_pointer];
  assign head_data  = slot[read_pointer];

endmodule
