// Input queue of the slice, eight slots at the pin edge. The spine's request
// bus loads the tail slot every cycle, and the registered valid then says
// whether that slot now holds an entry, so no input passes through logic
// before its register. Each pop into E2 returns one credit to the top.
module atu_input_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [45:0] in_addr,
  input  logic [7:0]  in_tenant,
  input  logic [9:0]  in_tag,
  output logic        in_credit,

  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [45:0] head_addr,
  output logic [7:0]  head_tenant,
  output logic [9:0]  head_tag,
  input  logic        pop
);

  localparam int SLOTS = 8;
  localparam int WIDTH = 66;

  logic [WIDTH-1:0] in_entry;
  logic [WIDTH-1:0] head_entry;
  logic [WIDTH-1:0] selected [SLOTS];

  logic             arrival;
  logic [SLOTS-1:0] tail;
  logic [SLOTS-1:0] head;
  logic [3:0]       count;

  logic [SLOTS-1:0] capture;
  logic [3:0]       occupancy;
  logic             full;

  // Occupancy and capture slot
  assign occupancy = count + {3'd0, arrival};
  assign full = occupancy[3];
  assign capture = arrival ? {tail[SLOTS-2:0], tail[SLOTS-1]} : tail;
  assign head_valid = occupancy != 4'd0;

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival <= 1'b0;
      tail <= SLOTS'(1);
      head <= SLOTS'(1);
      count <= 4'd0;
      in_credit <= 1'b0;
    end else begin
      arrival <= in_valid;
      tail <= capture;
      count <= occupancy - {3'd0, pop};
      in_credit <= pop;
      if (pop) begin
        head <= {head[SLOTS-2:0], head[SLOTS-1]};
      end
    end
  end

  // Slots
  assign in_entry = {in_kind, in_addr, in_tenant, in_tag};

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] entry;

    atu_clock_gate u_gate (
      .clk          (clk),
      .enable       (capture[i] & ~full),
      .reset_active (rst),
      .scan_en      (scan_en),
      .gated_clk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= in_entry;
    end

    assign selected[i] = {WIDTH{head[i]}} & entry;
  end

  // Head select
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_entry = head_entry | selected[i];
    end
  end

  assign {head_kind, head_addr, head_tenant, head_tag} = head_entry;

endmodule
