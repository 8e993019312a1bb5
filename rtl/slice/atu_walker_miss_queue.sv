// Four-entry miss queue. Each slot carries a flag for fault 4, set when a context
// write or teardown of its tenant reaches E3 while the request waits.
module atu_walker_miss_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [7:0]  push_tenant,
  input  logic [33:0] push_page,
  input  logic [11:0] push_offset,
  input  logic [9:0]  push_tag,
  input  logic        pop,

  input  logic        cmd_valid,
  input  logic [7:0]  cmd_tenant,
  input  logic [7:0]  td_tenant,

  output logic        head_valid,
  output logic        head_fault,
  output logic [7:0]  head_tenant,
  output logic [33:0] head_page,
  output logic [11:0] head_offset,
  output logic [9:0]  head_tag,
  output logic        holds_td_tenant,
  output logic [2:0]  free_slots
);

  logic [1:0] head;
  logic [1:0] tail;
  logic [3:0] valid;
  logic [3:0] fault;

  logic [3:0][7:0]  slot_tenant;
  logic [3:0][33:0] slot_page;
  logic [3:0][11:0] slot_offset;
  logic [3:0][9:0]  slot_tag;

  // Pointers and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= 2'd0;
      tail       <= 2'd0;
      valid      <= 4'd0;
      fault      <= 4'd0;
      free_slots <= 3'd4;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      free_slots <= free_slots - {2'd0, push} + {2'd0, pop};
      for (int i = 0; i < 4; i++) begin
        if (cmd_valid & valid[i] & (slot_tenant[i] == cmd_tenant)) begin
          fault[i] <= 1'b1;
        end
        if (pop & (head == 2'(i))) begin
          valid[i] <= 1'b0;
        end
        if (push & (tail == 2'(i))) begin
          valid[i] <= 1'b1;
          fault[i] <= cmd_valid & (push_tenant == cmd_tenant);
        end
      end
    end
  end

  // Slots
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic        slot_clk;
    logic [7:0]  tenant;
    logic [33:0] page;
    logic [11:0] offset;
    logic [9:0]  tag;

    atu_clock_gate u_gate (
      .clk          (clk),
      .enable       (push & (tail == 2'(i))),
      .reset_active (rst),
      .scan_en      (scan_en),
      .gated_clk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tenant <= push_tenant;
      page   <= push_page;
      offset <= push_offset;
      tag    <= push_tag;
    end

    assign slot_tenant[i] = tenant;
    assign slot_page[i]   = page;
    assign slot_offset[i] = offset;
    assign slot_tag[i]    = tag;
  end

  // Head
  assign head_valid  = valid[head];
  assign head_fault  = valid[head] & fault[head];
  assign head_tenant = slot_tenant[head];
  assign head_page   = slot_page[head];
  assign head_offset = slot_offset[head];
  assign head_tag    = slot_tag[head];

  always_comb begin
    holds_td_tenant = 1'b0;
    for (int i = 0; i < 4; i++) begin
      holds_td_tenant = holds_td_tenant | (valid[i] & (slot_tenant[i] == td_tenant));
    end
  end

endmodule
