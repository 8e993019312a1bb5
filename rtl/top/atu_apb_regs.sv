// APB3 register slave in the apb_clk domain, with the APB side of the command
// channel. The bus inputs are registered, so every access has one wait state
// and PREADY, PRDATA and PSLVERR come from flops. A write to CTX_WRITE or
// TEARDOWN raises the channel request and waits for the core's acknowledge;
// the core's levels and the stray count arrive through synchronizers.
module atu_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_ready,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [1:0]  teardown_phase,
  input  logic [7:0]  stray_gray,
  output logic        request,
  output logic        request_teardown,
  output logic [7:0]  request_tenant,
  output logic [62:0] request_data
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_CTX_S1_ROOT = 12'h008;
  localparam logic [11:0] ADDR_CTX_S2_ROOT = 12'h00C;
  localparam logic [11:0] ADDR_CTX_WRITE   = 12'h010;
  localparam logic [11:0] ADDR_TEARDOWN    = 12'h014;
  localparam logic [11:0] ADDR_STRAY_COUNT = 12'h018;
  localparam logic [31:0] ID_VALUE         = 32'h4154_5501;

  logic        sel;
  logic        enable_phase;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic        core_ready_seen;
  logic        ack_seen;
  logic [1:0]  phase_seen;
  logic        phase_busy;
  logic        teardown_started;
  logic        teardown_busy;
  logic        teardown_done;
  logic [7:0]  stray_gray_seen;
  logic [7:0]  stray_count;
  logic [29:0] s1_root;
  logic [31:0] s2_root;
  logic        waiting;
  logic        handled;
  logic        in_flight;
  logic        setup;
  logic        command_write;
  logic        refused;
  logic        command_start;
  logic        unmapped;
  logic [31:0] read_value;
  logic        s1_clk;
  logic        s2_clk;
  logic        command_clk;
  logic        data_clk;
  logic        read_clk;

  // Bus input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel          <= 1'b0;
      enable_phase <= 1'b0;
    end else begin
      sel          <= apb_psel;
      enable_phase <= apb_penable;
    end
  end

  always_ff @(posedge clk) begin
    write <= apb_pwrite;
    addr  <= apb_paddr;
    wdata <= apb_pwdata;
  end

  // Core levels
  atu_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({teardown_phase, ack, core_ready}),
    .q     ({phase_seen, ack_seen, core_ready_seen})
  );

  // The acknowledge that ends a teardown write crosses in its own chain, so we
  // show busy from that acknowledge until the synchronized phase shows it too.
  assign phase_busy    = phase_seen[0] ^ phase_seen[1];
  assign teardown_busy = phase_busy | teardown_started;
  assign teardown_done = phase_seen[0] & phase_seen[1] & ~teardown_started;

  atu_sync #(
    .WIDTH (8)
  ) u_stray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stray_gray),
    .q     (stray_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stray_count[i] = ^(stray_gray_seen >> i);
    end
  end

  // Access decode. A transfer whose setup phase fell into our reset is
  // started from its access phase, one cycle later than usual.
  assign setup         = sel & (~enable_phase | ~handled);
  assign in_flight     = request | ack_seen;
  assign command_write = write & ((addr == ADDR_CTX_WRITE) | (addr == ADDR_TEARDOWN));
  assign refused       = ~core_ready_seen | in_flight | teardown_busy;
  assign command_start = setup & command_write & ~refused;

  always_comb begin
    unmapped   = 1'b0;
    read_value = '0;
    case (addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_STATUS:      read_value = {28'd0, in_flight, teardown_done, teardown_busy, core_ready_seen};
      ADDR_CTX_S1_ROOT: read_value = {2'd0, s1_root};
      ADDR_CTX_S2_ROOT: read_value = s2_root;
      ADDR_CTX_WRITE:   read_value = '0;
      ADDR_TEARDOWN:    read_value = '0;
      ADDR_STRAY_COUNT: read_value = {24'd0, stray_count};
      default:          unmapped   = 1'b1;
    endcase
  end

  // Root registers
  atu_clock_gate u_s1_gate (
    .clk          (clk),
    .enable       (setup & write & (addr == ADDR_CTX_S1_ROOT)),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      s1_root <= '0;
    end else begin
      s1_root <= wdata[29:0];
    end
  end

  atu_clock_gate u_s2_gate (
    .clk          (clk),
    .enable       (setup & write & (addr == ADDR_CTX_S2_ROOT)),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      s2_root <= '0;
    end else begin
      s2_root <= wdata;
    end
  end

  // Command held for the core. These registers have no reset and their gate
  // stays shut during reset, so an APB reset cannot change them while the core
  // may still be sampling them.
  atu_clock_gate u_command_gate (
    .clk          (clk),
    .enable       (command_start),
    .reset_active (1'b0),
    .scan_en      (scan_en),
    .gated_clk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    request_teardown <= (addr == ADDR_TEARDOWN);
    request_tenant   <= wdata[7:0];
  end

  atu_clock_gate u_data_gate (
    .clk          (clk),
    .enable       (command_start & (addr == ADDR_CTX_WRITE)),
    .reset_active (1'b0),
    .scan_en      (scan_en),
    .gated_clk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= {wdata[8], s2_root, s1_root};
  end

  // Read data, zero except while PREADY is high
  atu_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (setup | apb_pready),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n || !setup || write) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_value;
    end
  end

  // Transfer and channel request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request          <= 1'b0;
      waiting          <= 1'b0;
      handled          <= 1'b0;
      teardown_started <= 1'b0;
      apb_pready       <= 1'b0;
      apb_pslverr      <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (setup) begin
        handled <= 1'b1;
      end else if (!sel) begin
        handled <= 1'b0;
      end

      if (command_start) begin
        request <= 1'b1;
        waiting <= 1'b1;
      end else if (setup) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= unmapped | command_write;
      end

      if (waiting && core_ready_seen && ack_seen && !ack_error && request_teardown) begin
        teardown_started <= 1'b1;
      end else if (phase_busy || !core_ready_seen) begin
        teardown_started <= 1'b0;
      end

      if (waiting) begin
        if (!core_ready_seen) begin
          request     <= 1'b0;
          waiting     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (ack_seen) begin
          request     <= 1'b0;
          waiting     <= 1'b0;
          apb_pready  <= 1'b1;
          // The core holds ack_error stable while ack is high.
          apb_pslverr <= ack_error;
        end
      end
    end
  end

endmodule
