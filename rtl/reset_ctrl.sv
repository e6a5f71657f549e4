// Reset control

module reset_ctrl (
  input  logic core_clk,
  input  logic host_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cancel_pending,
  input  logic pass_running,
  input  logic host_write_pending,
  input  logic coef_queue_empty,
  input  logic clear_busy,
  output logic core_rst_n,
  output logic host_rst_n,
  output logic cancel_rst_n,
  output logic cancel_start,
  output logic cancel_hold,
  output logic strobe_enable
);

  typedef enum logic [1:0] {
    CANCEL_IDLE,
    CANCEL_PULSE,
    CANCEL_WAIT_CLEAR,
    CANCEL_CLEARING
  } cancel_state_t;

  cancel_state_t cancel_state;
  logic cancel_reset_q;
  logic canceler_released;

  // Chip reset in each domain
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_host_reset_sync (
    .clk(host_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(host_rst_n)
  );

  // Start once the pass under way and the queued writes are in the banks.
  // A command in the reset or the clear of an earlier one starts them again.
  assign cancel_start = cancel_pending
                      && !pass_running
                      && !host_write_pending
                      && coef_queue_empty;

  // Pulse the canceler reset for two cycles, then wait out the clear
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cancel_state <= CANCEL_IDLE;
    end else if (cancel_start) begin
      cancel_state <= CANCEL_PULSE;
    end else begin
      case (cancel_state)
        CANCEL_PULSE: cancel_state <= CANCEL_WAIT_CLEAR;
        CANCEL_WAIT_CLEAR: begin
          if (clear_busy) begin
            cancel_state <= CANCEL_CLEARING;
          end
        end
        CANCEL_CLEARING: begin
          if (!clear_busy) begin
            cancel_state <= CANCEL_IDLE;
          end
        end
        default: cancel_state <= CANCEL_IDLE;
      endcase
    end
  end

  // Hold off passes from the command to the end of its clear
  assign cancel_hold = cancel_pending || cancel_state != CANCEL_IDLE;

  // Drive the canceler reset from a flop, low with the core reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cancel_reset_q <= 1'b0;
    end else begin
      cancel_reset_q <= !(cancel_start || cancel_state == CANCEL_PULSE);
    end
  end

  assign cancel_rst_n = test_mode ? core_rst_n : cancel_reset_q;

  // Take strobes from the canceler's release after a chip reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      canceler_released <= 1'b0;
    end else begin
      canceler_released <= 1'b1;
    end
  end

  assign strobe_enable = test_mode || canceler_released;

endmodule
