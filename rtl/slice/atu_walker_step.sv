// Walk-step engine. A round-robin arbiter grants one ready entry per cycle, and in the
// next cycle the granted step is issued: a context read, a walk-cache lookup or fill on
// the walker's macros, or a table read into the walk queue. A step whose macro is taken
// that cycle by a command or the sweep is cancelled and the entry asks again.
module atu_walker_step #(
  parameter int WALK_ENTRIES = 24
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [WALK_ENTRIES-1:0]       entry_ready,
  input  logic [WALK_ENTRIES-1:0][2:0]  entry_phase,
  input  logic [WALK_ENTRIES-1:0][7:0]  entry_tenant,
  input  logic [WALK_ENTRIES-1:0][33:0] entry_page,
  input  logic [WALK_ENTRIES-1:0][29:0] entry_ipa,
  input  logic [WALK_ENTRIES-1:0][31:0] entry_dpage,
  input  logic [WALK_ENTRIES-1:0][1:0]  entry_s1_level,
  input  logic [WALK_ENTRIES-1:0][1:0]  entry_s2_level,
  input  logic [WALK_ENTRIES-1:0]       entry_s1_way,
  input  logic [WALK_ENTRIES-1:0]       entry_s2_way,

  output logic [WALK_ENTRIES-1:0]       grant,
  output logic [WALK_ENTRIES-1:0]       issue_done,
  output logic [WALK_ENTRIES-1:0]       issue_read,
  output logic [WALK_ENTRIES-1:0]       issue_cancel,

  input  logic [2:0]                    queue_count,
  output logic                          queue_push,
  output logic [43:0]                   queue_addr,
  output logic [4:0]                    queue_entry,

  input  logic                          context_blocked,
  input  logic                          cache_blocked,
  output logic                          cache_use,
  output logic                          context_read,
  output logic                          s1_lookup,
  output logic                          s2_lookup,
  output logic                          s1_fill,
  output logic                          s2_fill,
  output logic [7:0]                    step_tenant,
  output logic [4:0]                    step_entry,
  output logic [6:0]                    s1_set,
  output logic [6:0]                    s2_set,
  output logic [22:0]                   step_tag,
  output logic                          fill_way,
  output logic [63:0]                   fill_word
);

  localparam logic [2:0] PH_CONTEXT   = 3'd0;
  localparam logic [2:0] PH_S1_LOOKUP = 3'd2;
  localparam logic [2:0] PH_S2_LOOKUP = 3'd3;
  localparam logic [2:0] PH_S1_FILL   = 3'd4;
  localparam logic [2:0] PH_S2_FILL   = 3'd5;
  localparam logic [2:0] PH_S1_READ   = 3'd6;
  localparam logic [2:0] PH_S2_READ   = 3'd7;

  // Lowest set bit, as a one-hot vector
  // Bits above the lowest set bit
  function automatic logic [WALK_ENTRIES-1:0] above(input logic [WALK_ENTRIES-1:0] request);
    logic [WALK_ENTRIES-1:0] seen;
    seen = '0;
    for (int i = 1; i < WALK_ENTRIES; i++) begin
      seen[i] = seen[i-1] | request[i-1];
    end
    return seen;
  endfunction

  function automatic logic [WALK_ENTRIES-1:0] lowest(input logic [WALK_ENTRIES-1:0] request);
    return request & ~above(request);
  endfunction

  // Issue stage registers
  logic                    issue_valid;
  logic [WALK_ENTRIES-1:0] issue_onehot;
  logic [4:0]              issue_index;
  logic [2:0]              issue_phase;

  // Arbitration
  logic                    read_space;
  logic [WALK_ENTRIES-1:0] eligible;
  logic [WALK_ENTRIES-1:0] upper;
  logic [WALK_ENTRIES-1:0] pick_upper;
  logic [WALK_ENTRIES-1:0] pick_any;
  logic [WALK_ENTRIES-1:0] pick;
  logic [WALK_ENTRIES-1:0] priority_mask;
  logic [WALK_ENTRIES-1:0] priority_mask_next;
  logic [4:0]              pick_index;
  logic [2:0]              pick_phase;
  logic                    issue_is_read;

  assign issue_is_read = issue_valid & issue_phase[2] & issue_phase[1];
  assign read_space    = ({1'b0, queue_count} + {3'd0, issue_is_read}) < 4'd4;

  always_comb begin
    for (int e = 0; e < WALK_ENTRIES; e++) begin
      eligible[e] = entry_ready[e] & (read_space | ~(entry_phase[e][2] & entry_phase[e][1]));
    end
  end

  assign upper      = eligible & priority_mask;
  assign pick_upper = lowest(upper);
  assign pick_any   = lowest(eligible);
  assign pick       = (upper != '0) ? pick_upper : pick_any;
  assign grant      = pick;

  always_comb begin
    pick_index = 5'd0;
    pick_phase = 3'd0;
    for (int e = 0; e < WALK_ENTRIES; e++) begin
      pick_index = pick_index | ({5{pick[e]}} & 5'(e));
      pick_phase = pick_phase | ({3{pick[e]}} & entry_phase[e]);
    end
  end

  // The bits above the pick are the bits above the lowest request, which saves a
  // second priority chain behind the pick.
  assign priority_mask_next = (upper != '0) ? above(upper) : above(eligible);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid   <= 1'b0;
      issue_onehot  <= '0;
      issue_index   <= 5'd0;
      issue_phase   <= 3'd0;
      priority_mask <= '0;
    end else begin
      issue_valid  <= eligible != '0;
      issue_onehot <= pick;
      issue_index  <= pick_index;
      issue_phase  <= pick_phase;
      if (eligible != '0) begin
        priority_mask <= priority_mask_next;
      end
    end
  end

  // Granted entry's fields
  logic [7:0]  tenant;
  logic [33:0] page;
  logic [29:0] ipa;
  logic [31:0] dpage;
  logic [1:0]  s1_level;
  logic [1:0]  s2_level;
  logic        s1_way;
  logic        s2_way;

  always_comb begin
    tenant   = '0;
    page     = '0;
    ipa      = '0;
    dpage    = '0;
    s1_level = '0;
    s2_level = '0;
    s1_way   = 1'b0;
    s2_way   = 1'b0;
    for (int e = 0; e < WALK_ENTRIES; e++) begin
      tenant   = tenant   | ({8{issue_onehot[e]}}  & entry_tenant[e]);
      page     = page     | ({34{issue_onehot[e]}} & entry_page[e]);
      ipa      = ipa      | ({30{issue_onehot[e]}} & entry_ipa[e]);
      dpage    = dpage    | ({32{issue_onehot[e]}} & entry_dpage[e]);
      s1_level = s1_level | ({2{issue_onehot[e]}}  & entry_s1_level[e]);
      s2_level = s2_level | ({2{issue_onehot[e]}}  & entry_s2_level[e]);
      s1_way   = s1_way   | (issue_onehot[e] & entry_s1_way[e]);
      s2_way   = s2_way   | (issue_onehot[e] & entry_s2_way[e]);
    end
  end

  // Table indices
  logic [8:0] s1_index;
  logic [8:0] s2_index;

  always_comb begin
    case (s1_level)
      2'd0:    s1_index = {2'b00, page[33:27]};
      2'd1:    s1_index = page[26:18];
      2'd2:    s1_index = page[17:9];
      default: s1_index = page[8:0];
    endcase
    case (s2_level)
      2'd0:    s2_index = {6'd0, ipa[29:27]};
      2'd1:    s2_index = ipa[26:18];
      2'd2:    s2_index = ipa[17:9];
      default: s2_index = ipa[8:0];
    endcase
  end

  // Step decode
  logic is_context;
  logic is_s1_lookup;
  logic is_s2_lookup;
  logic is_s1_fill;
  logic is_s2_fill;
  logic is_s1_read;
  logic is_s2_read;
  logic cancel;

  assign is_context   = issue_valid & (issue_phase == PH_CONTEXT);
  assign is_s1_lookup = issue_valid & (issue_phase == PH_S1_LOOKUP);
  assign is_s2_lookup = issue_valid & (issue_phase == PH_S2_LOOKUP);
  assign is_s1_fill   = issue_valid & (issue_phase == PH_S1_FILL);
  assign is_s2_fill   = issue_valid & (issue_phase == PH_S2_FILL);
  assign is_s1_read   = issue_valid & (issue_phase == PH_S1_READ);
  assign is_s2_read   = issue_valid & (issue_phase == PH_S2_READ);

  assign cache_use = is_s1_lookup | is_s2_lookup | is_s1_fill | is_s2_fill;
  assign cancel    = (is_context & context_blocked) | (cache_use & cache_blocked);

  assign context_read = is_context & ~context_blocked;
  assign s1_lookup    = is_s1_lookup & ~cache_blocked;
  assign s2_lookup    = is_s2_lookup & ~cache_blocked;
  assign s1_fill      = is_s1_fill & ~cache_blocked;
  assign s2_fill      = is_s2_fill & ~cache_blocked;

  assign step_tenant = tenant;
  assign step_entry  = issue_index;
  assign s1_set      = page[15:9] ^ tenant[6:0];
  assign s2_set      = ipa[6:0] ^ tenant[6:0];
  assign step_tag    = (issue_phase == PH_S1_LOOKUP) ? {5'd0, page[33:16]} : ipa[29:7];
  assign fill_way    = is_s1_fill ? s1_way : s2_way;
  assign fill_word   = is_s1_fill ? {1'b1, tenant, page[33:16], 5'd0, dpage}
                                  : {1'b1, tenant, ipa[29:7], dpage};

  assign queue_push  = is_s1_read | is_s2_read;
  assign queue_addr  = is_s1_read ? {dpage, s1_index, 3'b000} : {dpage, s2_index, 3'b000};
  assign queue_entry = issue_index;

  assign issue_done   = issue_onehot & {WALK_ENTRIES{s1_fill | s2_fill}};
  assign issue_read   = issue_onehot & {WALK_ENTRIES{queue_push}};
  assign issue_cancel = issue_onehot & {WALK_ENTRIES{cancel}};

endmodule
