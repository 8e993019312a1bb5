// Core side of the command channel from the APB registers. After the slices
// have initialised, a request must first be seen low; a request then seen high
// is captured, checked, sent to all slices and acknowledged while it is still
// high, with the error bit stable under the acknowledge. A request that falls
// before the answer still completes in the slices but gets no acknowledge.
module atu_command_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        request,
  input  logic        request_teardown,
  input  logic [7:0]  request_tenant,
  input  logic [62:0] request_data,
  output logic        ack,
  output logic        ack_error,
  output logic        command_pending,
  output logic [1:0]  command_kind,
  output logic [7:0]  command_tenant,
  input  logic        command_issue,
  output logic [62:0] ctx_data,
  input  logic [7:0]  slice_cmd_done,
  input  logic        busy,
  input  logic        tenant_enabled,
  output logic        teardown_start,
  output logic        ctx_write_done
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    COLLECT,
    RESPOND
  } state_t;

  state_t     state;
  logic       request_seen;
  logic       wait_low;
  logic       lost;
  logic       accept;
  logic       refuse;
  logic       is_teardown;
  logic [7:0] cmd_done;
  logic [7:0] done_seen;
  logic       all_done;
  logic       command_clk;
  logic       ctx_clk;

  atu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The APB side holds kind, tenant and data stable while its request is
  // high, so they are sampled here without a synchronizer.
  assign accept = (state == IDLE) & ~ack & core_ready & ~wait_low & ~command_pending & request_seen;

  // Command capture
  atu_clock_gate u_command_gate (
    .clk          (clk),
    .enable       (accept),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command_kind   <= 2'd0;
      command_tenant <= 8'd0;
    end else begin
      command_kind   <= request_teardown ? 2'd2 : 2'd1;
      command_tenant <= request_tenant;
    end
  end

  atu_clock_gate u_ctx_gate (
    .clk          (clk),
    .enable       (accept & ~request_teardown),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctx_data <= request_data;
  end

  // Checks and completion
  assign is_teardown    = command_kind[1];
  assign refuse         = busy | (~is_teardown & tenant_enabled);
  assign all_done       = &(done_seen | cmd_done);
  assign teardown_start = (state == CHECK) & ~refuse & is_teardown;
  assign ctx_write_done = (state == COLLECT) & all_done;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      wait_low        <= 1'b1;
      lost            <= 1'b0;
      ack             <= 1'b0;
      ack_error       <= 1'b0;
      command_pending <= 1'b0;
      cmd_done        <= '0;
      done_seen       <= '0;
    end else begin
      cmd_done <= slice_cmd_done;

      if (core_ready && !request_seen) begin
        wait_low <= 1'b0;
      end

      if (command_issue) begin
        command_pending <= 1'b0;
      end

      if (state != IDLE && !request_seen) begin
        lost <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (!request_seen) begin
            ack <= 1'b0;
          end
          if (accept) begin
            lost  <= 1'b0;
            state <= CHECK;
          end
        end

        CHECK: begin
          ack_error <= refuse;
          if (refuse) begin
            state <= RESPOND;
          end else begin
            command_pending <= 1'b1;
            done_seen       <= '0;
            state           <= is_teardown ? RESPOND : COLLECT;
          end
        end

        COLLECT: begin
          done_seen <= done_seen | cmd_done;
          if (all_done) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          ack   <= request_seen & ~lost;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
