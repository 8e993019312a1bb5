// Pending buffer of 32 slots, each holding a parked request (tag, offset, entry). A slot
// is ready one cycle after its entry is done. A round-robin pick moves one ready slot per
// cycle into a candidate register, and the candidate moves into the response register
// with the entry's result, freeing the slot. Fault-4 answers for miss-queue requests
// take the candidate register ahead of the slots.
module atu_walker_pending #(
  parameter int WALK_ENTRIES = 24
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          write,
  input  logic [9:0]                    write_tag,
  input  logic [11:0]                   write_offset,
  input  logic [4:0]                    write_entry,
  output logic                          slot_available,

  input  logic [WALK_ENTRIES-1:0]       entry_done,
  input  logic [WALK_ENTRIES-1:0][2:0]  entry_fault,
  input  logic [WALK_ENTRIES-1:0][31:0] entry_dpage,
  input  logic [WALK_ENTRIES-1:0][7:0]  entry_tenant,

  input  logic                          answer_valid,
  input  logic [9:0]                    answer_tag,
  input  logic [7:0]                    answer_tenant,
  output logic                          answer_take,

  output logic                          drain,
  output logic [4:0]                    drain_entry,

  input  logic [7:0]                    td_tenant,
  output logic                          holds_td_tenant,

  output logic                          resp_valid,
  output logic [9:0]                    resp_tag,
  output logic [43:0]                   resp_addr,
  output logic [2:0]                    resp_fault,
  input  logic                          resp_take
);

  localparam int SLOTS = 32;

  // Bits above the lowest set bit
  function automatic logic [SLOTS-1:0] above(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] seen;
    seen = '0;
    for (int i = 1; i < SLOTS; i++) begin
      seen[i] = seen[i-1] | request[i-1];
    end
    return seen;
  endfunction

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] request);
    return request & ~above(request);
  endfunction

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] free_pick;
  logic [SLOTS-1:0] release_slot;

  logic [SLOTS-1:0][9:0]  slot_tag;
  logic [SLOTS-1:0][11:0] slot_offset;
  logic [SLOTS-1:0][4:0]  slot_entry;

  // Free slot for the next cycle, leaving out the one written now
  logic [SLOTS-1:0] free_now;
  logic [SLOTS-1:0] free_after;

  assign free_now   = ~valid;
  assign free_after = free_now & ~free_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pick      <= '0;
      slot_available <= 1'b0;
    end else if (write) begin
      free_pick      <= lowest(free_after);
      slot_available <= free_after != '0;
    end else begin
      free_pick      <= lowest(free_now);
      slot_available <= free_now != '0;
    end
  end

  // Slot state
  logic [31:0] done_by_index;

  assign done_by_index = 32'(entry_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      ready <= '0;
    end else begin
      valid <= (valid & ~release_slot) | (free_pick & {SLOTS{write}});
      for (int s = 0; s < SLOTS; s++) begin
        ready[s] <= valid[s] & done_by_index[slot_entry[s]];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [9:0]  tag;
    logic [11:0] offset;
    logic [4:0]  entry;

    atu_clock_gate u_gate (
      .clk          (clk),
      .enable       (write & free_pick[s]),
      .reset_active (rst),
      .scan_en      (scan_en),
      .gated_clk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag    <= write_tag;
      offset <= write_offset;
      entry  <= write_entry;
    end

    assign slot_tag[s]    = tag;
    assign slot_offset[s] = offset;
    assign slot_entry[s]  = entry;
  end

  // Candidate register
  logic             candidate_valid;
  logic             candidate_answer;
  logic [9:0]       candidate_tag;
  logic [11:0]      candidate_offset;
  logic [4:0]       candidate_entry;
  logic [7:0]       candidate_tenant;
  logic             candidate_move;
  logic             candidate_load;

  logic [SLOTS-1:0] candidate_slot;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] upper;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] priority_mask;
  logic [SLOTS-1:0] priority_mask_next;
  logic             pick_valid;

  assign candidate_move = candidate_valid & (~resp_valid | resp_take);
  assign candidate_load = ~candidate_valid | candidate_move;

  // The candidate's slot is held one-hot, and empty for an answer, so the pick
  // leaves it out without a decoder in front of the priority chain.
  assign eligible   = ready & valid & ~candidate_slot;
  assign upper      = eligible & priority_mask;
  assign pick       = (upper != '0) ? lowest(upper) : lowest(eligible);
  assign pick_valid = eligible != '0;

  assign answer_take = candidate_load & answer_valid;

  // The bits above the pick are the bits above the lowest request, which saves a
  // second priority chain behind the pick.
  assign priority_mask_next = (upper != '0) ? above(upper) : above(eligible);

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid  <= 1'b0;
      candidate_answer <= 1'b0;
      priority_mask    <= '0;
    end else if (candidate_load) begin
      candidate_valid  <= answer_valid | pick_valid;
      candidate_answer <= answer_valid;
      if (!answer_valid && pick_valid) begin
        priority_mask <= priority_mask_next;
      end
    end
  end

  logic [9:0]  pick_tag;
  logic [11:0] pick_offset;
  logic [4:0]  pick_entry;

  always_comb begin
    pick_tag    = '0;
    pick_offset = '0;
    pick_entry  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_tag    = pick_tag    | ({10{pick[s]}} & slot_tag[s]);
      pick_offset = pick_offset | ({12{pick[s]}} & slot_offset[s]);
      pick_entry  = pick_entry  | ({5{pick[s]}}  & slot_entry[s]);
    end
  end

  logic candidate_clk;

  atu_clock_gate u_candidate_gate (
    .clk          (clk),
    .enable       (candidate_load),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_slot   <= answer_valid ? '0 : pick;
    candidate_tag    <= answer_valid ? answer_tag : pick_tag;
    candidate_offset <= pick_offset;
    candidate_entry  <= pick_entry;
    candidate_tenant <= answer_tenant;
  end

  // Response register
  logic [2:0]  entry_result_fault;
  logic [31:0] entry_result_dpage;
  logic [7:0]  entry_result_tenant;
  logic [7:0]  resp_tenant;

  always_comb begin
    entry_result_fault  = '0;
    entry_result_dpage  = '0;
    entry_result_tenant = '0;
    for (int e = 0; e < WALK_ENTRIES; e++) begin
      if (candidate_entry == 5'(e)) begin
        entry_result_fault  = entry_fault[e];
        entry_result_dpage  = entry_dpage[e];
        entry_result_tenant = entry_tenant[e];
      end
    end
  end

  assign drain        = candidate_move & ~candidate_answer;
  assign drain_entry  = candidate_entry;
  assign release_slot = candidate_slot & {SLOTS{drain}};

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
    end else if (candidate_move) begin
      resp_valid <= 1'b1;
    end else if (resp_take) begin
      resp_valid <= 1'b0;
    end
  end

  logic resp_clk;

  atu_clock_gate u_resp_gate (
    .clk          (clk),
    .enable       (candidate_move),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_tag <= candidate_tag;
    if (candidate_answer) begin
      resp_fault  <= 3'd4;
      resp_addr   <= 44'd0;
      resp_tenant <= candidate_tenant;
    end else begin
      resp_fault  <= entry_result_fault;
      resp_addr   <= (entry_result_fault != 3'd0) ? 44'd0 : {entry_result_dpage, candidate_offset};
      resp_tenant <= entry_result_tenant;
    end
  end

  assign holds_td_tenant = (candidate_valid & candidate_answer & (candidate_tenant == td_tenant))
                         | (resp_valid & (resp_tenant == td_tenant));

endmodule
