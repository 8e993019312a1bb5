// Owner of the way macros in each cycle, in falling priority: initialisation,
// a fill's write, a forced sweep slot, a new fill's read, a lookup, and a sweep
// step. The sweep reads a set only while no fill sits between read and write.
module atu_tc_arbiter (
  input  logic        init_active,
  input  logic [7:0]  init_set,

  input  logic        fill_idle,
  input  logic        fill_read_request,
  input  logic [7:0]  fill_read_set,
  input  logic        fill_write_request,
  input  logic [7:0]  fill_write_set,
  input  logic [3:0]  fill_write_ways,
  input  logic [63:0] fill_write_entry,

  input  logic        sweep_read_request,
  input  logic        sweep_write_request,
  input  logic        sweep_forced,
  input  logic [7:0]  sweep_set,
  input  logic [3:0]  sweep_write_ways,

  input  logic        lookup_request,

  output logic        grant_fill_read,
  output logic        grant_sweep,
  output logic        grant_lookup,

  output logic [3:0]  maint_ce,
  output logic        maint_we,
  output logic [7:0]  maint_addr,
  output logic [63:0] maint_wdata
);

  logic free;
  logic sweep_ready;
  logic sweep_first;
  logic fill_write;
  logic sweep_read;
  logic sweep_write;

  // Grants
  assign free = ~init_active & ~fill_write_request;
  assign sweep_ready = (sweep_read_request & fill_idle) | sweep_write_request;
  assign sweep_first = sweep_ready & sweep_forced;

  assign fill_write = ~init_active & fill_write_request;
  assign grant_sweep = free & sweep_ready & (sweep_forced | (~fill_read_request & ~lookup_request));
  assign grant_fill_read = free & ~sweep_first & fill_read_request;
  assign grant_lookup = free & ~sweep_first & ~fill_read_request & lookup_request;

  assign sweep_read = grant_sweep & sweep_read_request;
  assign sweep_write = grant_sweep & sweep_write_request;

  // Maintenance port
  always_comb begin
    maint_ce = '0;
    if (init_active | sweep_read | grant_fill_read) begin
      maint_ce = 4'hf;
    end else if (fill_write) begin
      maint_ce = fill_write_ways;
    end else if (sweep_write) begin
      maint_ce = sweep_write_ways;
    end
  end

  assign maint_we = init_active | fill_write | sweep_write;
  assign maint_wdata = {64{fill_write}} & fill_write_entry;

  always_comb begin
    if (init_active) begin
      maint_addr = init_set;
    end else if (fill_write) begin
      maint_addr = fill_write_set;
    end else if (grant_fill_read) begin
      maint_addr = fill_read_set;
    end else begin
      maint_addr = sweep_set;
    end
  end

endmodule
