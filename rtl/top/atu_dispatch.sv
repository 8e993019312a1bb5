// Dispatch from the input buffer head onto the spine's broadcast bus, with
// one valid and one count of input-queue credits per slice. A command goes to
// all eight slices in the same cycle. Requests are held while a command is
// pending, so the credits only come back and the command cannot starve.
module atu_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [45:0] head_addr,
  input  logic [7:0]  head_tenant,
  input  logic [9:0]  head_tag,
  output logic        head_pop,
  input  logic        command_pending,
  input  logic [1:0]  command_kind,
  input  logic [7:0]  command_tenant,
  output logic        command_issue,
  input  logic [7:0]  slice_credit,
  output logic [7:0]  slice_valid,
  output logic [1:0]  bus_kind,
  output logic [45:0] bus_addr,
  output logic [7:0]  bus_tenant,
  output logic [9:0]  bus_tag
);

  logic [7:0]      credit_in;
  logic [7:0][3:0] count;
  logic [7:0][3:0] count_next;
  logic [7:0]      available;
  logic [7:0]      available_next;
  logic [2:0]      target;
  logic [7:0]      send;

  // Slice hash of the head request's page
  assign target = head_addr[14:12] ^ head_addr[25:23] ^ head_addr[36:34];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      send[k] = head_valid & ~command_pending & available[k] & (target == 3'(k));
    end
  end

  assign slice_valid = send | {8{command_issue}};
  assign head_pop    = |send;

  // Broadcast bus
  assign bus_kind   = {2{command_issue}} & command_kind;
  assign bus_addr   = head_addr;
  assign bus_tenant = command_issue ? command_tenant : head_tenant;
  assign bus_tag    = head_tag;

  // Credit counts
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      count_next[k]     = count[k] - {3'd0, slice_valid[k]} + {3'd0, credit_in[k]};
      available_next[k] = (count_next[k] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in     <= '0;
      count         <= {8{4'd8}};
      available     <= '1;
      command_issue <= 1'b0;
    end else begin
      credit_in     <= slice_credit;
      count         <= count_next;
      available     <= available_next;
      command_issue <= command_pending & ~command_issue & (&available_next);
    end
  end

endmodule
