// Register file

module reg_file #(
  parameter int LANES = 8
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic [7:0] reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic reg_wen,
  input  logic reg_ren,
  output logic [15:0] reg_rdata,
  output logic cancel_pending,
  input  logic cancel_start,
  input  logic cancel_hold,
  input  logic clear_busy,
  input  logic pass_running,
  input  logic [4:0] tx_level,
  input  logic pass_done,
  input  logic [7:0] pass_cycles,
  input  logic [7:0] loop_cycles,
  input  logic ev_gap,
  input  logic ev_tx_overflow,
  input  logic ev_tx_underrun,
  input  logic ev_in_overflow,
  input  logic ev_out_overflow,
  input  logic ev_packet_error,
  input  logic [31:0] dc0,
  input  logic [31:0] dc1,
  output logic adapt_en,
  output logic dc_en,
  output logic [3:0] step0,
  output logic [3:0] step1,
  output logic [3:0] dcstep0,
  output logic [3:0] dcstep1,
  output logic irq_level
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STEP = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h05;
  localparam logic [7:0] ADDR_PASS_CYCLES = 8'h06;
  localparam logic [7:0] ADDR_LOOP_CYCLES = 8'h07;
  localparam logic [7:0] ADDR_GAP_ERRORS = 8'h08;
  localparam logic [7:0] ADDR_TX_OVERFLOWS = 8'h09;
  localparam logic [7:0] ADDR_TX_UNDERRUNS = 8'h0A;
  localparam logic [7:0] ADDR_IN_OVERFLOWS = 8'h0B;
  localparam logic [7:0] ADDR_OUT_OVERFLOWS = 8'h0C;
  localparam logic [7:0] ADDR_PKT_ERRORS = 8'h0D;
  localparam logic [7:0] ADDR_DC0_HI = 8'h10;
  localparam logic [7:0] ADDR_DC0_LO = 8'h11;
  localparam logic [7:0] ADDR_DC1_HI = 8'h12;
  localparam logic [7:0] ADDR_DC1_LO = 8'h13;
  localparam logic [15:0] CHIP_ID = {8'hEC, 8'(LANES)};

  logic [15:0] step;
  logic [5:0] events;
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_status_next;
  logic [5:0] irq_enable_next;
  logic [7:0] pass_cycles_max;
  logic [7:0] loop_cycles_max;
  logic [15:0] event_count [6];
  logic [15:0] dc0_low;
  logic [15:0] dc1_low;

  // Control and step
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adapt_en <= 1'b0;
      dc_en <= 1'b0;
      step <= 16'h0000;
    end else if (reg_wen) begin
      if (reg_addr == ADDR_CONTROL) begin
        adapt_en <= reg_wdata[0];
        dc_en <= reg_wdata[1];
      end
      if (reg_addr == ADDR_STEP) begin
        step <= reg_wdata;
      end
    end
  end

  assign step0 = step[3:0];
  assign step1 = step[7:4];
  assign dcstep0 = step[11:8];
  assign dcstep1 = step[15:12];

  // Canceler reset command, pending until the reset starts
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cancel_pending <= 1'b0;
    end else if (reg_wen && reg_addr == ADDR_CONTROL && reg_wdata[8] && !test_mode) begin
      cancel_pending <= 1'b1;
    end else if (cancel_start) begin
      cancel_pending <= 1'b0;
    end
  end

  // Interrupt status, where a new event wins over a clearing write
  assign events = {ev_packet_error, ev_out_overflow, ev_in_overflow, ev_tx_underrun, ev_tx_overflow, ev_gap};

  always_comb begin
    irq_status_next = events | irq_status;
    if (reg_wen && reg_addr == ADDR_IRQ_STATUS) begin
      irq_status_next = events | (irq_status & ~reg_wdata[5:0]);
    end
    irq_enable_next = irq_enable;
    if (reg_wen && reg_addr == ADDR_IRQ_ENABLE) begin
      irq_enable_next = reg_wdata[5:0];
    end
  end

  // Register the interrupt from the next state, so that it changes with the bits
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_status <= 6'd0;
      irq_enable <= 6'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_level <= |(irq_status_next & irq_enable_next);
    end
  end

  // Event counters, saturating
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 6; i++) begin
        event_count[i] <= 16'h0000;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (events[i] && event_count[i] != 16'hFFFF) begin
          event_count[i] <= event_count[i] + 16'd1;
        end
      end
    end
  end

  // Largest pass and loop counts
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_cycles_max <= 8'd0;
      loop_cycles_max <= 8'd0;
    end else if (pass_done) begin
      if (pass_cycles > pass_cycles_max) begin
        pass_cycles_max <= pass_cycles;
      end
      if (loop_cycles > loop_cycles_max) begin
        loop_cycles_max <= loop_cycles;
      end
    end
  end

  // Capture the low half of a DC offset when its high half is read, so that
  // the two reads give one value although the offset moves at every tick
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dc0_low <= 16'h0000;
      dc1_low <= 16'h0000;
    end else if (reg_ren) begin
      if (reg_addr == ADDR_DC0_HI) begin
        dc0_low <= dc0[15:0];
      end
      if (reg_addr == ADDR_DC1_HI) begin
        dc1_low <= dc1[15:0];
      end
    end
  end

  // Read data
  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = CHIP_ID;
      ADDR_CONTROL: reg_rdata = {7'd0, cancel_hold, 6'd0, dc_en, adapt_en};
      ADDR_STEP: reg_rdata = step;
      ADDR_STATUS: reg_rdata = {3'd0, tx_level, 6'd0, pass_running, clear_busy};
      ADDR_IRQ_STATUS: reg_rdata = {10'd0, irq_status};
      ADDR_IRQ_ENABLE: reg_rdata = {10'd0, irq_enable};
      ADDR_PASS_CYCLES: reg_rdata = {8'd0, pass_cycles_max};
      ADDR_LOOP_CYCLES: reg_rdata = {8'd0, loop_cycles_max};
      ADDR_GAP_ERRORS: reg_rdata = event_count[0];
      ADDR_TX_OVERFLOWS: reg_rdata = event_count[1];
      ADDR_TX_UNDERRUNS: reg_rdata = event_count[2];
      ADDR_IN_OVERFLOWS: reg_rdata = event_count[3];
      ADDR_OUT_OVERFLOWS: reg_rdata = event_count[4];
      ADDR_PKT_ERRORS: reg_rdata = event_count[5];
      ADDR_DC0_HI: reg_rdata = dc0[31:16];
      ADDR_DC0_LO: reg_rdata = dc0_low;
      ADDR_DC1_HI: reg_rdata = dc1[31:16];
      ADDR_DC1_LO: reg_rdata = dc1_low;
      default: reg_rdata = 16'h0000;
    endcase
  end

endmodule
