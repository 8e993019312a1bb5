`timescale 1ns/1ps

// No unknown port or register state of atu_top after both resets at their minimum length
module four_state_tb;

  localparam real CORE_HALF = 0.625;
  localparam real APB_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int READY_LIMIT = 300;
  localparam int TRAILING_CYCLES = 40;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [45:0] req_addr = '0;
  logic [7:0]  req_tenant = '0;
  logic [9:0]  req_tag = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b0;
  logic [43:0] rsp_addr;
  logic [9:0]  rsp_tag;
  logic [2:0]  rsp_fault;
  logic        walk_req_valid;
  logic        walk_req_ready = 1'b0;
  logic [43:0] walk_req_addr;
  logic [7:0]  walk_req_tag;
  logic        walk_flush;
  logic        walk_rsp_valid = 1'b0;
  logic [7:0]  walk_rsp_tag = '0;
  logic [63:0] walk_rsp_data = '0;
  logic        walk_rsp_err = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  atu_top dut (.*);

  four_state_registers registers ();

  // Clocks
  // The APB clock starts at an odd offset so that its edges fall between
  // core edges.
  real apb_offset = 3.1;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(apb_offset);
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // Port checks
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int errors = 0;
  int core_cycle = 0;
  bit request_sent = 1'b0;
  int responses = 0;
  string register_summary;

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycle++;
      if ($isunknown({req_ready, rsp_valid, walk_req_valid, walk_flush})) begin
        errors++;
        $error("core cycle %0d after reset: req_ready %b rsp_valid %b walk_req_valid %b walk_flush %b",
          core_cycle, req_ready, rsp_valid, walk_req_valid, walk_flush);
      end
      // Only one request to a disabled tenant is offered, so any other valid
      // is left over from before the reset.
      if ((rsp_valid === 1'b1 && !request_sent) || walk_req_valid === 1'b1) begin
        errors++;
        $error("core cycle %0d: rsp_valid %b walk_req_valid %b with no request offered",
          core_cycle, rsp_valid, walk_req_valid);
      end
      if (rsp_valid === 1'b1 && $isunknown({rsp_addr, rsp_tag, rsp_fault})) begin
        errors++;
        $error("core cycle %0d: rsp_valid with unknown data", core_cycle);
      end
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
        responses++;
      end
      if (walk_req_valid === 1'b1 && $isunknown({walk_req_addr, walk_req_tag})) begin
        errors++;
        $error("core cycle %0d: walk_req_valid with unknown address or tag", core_cycle);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        errors++;
        $error("apb_pready %b apb_pslverr %b after reset", apb_pready, apb_pslverr);
      end
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        errors++;
        $error("apb_pready with unknown apb_prdata");
      end
    end
  end

  // Scan shift before the resets
  // The shift moves arbitrary words through every register, and the reset
  // that follows must clear each one, also behind a closed clock gate.
  task automatic shift(input int cycles);
    scan_en = 1'b1;
    repeat (cycles) begin
      @(posedge core_clk);
      #0.1;
      scan_in = $urandom;
      req_valid = $urandom;
      req_addr = {$urandom, $urandom};
      req_tenant = $urandom;
      req_tag = $urandom;
      rsp_ready = $urandom;
      walk_req_ready = $urandom;
      walk_rsp_valid = $urandom;
      walk_rsp_tag = $urandom;
      walk_rsp_data = {$urandom, $urandom};
      walk_rsp_err = $urandom;
    end
    @(posedge core_clk);
    #0.1;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    rsp_ready = 1'b0;
    walk_req_ready = 1'b0;
    walk_rsp_valid = 1'b0;
    walk_rsp_err = 1'b0;
  endtask

  // Resets at their minimum length
  task automatic core_reset();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    registers.sample(1'b0);
    core_cycle = 0;
    core_checking = !registers.reference();
  endtask

  task automatic apb_reset();
    @(posedge apb_clk);
    #0.1;
    apb_rst_n = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #0.1;
    apb_rst_n = 1'b1;
    registers.sample(1'b1);
    apb_checking = !registers.reference();
  endtask

  // Initialisation after the core reset
  task automatic wait_ready(output int ready_cycle);
    ready_cycle = -1;
    repeat (READY_LIMIT) begin
      @(posedge core_clk);
      if (req_ready === 1'b1) begin
        ready_cycle = core_cycle;
        break;
      end
    end
    if (ready_cycle < 0) begin
      errors++;
      $error("req_ready still %b %0d core cycles after core reset", req_ready, READY_LIMIT);
    end
  endtask

  // APB read, one wait state expected
  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    repeat (8) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    if (apb_pready !== 1'b1) begin
      errors++;
      $error("APB read of 0x%03h got no pready", address);
    end
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    int shift_cycles;
    int ready_cycle;

    if ($value$plusargs("apb_offset=%f", apb_offset)) begin
    end
    // Reference run with unknown inputs
    if (registers.reference()) begin
      {req_valid, req_addr, req_tenant, req_tag, rsp_ready, walk_req_ready, walk_rsp_valid, walk_rsp_tag,
       walk_rsp_data, walk_rsp_err, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, scan_en,
       scan_in} = 'x;
    end
    if ($value$plusargs("scan_cycles=%d", shift_cycles)) begin
      shift(shift_cycles);
    end

    fork
      core_reset();
      apb_reset();
    join

    // Second reset with unknown registers behind closed gates
    if ($test$plusargs("gated_unknown")) begin
      wait_ready(ready_cycle);
      repeat (8) @(posedge core_clk);
      #0.1;
      core_checking = 1'b0;
      apb_checking = 1'b0;
      registers.unknown_behind_gates();
      fork
        core_reset();
        apb_reset();
      join
    end
    registers.conclude(errors, register_summary);

    wait_ready(ready_cycle);
    if (ready_cycle >= 0 && walk_flush !== 1'b0) begin
      errors++;
      $error("walk_flush %b with req_ready high", walk_flush);
    end

    // First request after initialisation
    // Tenant 0 was never enabled, so the answer is fault 4 without a walk.
    if (ready_cycle >= 0) begin
      #0.1;
      req_valid = 1'b1;
      req_addr = 46'h0123_4567_8abc;
      req_tenant = 8'd0;
      req_tag = 10'h2a5;
      rsp_ready = 1'b1;
      request_sent = 1'b1;
      @(posedge core_clk);
      #0.1;
      req_valid = 1'b0;
      repeat (TRAILING_CYCLES) @(posedge core_clk);
      if (responses != 1) begin
        errors++;
        $error("%0d responses to one request after initialisation", responses);
      end
    end

    apb_read(12'h000);
    repeat (TRAILING_CYCLES) @(posedge core_clk);

    if (errors) begin
      $fatal(1, "FAIL four-state: %0d unknown or missing values after reset; %s", errors, register_summary);
    end
    $display("PASS four-state: ports known after reset, req_ready high %0d core cycles after core_rst_n rose; %s",
      ready_cycle, register_summary);
    $finish;
  end

endmodule
