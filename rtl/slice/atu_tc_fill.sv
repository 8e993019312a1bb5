// Translation cache fill engine, one fill at a time. A fill reads its set in
// the cycle it is accepted, picks the way already holding the page, else an
// invalid way, else the round-robin victim, and writes it two cycles later.
// Fills of a tenant under teardown are accepted and dropped.
module atu_tc_fill (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Walker request
  input  logic        fill_valid,
  input  logic [7:0]  fill_tenant,
  input  logic [33:0] fill_page,
  input  logic [31:0] fill_dpage,
  output logic        fill_accept,

  // Commands and sweep lock
  input  logic        td_active,
  input  logic [7:0]  td_tenant,
  input  logic        e3_context,
  input  logic [7:0]  e3_tenant,
  input  logic        lock_valid,
  input  logic [7:0]  lock_set,

  // Macro access
  output logic        idle,
  output logic        read_request,
  output logic [7:0]  read_set,
  input  logic        read_grant,
  output logic        decide,
  output logic [7:0]  key_tenant,
  output logic [22:0] key_tag,
  input  logic [3:0]  way_valid,
  input  logic [3:0]  way_match,
  output logic        write_request,
  output logic [7:0]  write_set,
  output logic [3:0]  write_ways,
  output logic [63:0] write_entry
);

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_DECIDE,
    FILL_WRITE
  } fill_state_t;

  fill_state_t state;
  logic [31:0] dpage;
  logic [1:0]  victim;
  logic        drop;
  logic [3:0]  chosen;
  logic        use_victim;

  assign idle = state == FILL_IDLE;
  assign decide = state == FILL_DECIDE;
  assign write_request = state == FILL_WRITE;

  // Accept
  assign read_set = fill_page[10:3] ^ fill_tenant ^ fill_page[18:11];

  // The walker withdraws a fill of a tenant whose command is at E3, so such a
  // fill is accepted in that cycle without a write.
  assign drop = (td_active & (fill_tenant == td_tenant)) | (e3_context & (fill_tenant == e3_tenant));
  assign read_request = fill_valid & idle & ~drop & ~(lock_valid & (read_set == lock_set));
  assign fill_accept = read_grant | (fill_valid & idle & drop);

  // Fill registers
  logic fill_clk;

  atu_clock_gate u_fill_gate (
    .clk          (clk),
    .enable       (read_grant),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    key_tenant <= fill_tenant;
    key_tag <= fill_page[33:11];
    dpage <= fill_dpage;
    write_set <= read_set;
  end

  // Way choice
  always_comb begin
    chosen = 4'd0;
    use_victim = 1'b0;
    if (|way_match) begin
      for (int w = 3; w >= 0; w--) begin
        if (way_match[w]) begin
          chosen = 4'd1 << w;
        end
      end
    end else if (~&way_valid) begin
      for (int w = 3; w >= 0; w--) begin
        if (~way_valid[w]) begin
          chosen = 4'd1 << w;
        end
      end
    end else begin
      chosen = 4'd1 << victim;
      use_victim = 1'b1;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FILL_IDLE;
      victim <= 2'd0;
      write_ways <= 4'd0;
    end else begin
      case (state)
        FILL_IDLE: begin
          if (read_grant) begin
            state <= FILL_DECIDE;
          end
        end
        FILL_DECIDE: begin
          state <= FILL_WRITE;
          write_ways <= chosen;
          if (use_victim) begin
            victim <= victim + 2'd1;
          end
        end
        default: begin
          state <= FILL_IDLE;
        end
      endcase
    end
  end

  assign write_entry = {1'b1, key_tenant, key_tag, dpage};

endmodule
