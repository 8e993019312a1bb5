// Fabric request port with a two-entry input buffer. The head register feeds
// the dispatch directly and a second register catches the request taken while
// the head waits; req_ready is registered and high while at most one entry is
// held, so a request offered with req_ready high always has a place.
module atu_request_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [45:0] req_addr,
  input  logic [7:0]  req_tenant,
  input  logic [9:0]  req_tag,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [45:0] head_addr,
  output logic [7:0]  head_tenant,
  output logic [9:0]  head_tag
);

  logic        accept;
  logic        head_free;
  logic        head_valid_next;
  logic        second_valid;
  logic        second_valid_next;
  logic [45:0] second_addr;
  logic [7:0]  second_tenant;
  logic [9:0]  second_tag;
  logic        head_clk;
  logic        second_clk;

  assign accept    = req_valid & req_ready;
  assign head_free = ~head_valid | head_pop;

  assign head_valid_next   = head_free ? (second_valid | accept) : 1'b1;
  assign second_valid_next = second_valid ? ~head_free : (accept & ~head_free);

  // Second entry
  atu_clock_gate u_second_gate (
    .clk          (clk),
    .enable       (req_valid & ~second_valid),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_addr   <= req_addr;
    second_tenant <= req_tenant;
    second_tag    <= req_tag;
  end

  // Head entry
  atu_clock_gate u_head_gate (
    .clk          (clk),
    .enable       (head_free & (second_valid | req_valid)),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (second_valid) begin
      head_addr   <= second_addr;
      head_tenant <= second_tenant;
      head_tag    <= second_tag;
    end else begin
      head_addr   <= req_addr;
      head_tenant <= req_tenant;
      head_tag    <= req_tag;
    end
  end

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      req_ready    <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
      req_ready    <= core_ready & ~second_valid_next;
    end
  end

endmodule
