// Response output register of the slice (E4) and its credits. A hit or fault 4
// from E3 always takes the register, and the teardown marker and then the
// walker's responses fill the cycles left idle, as long as the credits left
// still cover the requests in E2 and E3 and a pop in the same cycle.
module atu_slice_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Stage E3
  input  logic        e3_response,
  input  logic        e3_fault,
  input  logic [31:0] e3_dpage,
  input  logic [11:0] e3_offset,
  input  logic [9:0]  e3_tag,

  // Walker responses
  input  logic        resp_valid,
  input  logic [9:0]  resp_tag,
  input  logic [43:0] resp_addr,
  input  logic [2:0]  resp_fault,
  output logic        resp_take,

  // Teardown marker
  input  logic        marker_pending,
  output logic        marker_sent,

  // Credits
  input  logic        e2_request,
  input  logic        e3_request,
  input  logic        pop,
  output logic        credit_room,
  input  logic        rsp_credit,

  // Port
  output logic        rsp_valid,
  output logic        rsp_marker,
  output logic [43:0] rsp_addr,
  output logic [9:0]  rsp_tag,
  output logic [2:0]  rsp_fault
);

  logic       credit_return;
  logic [3:0] credits;
  logic       load;
  logic       e3_hit;

  // Credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credits <= 4'd8;
    end else begin
      credit_return <= rsp_credit;
      credits <= credits - {3'd0, load} + {3'd0, credit_return};
    end
  end

  assign credit_room = credits > ({3'd0, e2_request} + {3'd0, e3_request});

  // Output select
  assign marker_sent = marker_pending & ~e3_response & (credits > {3'd0, e2_request});
  assign resp_take = resp_valid & ~e3_response & ~marker_pending & (credits > ({3'd0, e2_request} + {3'd0, pop}));
  assign load = e3_response | marker_sent | resp_take;
  assign e3_hit = e3_response & ~e3_fault;

  // Output register
  logic data_clk;

  atu_clock_gate u_data_gate (
    .clk          (clk),
    .enable       (load),
    .reset_active (rst),
    .scan_en      (scan_en),
    .gated_clk    (data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= load;
    end
  end

  always_ff @(posedge data_clk) begin
    rsp_marker <= marker_sent;
    rsp_addr <= ({44{e3_hit}} & {e3_dpage, e3_offset}) | ({44{resp_take}} & resp_addr);
    rsp_tag <= ({10{e3_response}} & e3_tag) | ({10{resp_take}} & resp_tag);
    rsp_fault <= ({3{e3_response & e3_fault}} & 3'd4) | ({3{resp_take}} & resp_fault);
  end

endmodule
