// Symbol transmit and tick

module transmit (
  input  logic clk,
  input  logic core_rst_n,
  input  logic strobe_enable,
  input  logic sym_push,
  input  logic [4:0] sym_code0,
  input  logic [4:0] sym_code1,
  input  logic afe0_rx_strobe,
  output logic [4:0] afe0_tx_code,
  output logic afe0_tx_strobe,
  output logic [4:0] afe1_tx_code,
  output logic afe1_tx_strobe,
  output logic tick,
  output logic [5:0] sym_level0,
  output logic [5:0] sym_level1,
  output logic tx_idle,
  output logic tx_empty,
  output logic [4:0] tx_level,
  output logic ev_gap,
  output logic ev_tx_overflow,
  output logic ev_tx_underrun
);

  localparam int DEPTH = 16;
  localparam logic [6:0] TICK_SPACING = 7'd93;
  localparam logic [4:0] IDLE_CODE = 5'd16;

  logic [9:0] entries [DEPTH];
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [4:0] level;
  logic full;
  logic empty;
  logic push;
  logic pop;
  logic strobe_q;
  logic [6:0] since_tick;
  logic spaced;
  logic [4:0] code0;
  logic [4:0] code1;

  // Tick and gap check. They run on through a canceler reset, so that no
  // strobe is lost to it and the spacing counts from the last tick.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= afe0_rx_strobe && strobe_enable;
    end
  end

  // Keep the spacing test in a register of its own, so that the tick is the
  // AND of two flops. The tick drives the pass sequencer and history across the core.
  assign tick = strobe_q && spaced;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since_tick <= TICK_SPACING;
      spaced <= 1'b1;
    end else if (tick) begin
      since_tick <= 7'd1;
      spaced <= 1'b0;
    end else if (!spaced) begin
      since_tick <= since_tick + 7'd1;
      spaced <= since_tick == TICK_SPACING - 7'd1;
    end
  end

  // Transmit FIFO
  assign full = level == 5'(DEPTH);
  assign empty = level == 5'd0;
  assign push = sym_push && !full;
  assign pop = tick && !empty;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= {sym_code1, sym_code0};
    end
  end

  // The FIFO keeps its contents through a canceler reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      level <= 5'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      if (push && !pop) begin
        level <= level + 5'd1;
      end else if (pop && !push) begin
        level <= level - 5'd1;
      end
    end
  end

  assign tx_level = level;
  assign tx_empty = empty;

  // Codes of this tick
  assign code0 = pop ? entries[read_ptr][4:0] : IDLE_CODE;
  assign code1 = pop ? entries[read_ptr][9:5] : IDLE_CODE;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      afe0_tx_code <= IDLE_CODE;
      afe1_tx_code <= IDLE_CODE;
      afe0_tx_strobe <= 1'b0;
      afe1_tx_strobe <= 1'b0;
      tx_idle <= 1'b0;
    end else begin
      afe0_tx_strobe <= tick;
      afe1_tx_strobe <= tick;
      if (tick) begin
        afe0_tx_code <= code0;
        afe1_tx_code <= code1;
        tx_idle <= !pop;
      end
    end
  end

  // Level 2c - 31 is c - 16 with a one appended.
  always_ff @(posedge clk) begin
    if (tick) begin
      sym_level0 <= {~code0[4], code0[3:0], 1'b1};
      sym_level1 <= {~code1[4], code1[3:0], 1'b1};
    end
  end

  // Events
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_gap <= 1'b0;
      ev_tx_overflow <= 1'b0;
      ev_tx_underrun <= 1'b0;
    end else begin
      ev_gap <= strobe_q && !spaced;
      ev_tx_overflow <= sym_push && full;
      ev_tx_underrun <= tick && empty;
    end
  end

endmodule
