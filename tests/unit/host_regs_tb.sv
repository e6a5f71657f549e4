// Register file unit test

`timescale 1ns/1ps

module host_regs_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_wen = 1'b0;
  logic reg_ren = 1'b0;
  logic [15:0] reg_rdata;
  logic cancel_pending;
  logic cancel_start = 1'b0;
  logic reset_running = 1'b0;
  logic cancel_hold;
  logic clear_busy = 1'b1;
  logic pass_running = 1'b0;
  logic [4:0] tx_level = '0;
  logic pass_done = 1'b0;
  logic [7:0] pass_cycles = '0;
  logic [7:0] loop_cycles = '0;
  logic [5:0] events = '0;
  logic [31:0] dc0 = 32'h89AB_CDEF;
  logic [31:0] dc1 = 32'h0123_4567;
  logic adapt_en;
  logic dc_en;
  logic [3:0] step0;
  logic [3:0] step1;
  logic [3:0] dcstep0;
  logic [3:0] dcstep1;
  logic irq_level;

  int errors = 0;

  always #3.759 core_clk = ~core_clk;

  // Hold as reset_ctrl makes it
  assign cancel_hold = cancel_pending || reset_running;

  reg_file #(
    .LANES(8)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wen(reg_wen),
    .reg_ren(reg_ren),
    .reg_rdata(reg_rdata),
    .cancel_pending(cancel_pending),
    .cancel_start(cancel_start),
    .cancel_hold(cancel_hold),
    .clear_busy(clear_busy),
    .pass_running(pass_running),
    .tx_level(tx_level),
    .pass_done(pass_done),
    .pass_cycles(pass_cycles),
    .loop_cycles(loop_cycles),
    .ev_gap(events[0]),
    .ev_tx_overflow(events[1]),
    .ev_tx_underrun(events[2]),
    .ev_in_overflow(events[3]),
    .ev_out_overflow(events[4]),
    .ev_packet_error(events[5]),
    .dc0(dc0),
    .dc1(dc1),
    .adapt_en(adapt_en),
    .dc_en(dc_en),
    .step0(step0),
    .step1(step1),
    .dcstep0(dcstep0),
    .dcstep1(dcstep1),
    .irq_level(irq_level)
  );

  // Drive inputs just after an edge
  task automatic tick();
    @(posedge core_clk);
    #1;
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    reg_addr = address;
    reg_wdata = data;
    reg_wen = 1'b1;
    tick();
    reg_wen = 1'b0;
  endtask

  // Read with the strobe that captures a DC offset's low half
  task automatic read_strobe(input logic [7:0] address);
    reg_addr = address;
    reg_ren = 1'b1;
    tick();
    reg_ren = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] value, input string what);
    reg_addr = address;
    #1;
    if (reg_rdata !== value) begin
      $display("ERROR %s: address %h reads %h, expected %h", what, address, reg_rdata, value);
      errors++;
    end
  endtask

  task automatic pulse_events(input logic [5:0] which);
    events = which;
    tick();
    events = '0;
  endtask

  initial begin
    $display("host_regs_tb: reset values");
    repeat (3) tick();
    core_rst_n = 1'b1;
    tick();
    expect_read(8'h00, 16'hEC08, "ID");
    expect_read(8'h01, 16'h0000, "CONTROL");
    expect_read(8'h02, 16'h0000, "STEP");
    expect_read(8'h03, 16'h0001, "STATUS");
    for (int address = 4; address <= 15; address++) begin
      expect_read(8'(address), 16'h0000, "reset");
    end
    expect_read(8'h11, 16'h0000, "DC0_LO before a DC0_HI read");
    expect_read(8'h13, 16'h0000, "DC1_LO before a DC1_HI read");
    expect_read(8'h10, 16'h89AB, "DC0_HI");
    read_strobe(8'h10);
    dc0 = 32'h89AC_0001;
    expect_read(8'h11, 16'hCDEF, "DC0_LO captured by DC0_HI");
    expect_read(8'h13, 16'h0000, "DC1_LO after a DC0_HI read");
    expect_read(8'h12, 16'h0123, "DC1_HI");
    read_strobe(8'h12);
    read_strobe(8'h11);
    expect_read(8'h13, 16'h4567, "DC1_LO captured by DC1_HI");
    expect_read(8'h11, 16'hCDEF, "DC0_LO after other reads");

    $display("host_regs_tb: read and write");
    write(8'h01, 16'hFFFF);
    expect_read(8'h01, 16'h0103, "CONTROL");
    if (!adapt_en || !dc_en || !cancel_pending) begin
      $display("ERROR CONTROL outputs %0d %0d %0d", adapt_en, dc_en, cancel_pending);
      errors++;
    end
    write(8'h02, 16'hA5C3);
    expect_read(8'h02, 16'hA5C3, "STEP");
    if ({dcstep1, dcstep0, step1, step0} != 16'hA5C3) begin
      $display("ERROR STEP outputs %h %h %h %h", dcstep1, dcstep0, step1, step0);
      errors++;
    end
    write(8'h05, 16'hFFFF);
    expect_read(8'h05, 16'h003F, "IRQ_ENABLE");
    write(8'h00, 16'h1234);
    expect_read(8'h00, 16'hEC08, "ID after write");
    write(8'h0E, 16'h1234);
    expect_read(8'h0E, 16'h0000, "unlisted");
    expect_read(8'hFF, 16'h0000, "unlisted");
    clear_busy = 1'b0;
    pass_running = 1'b1;
    tx_level = 5'd16;
    expect_read(8'h03, 16'h1002, "STATUS");

    $display("host_regs_tb: canceler reset command");
    write(8'h01, 16'h0003);
    if (!cancel_pending) begin
      $display("ERROR a write of 0 cleared CANCEL_RESET");
      errors++;
    end
    reset_running = 1'b1;
    cancel_start = 1'b1;
    tick();
    cancel_start = 1'b0;
    if (cancel_pending) begin
      $display("ERROR the command stayed pending after its start");
      errors++;
    end
    expect_read(8'h01, 16'h0103, "CONTROL in the clear");
    reset_running = 1'b0;
    expect_read(8'h01, 16'h0003, "CONTROL after done");
    write(8'h01, 16'h0100);
    cancel_start = 1'b1;
    tick();
    cancel_start = 1'b0;
    if (cancel_pending) begin
      $display("ERROR a start in the cycle after the command's write left it pending");
      errors++;
    end
    test_mode = 1'b1;
    write(8'h01, 16'h0100);
    expect_read(8'h01, 16'h0000, "CONTROL in test mode");
    test_mode = 1'b0;

    $display("host_regs_tb: interrupt status");
    pulse_events(6'b101010);
    expect_read(8'h04, 16'h002A, "IRQ_STATUS set");
    if (!irq_level) begin
      $display("ERROR irq_level did not rise with the status bits");
      errors++;
    end
    write(8'h04, 16'h0002);
    expect_read(8'h04, 16'h0028, "IRQ_STATUS after clear");
    write(8'h05, 16'h0002);
    if (irq_level) begin
      $display("ERROR irq_level did not fall with the enable bits");
      errors++;
    end
    write(8'h05, 16'h003F);

    // A clearing write meeting a new event keeps the bit
    reg_addr = 8'h04;
    reg_wdata = 16'h003F;
    reg_wen = 1'b1;
    events = 6'b001000;
    tick();
    reg_wen = 1'b0;
    events = '0;
    expect_read(8'h04, 16'h0008, "IRQ_STATUS set wins");
    write(8'h04, 16'h0008);
    expect_read(8'h04, 16'h0000, "IRQ_STATUS cleared");
    tick();
    if (irq_level) begin
      $display("ERROR irq_level high with no bit set");
      errors++;
    end
    write(8'h05, 16'h0001);
    pulse_events(6'b000010);
    tick();
    if (irq_level) begin
      $display("ERROR irq_level high for a disabled bit");
      errors++;
    end
    write(8'h04, 16'h003F);
    expect_read(8'h0C, 16'h0000, "OUT_OVERFLOWS");
    expect_read(8'h08, 16'h0000, "GAP_ERRORS");
    expect_read(8'h09, 16'h0002, "TX_OVERFLOWS");
    expect_read(8'h0A, 16'h0000, "TX_UNDERRUNS");
    expect_read(8'h0B, 16'h0002, "IN_OVERFLOWS");
    expect_read(8'h0D, 16'h0001, "PKT_ERRORS");

    $display("host_regs_tb: counters");
    for (int i = 0; i < 6; i++) begin
      repeat (i + 1) pulse_events(6'(1 << i));
    end
    expect_read(8'h08, 16'h0001, "GAP_ERRORS");
    expect_read(8'h09, 16'h0004, "TX_OVERFLOWS");
    expect_read(8'h0A, 16'h0003, "TX_UNDERRUNS");
    expect_read(8'h0B, 16'h0006, "IN_OVERFLOWS");
    expect_read(8'h0C, 16'h0005, "OUT_OVERFLOWS");
    expect_read(8'h0D, 16'h0007, "PKT_ERRORS");
    $display("host_regs_tb: saturation");
    events = 6'b111111;
    repeat (65540) tick();
    events = '0;
    tick();
    for (int address = 8; address <= 13; address++) begin
      expect_read(8'(address), 16'hFFFF, "saturated counter");
    end
    expect_read(8'h04, 16'h003F, "IRQ_STATUS after saturation");

    $display("host_regs_tb: largest pass and loop counts");
    pass_cycles = 8'd90;
    loop_cycles = 8'd8;
    pass_done = 1'b1;
    tick();
    pass_cycles = 8'd92;
    loop_cycles = 8'd6;
    tick();
    pass_cycles = 8'd91;
    loop_cycles = 8'd10;
    tick();
    pass_done = 1'b0;
    pass_cycles = 8'd200;
    loop_cycles = 8'd200;
    tick();
    expect_read(8'h06, 16'd92, "PASS_CYCLES");
    expect_read(8'h07, 16'd10, "LOOP_CYCLES");

    $display("host_regs_tb: chip reset");
    core_rst_n = 1'b0;
    tick();
    core_rst_n = 1'b1;
    tick();
    expect_read(8'h06, 16'h0000, "PASS_CYCLES after reset");
    expect_read(8'h0D, 16'h0000, "PKT_ERRORS after reset");
    expect_read(8'h05, 16'h0000, "IRQ_ENABLE after reset");

    if (errors == 0) begin
      $display("PASS host_regs_tb");
    end else begin
      $display("FAIL host_regs_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
