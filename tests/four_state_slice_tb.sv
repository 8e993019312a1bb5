`timescale 1ns/1ps

// No unknown port or register state of atu_slice after its reset at the minimum length
module four_state_slice_tb;

  // The slice's reset is the top's core reset registered on its way, so it
  // lasts at least as long as core_rst_n.
  localparam real CORE_HALF = 0.625;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int READY_LIMIT = 300;
  localparam int TRAILING_CYCLES = 40;
  localparam logic [1:0] KIND_REQUEST = 2'd0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;
  logic        in_valid = 1'b0;
  logic [1:0]  in_kind = '0;
  logic [45:0] in_addr = '0;
  logic [7:0]  in_tenant = '0;
  logic [9:0]  in_tag = '0;
  logic        in_credit;
  logic [62:0] ctx_data = '0;
  logic        cmd_done;
  logic        rsp_valid;
  logic        rsp_marker;
  logic [43:0] rsp_addr;
  logic [9:0]  rsp_tag;
  logic [2:0]  rsp_fault;
  logic        rsp_credit = 1'b0;
  logic        walk_valid;
  logic [43:0] walk_addr;
  logic [4:0]  walk_entry;
  logic        walk_credit = 1'b0;
  logic        walk_rsp_valid = 1'b0;
  logic [4:0]  walk_rsp_entry = '0;
  logic [63:0] walk_rsp_data = '0;
  logic        walk_rsp_err = 1'b0;
  logic        stray;
  logic        init_done;

  atu_slice dut (.*);

  four_state_registers registers ();

  always #(CORE_HALF) core_clk = ~core_clk;

  // Port checks
  bit checking = 1'b0;
  int errors = 0;
  int core_cycle = 0;
  bit request_sent = 1'b0;
  int responses = 0;
  int credits = 0;
  string register_summary;

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      if ($isunknown({in_credit, cmd_done, rsp_valid, walk_valid, stray, init_done})) begin
        errors++;
        $error("core cycle %0d after reset: in_credit %b cmd_done %b rsp_valid %b walk_valid %b stray %b init_done %b",
          core_cycle, in_credit, cmd_done, rsp_valid, walk_valid, stray, init_done);
      end
      // A request to a disabled tenant needs no walk, so any other valid is
      // left over from before the reset.
      if ((rsp_valid === 1'b1 && !request_sent) || (in_credit === 1'b1 && !request_sent)
          || walk_valid === 1'b1 || cmd_done === 1'b1 || stray === 1'b1) begin
        errors++;
        $error("core cycle %0d: rsp_valid %b in_credit %b walk_valid %b cmd_done %b stray %b with no request offered",
          core_cycle, rsp_valid, in_credit, walk_valid, cmd_done, stray);
      end
      if (rsp_valid === 1'b1 && $isunknown({rsp_marker, rsp_addr, rsp_tag, rsp_fault})) begin
        errors++;
        $error("core cycle %0d: rsp_valid with unknown data", core_cycle);
      end
      if (rsp_valid === 1'b1) begin
        responses++;
      end
      if (in_credit === 1'b1) begin
        credits++;
      end
    end
  end

  // Scan shift before the reset
  task automatic shift(input int cycles);
    scan_en = 1'b1;
    repeat (cycles) begin
      @(posedge core_clk);
      #0.1;
      scan_in = $urandom;
      in_valid = $urandom;
      in_kind = $urandom;
      in_addr = {$urandom, $urandom};
      in_tenant = $urandom;
      in_tag = $urandom;
      ctx_data = {$urandom, $urandom};
      rsp_credit = $urandom;
      walk_credit = $urandom;
      walk_rsp_valid = $urandom;
      walk_rsp_entry = $urandom;
      walk_rsp_data = {$urandom, $urandom};
      walk_rsp_err = $urandom;
    end
    @(posedge core_clk);
    #0.1;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    rsp_credit = 1'b0;
    walk_credit = 1'b0;
    walk_rsp_valid = 1'b0;
    walk_rsp_err = 1'b0;
  endtask

  // Reset at its minimum length
  task automatic core_reset();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    registers.sample(1'b0);
    core_cycle = 0;
    checking = !registers.reference();
  endtask

  // Initialisation of the nine macros
  task automatic wait_ready(output int ready_cycle);
    ready_cycle = -1;
    repeat (READY_LIMIT) begin
      @(posedge core_clk);
      if (init_done === 1'b1) begin
        ready_cycle = core_cycle;
        break;
      end
    end
    if (ready_cycle < 0) begin
      errors++;
      $error("init_done still %b %0d core cycles after reset", init_done, READY_LIMIT);
    end
  endtask

  initial begin
    int shift_cycles;
    int ready_cycle;

    // Reference run with unknown inputs
    if (registers.reference()) begin
      {scan_en, scan_in, in_valid, in_kind, in_addr, in_tenant, in_tag, ctx_data, rsp_credit, walk_credit,
       walk_rsp_valid, walk_rsp_entry, walk_rsp_data, walk_rsp_err} = 'x;
    end
    if ($value$plusargs("scan_cycles=%d", shift_cycles)) begin
      shift(shift_cycles);
    end
    core_reset();

    // Second reset with unknown registers behind closed gates
    if ($test$plusargs("gated_unknown")) begin
      wait_ready(ready_cycle);
      repeat (8) @(posedge core_clk);
      #0.1;
      checking = 1'b0;
      registers.unknown_behind_gates();
      core_reset();
    end
    registers.conclude(errors, register_summary);

    wait_ready(ready_cycle);

    // First request after initialisation
    // Tenant 0 was never enabled, so the answer is fault 4 without a walk.
    if (ready_cycle >= 0) begin
      @(posedge core_clk);
      #0.1;
      in_valid = 1'b1;
      in_kind = KIND_REQUEST;
      in_addr = 46'h0123_4567_8abc;
      in_tenant = 8'd0;
      in_tag = 10'h2a5;
      request_sent = 1'b1;
      @(posedge core_clk);
      #0.1;
      in_valid = 1'b0;
      repeat (TRAILING_CYCLES) @(posedge core_clk);
      if (responses != 1 || credits != 1) begin
        errors++;
        $error("%0d responses and %0d input credits to one request after initialisation", responses, credits);
      end
    end

    if (errors) begin
      $fatal(1, "FAIL four-state: %0d unknown or missing values after reset; %s", errors, register_summary);
    end
    $display("PASS four-state: ports known after reset, init_done high %0d core cycles after core_rst_n rose; %s",
      ready_cycle, register_summary);
    $finish;
  end

endmodule
