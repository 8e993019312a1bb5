// Four-entry walk queue, sent on walk credits from the top's walk buffer
module atu_walker_walk_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [43:0] push_addr,
  input  logic [4:0]  push_entry,
  output logic [2:0]  count,

  input  logic        walk_credit,
  output logic        walk_valid,
  output logic [43:0] walk_addr,
  output logic [4:0]  walk_entry
);

  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] credits;
  logic       send;

  assign send = (count != 3'd0) & (credits != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= 2'd0;
      tail       <= 2'd0;
      count      <= 3'd0;
      credits    <= 2'd2;
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= send;
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (send) begin
        head <= head + 2'd1;
      end
      count   <= count + {2'd0, push} - {2'd0, send};
      credits <= credits + {1'b0, walk_credit} - {1'b0, send};
    end
  end

  // Queue slots
  logic [3:0][43:0] slot_addr;
  logic [3:0][4:0]  slot_entry;

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic        slot_clk;
    logic [43:0] addr;
    logic [4:0]  entry;

    atu_clock_gate u_gate (
      .clk          (clk),
      .enable       (push & (tail == 2'(i))),
      .reset_active (rst),
      .scan_en      (scan_en),
      .gated_clk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr  <= push_addr;
      entry <= push_entry;
    end

    assign slot_addr[i]  = addr;
    assign slot_entry[i] = entry;
  end

  // Output register
  logic out_clk;

  atu_clock_gate u_out_gate (
    .clk          (clk),
    .enable       (send),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    walk_addr  <= slot_addr[head];
    walk_entry <= slot_entry[head];
  end

endmodule
