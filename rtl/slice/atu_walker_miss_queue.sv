// Four-entry miss queue, kept in order with the oldest request in slot 0, so the head
// that stage M reads comes straight from registers. A pop moves every slot down by
// one, and a push writes the first slot left free. Each slot also holds its key match
// against every walker entry, so stage M compares only the E3 miss. Each slot carries
// a flag for fault 4, set when a context write or teardown of its tenant reaches E3
// while it waits.
module atu_walker_miss_queue #(
  parameter int WALK_ENTRIES = 24
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [7:0]              push_tenant,
  input  logic [33:0]             push_page,
  input  logic [11:0]             push_offset,
  input  logic [9:0]              push_tag,
  input  logic [WALK_ENTRIES-1:0] push_match,
  input  logic                    pop,
  input  logic [WALK_ENTRIES-1:0] free_pick,

  input  logic                    cmd_valid,
  input  logic [7:0]              cmd_tenant,
  input  logic [7:0]              td_tenant,

  output logic                    head_valid,
  output logic                    head_fault,
  output logic [7:0]              head_tenant,
  output logic [33:0]             head_page,
  output logic [11:0]             head_offset,
  output logic [9:0]              head_tag,
  output logic [WALK_ENTRIES-1:0] head_match,
  output logic                    holds_td_tenant,
  output logic [2:0]              free_slots
);

  logic [3:0] valid;
  logic [3:0] fault;
  logic [3:0] cmd_match;

  logic [3:0][7:0]  slot_tenant;
  logic [3:0][33:0] slot_page;
  logic [3:0][11:0] slot_offset;
  logic [3:0][9:0]  slot_tag;
  logic [3:0][WALK_ENTRIES-1:0] slot_match;

  // Push target, with and without a pop in the same cycle
  logic [3:0] first_free;
  logic [3:0] last_valid;
  logic [3:0] push_here;
  logic [3:0] shift_in;

  assign first_free = {valid[2:0], 1'b1} & ~valid;
  assign last_valid = valid & ~{1'b0, valid[3:1]};
  assign push_here  = {4{push}} & (pop ? last_valid : first_free);
  assign shift_in   = {4{pop}} & {1'b0, valid[3:1]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cmd_match[i] = cmd_valid & valid[i] & (slot_tenant[i] == cmd_tenant);
    end
  end

  // Entries are allocated only for the head or while the queue is empty, so a slot's
  // match changes only when the head leaves. We update the bit of the entry picked
  // for allocation on every shift, because it is free and so unused until then.
  logic [3:1] same_as_head;

  always_comb begin
    for (int i = 1; i < 4; i++) begin
      same_as_head[i] = (slot_tenant[i] == slot_tenant[0]) & (slot_page[i] == slot_page[0]);
    end
  end

  // Flags and free count
  logic [3:0] load;
  logic       push_fault;

  assign load       = push_here | shift_in;
  assign push_fault = cmd_valid & (push_tenant == cmd_tenant);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid      <= 4'd0;
      fault      <= 4'd0;
      free_slots <= 3'd4;
    end else begin
      free_slots <= free_slots - {2'd0, push} + {2'd0, pop};
      for (int i = 0; i < 3; i++) begin
        if (load[i]) begin
          valid[i] <= 1'b1;
          fault[i] <= valid[i+1] ? fault[i+1] | cmd_match[i+1] : push_fault;
        end else if (pop) begin
          valid[i] <= 1'b0;
        end else begin
          fault[i] <= fault[i] | cmd_match[i];
        end
      end
      if (load[3]) begin
        valid[3] <= 1'b1;
        fault[3] <= push_fault;
      end else if (pop) begin
        valid[3] <= 1'b0;
      end else begin
        fault[3] <= fault[3] | cmd_match[3];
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
    logic [WALK_ENTRIES-1:0] match;

    atu_clock_gate u_gate (
      .clk          (clk),
      .enable       (load[i]),
      .reset_active (rst),
      .scan_en      (scan_en),
      .gated_clk    (slot_clk)
    );

    // A slot takes a push only when the one above it is empty, so the data select
    // needs no decision from stage M.
    if (i < 3) begin : g_shift
      always_ff @(posedge slot_clk) begin
        if (valid[i+1]) begin
          tenant <= slot_tenant[i+1];
          page   <= slot_page[i+1];
          offset <= slot_offset[i+1];
          tag    <= slot_tag[i+1];
          match  <= (slot_match[i+1] & ~free_pick) | ({WALK_ENTRIES{same_as_head[i+1]}} & free_pick);
        end else begin
          tenant <= push_tenant;
          page   <= push_page;
          offset <= push_offset;
          tag    <= push_tag;
          match  <= push_match;
        end
      end
    end else begin : g_last
      always_ff @(posedge slot_clk) begin
        tenant <= push_tenant;
        page   <= push_page;
        offset <= push_offset;
        tag    <= push_tag;
        match  <= push_match;
      end
    end

    assign slot_tenant[i] = tenant;
    assign slot_page[i]   = page;
    assign slot_offset[i] = offset;
    assign slot_tag[i]    = tag;
    assign slot_match[i]  = match;
  end

  // Head
  assign head_valid  = valid[0];
  assign head_fault  = valid[0] & fault[0];
  assign head_tenant = slot_tenant[0];
  assign head_page   = slot_page[0];
  assign head_offset = slot_offset[0];
  assign head_tag    = slot_tag[0];
  assign head_match  = slot_match[0];

  always_comb begin
    holds_td_tenant = 1'b0;
    for (int i = 0; i < 4; i++) begin
      holds_td_tenant = holds_td_tenant | (valid[i] & (slot_tenant[i] == td_tenant));
    end
  end

endmodule
