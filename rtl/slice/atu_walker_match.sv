// Stage M: the miss from E3, or else the miss-queue head, is matched against every
// matchable entry. It parks on a match, allocates the free entry picked in the cycle
// before, or goes to the miss queue. Only the E3 miss goes through the compare, since
// the queue keeps the head's match from registers. The free entry and the free pending
// slot are both picked ahead, so the compare tree feeds only the final decision.
module atu_walker_match #(
  parameter int WALK_ENTRIES = 24
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          miss_valid,
  input  logic [7:0]                    miss_tenant,
  input  logic [33:0]                   miss_page,
  input  logic [11:0]                   miss_offset,
  input  logic [9:0]                    miss_tag,

  input  logic                          head_valid,
  input  logic                          head_fault,
  input  logic [7:0]                    head_tenant,
  input  logic [33:0]                   head_page,
  input  logic [11:0]                   head_offset,
  input  logic [9:0]                    head_tag,
  input  logic [WALK_ENTRIES-1:0]       head_match,

  input  logic                          cmd_valid,
  input  logic                          slot_available,

  input  logic [WALK_ENTRIES-1:0]       entry_allocated,
  input  logic [WALK_ENTRIES-1:0]       entry_matchable,
  input  logic [WALK_ENTRIES-1:0][7:0]  entry_tenant,
  input  logic [WALK_ENTRIES-1:0][33:0] entry_page,

  output logic                          queue_push,
  output logic                          queue_pop,
  output logic                          slot_write,
  output logic [9:0]                    write_tag,
  output logic [11:0]                   write_offset,
  output logic [4:0]                    write_entry,
  output logic [7:0]                    key_tenant,
  output logic [33:0]                   key_page,
  output logic [WALK_ENTRIES-1:0]       miss_match,
  output logic [WALK_ENTRIES-1:0]       free_pick,
  output logic [WALK_ENTRIES-1:0]       entry_alloc,
  output logic [WALK_ENTRIES-1:0]       entry_park
);

  // Lowest set bit, as a one-hot vector
  function automatic logic [WALK_ENTRIES-1:0] lowest(input logic [WALK_ENTRIES-1:0] request);
    logic [WALK_ENTRIES-1:0] seen;
    seen = '0;
    for (int i = 1; i < WALK_ENTRIES; i++) begin
      seen[i] = seen[i-1] | request[i-1];
    end
    return request & ~seen;
  endfunction

  function automatic logic [4:0] encode(input logic [WALK_ENTRIES-1:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < WALK_ENTRIES; i++) begin
      index = index | ({5{onehot[i]}} & 5'(i));
    end
    return index;
  endfunction

  // Source: the E3 miss, else a retry of the queue head. A command at E3 holds the
  // retry for one cycle, so that no entry is allocated for its tenant as it acts.
  logic head_retry;
  logic source_valid;

  assign head_retry   = ~miss_valid & head_valid & ~head_fault & ~cmd_valid;
  assign source_valid = miss_valid | head_retry;

  assign key_tenant   = miss_valid ? miss_tenant : head_tenant;
  assign key_page     = miss_valid ? miss_page : head_page;
  assign write_tag    = miss_valid ? miss_tag : head_tag;
  assign write_offset = miss_valid ? miss_offset : head_offset;

  // Merge match
  logic [WALK_ENTRIES-1:0] hit;
  logic                    any_hit;

  always_comb begin
    for (int e = 0; e < WALK_ENTRIES; e++) begin
      miss_match[e] = (entry_tenant[e] == miss_tenant) & (entry_page[e] == miss_page);
      hit[e]        = entry_matchable[e] & (miss_valid ? miss_match[e] : head_match[e]);
    end
  end

  assign any_hit = hit != '0;

  // Decision
  logic                    entry_available;
  logic                    park;
  logic                    alloc;

  assign park  = source_valid & any_hit & slot_available;
  assign alloc = (head_retry | (miss_valid & ~head_valid)) & ~any_hit & entry_available & slot_available;

  assign slot_write  = park | alloc;
  assign queue_push  = miss_valid & ~slot_write;
  assign queue_pop   = head_retry & slot_write;
  assign write_entry = any_hit ? encode(hit) : encode(free_pick);
  assign entry_alloc = free_pick & {WALK_ENTRIES{alloc}};
  assign entry_park  = (hit & {WALK_ENTRIES{park}}) | entry_alloc;

  // Free entry for the next cycle, leaving out the one allocated now
  logic [WALK_ENTRIES-1:0] free_now;
  logic [WALK_ENTRIES-1:0] free_after;

  assign free_now   = ~entry_allocated;
  assign free_after = free_now & ~free_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pick       <= '0;
      entry_available <= 1'b0;
    end else if (alloc) begin
      free_pick       <= lowest(free_after);
      entry_available <= free_after != '0;
    end else begin
      free_pick       <= lowest(free_now);
      entry_available <= free_now != '0;
    end
  end

endmodule
