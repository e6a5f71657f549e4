// Packet engine unit test

`timescale 1ns/1ps

module host_packet_tb;

  localparam int LANES = 8;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic in_fifo_valid;
  logic [7:0] in_fifo_data;
  logic in_fifo_sop;
  logic in_fifo_lost;
  logic in_fifo_pop;
  logic sym_push;
  logic [4:0] sym_code0;
  logic [4:0] sym_code1;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic reg_wen;
  logic [15:0] reg_rdata;
  logic cancel_pending = 1'b0;
  logic ev_packet_error;
  logic ev_in_overflow;
  logic coef_valid;
  logic coef_write;
  logic [7:0] coef_word;
  logic [3:0] coef_lane;
  logic [31:0] coef_wdata;
  logic coef_ready;
  logic coef_rvalid = 1'b0;
  logic [31:0] coef_rdata = '0;
  logic coef_queue_empty;
  logic reply_valid;
  logic reply_long;
  logic [55:0] reply_bytes;
  logic reply_ready;

  always #3.759 core_clk = ~core_clk;

  packet_engine #(
    .LANES(LANES)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_fifo_valid(in_fifo_valid),
    .in_fifo_data(in_fifo_data),
    .in_fifo_sop(in_fifo_sop),
    .in_fifo_lost(in_fifo_lost),
    .in_fifo_pop(in_fifo_pop),
    .sym_push(sym_push),
    .sym_code0(sym_code0),
    .sym_code1(sym_code1),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wen(reg_wen),
    .reg_rdata(reg_rdata),
    .cancel_pending(cancel_pending),
    .ev_packet_error(ev_packet_error),
    .ev_in_overflow(ev_in_overflow),
    .coef_valid(coef_valid),
    .coef_write(coef_write),
    .coef_word(coef_word),
    .coef_lane(coef_lane),
    .coef_wdata(coef_wdata),
    .coef_ready(coef_ready),
    .coef_rvalid(coef_rvalid),
    .coef_rdata(coef_rdata),
    .coef_queue_empty(coef_queue_empty),
    .reply_valid(reply_valid),
    .reply_long(reply_long),
    .reply_bytes(reply_bytes),
    .reply_ready(reply_ready)
  );

  // Input bytes as {lost, sop, data}
  logic [9:0] stream [$];
  int gap_percent = 0;
  logic feed_gap = 1'b0;

  assign in_fifo_valid = stream.size() != 0 && !feed_gap;
  assign in_fifo_data = stream.size() != 0 ? stream[0][7:0] : 8'h00;
  assign in_fifo_sop = stream.size() != 0 ? stream[0][8] : 1'b0;
  assign in_fifo_lost = stream.size() != 0 ? stream[0][9] : 1'b0;

  // Pop after the edge, so that the engine samples the byte first
  always @(posedge core_clk) begin
    logic popped;
    popped = in_fifo_pop;
    if (popped && !in_fifo_valid) begin
      $display("ERROR pop with no byte waiting");
      errors++;
    end
    #0.5;
    if (popped && stream.size() != 0) begin
      void'(stream.pop_front());
    end
    feed_gap <= $urandom_range(99) < gap_percent;
  end

  // Register read data is a fixed function of the address
  function automatic logic [15:0] reg_value(input logic [7:0] address);
    return {address ^ 8'h5A, ~address};
  endfunction

  assign reg_rdata = reg_value(reg_addr);

  // Coefficient port model with its own store
  logic [31:0] coef_store [256][16];
  int ready_percent = 100;
  int reply_percent = 100;
  logic ready_draw = 1'b1;
  logic reply_draw = 1'b1;
  int read_delay = -1;

  assign coef_ready = coef_valid && ready_draw;
  assign reply_ready = reply_valid && reply_draw;

  // Expected and seen actions
  logic [9:0] expected_symbols [$];
  logic [23:0] expected_writes [$];
  logic [44:0] expected_coef [$];
  logic [56:0] expected_replies [$];
  int expected_errors = 0;
  int expected_lost = 0;
  int seen_errors = 0;
  int seen_lost = 0;
  int seen_symbols = 0;
  int symbols_before = 0;
  int errors_before = 0;
  int seen_replies = 0;
  int seen_accesses = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    if (sym_push) begin
      seen_symbols++;
      if (expected_symbols.size() == 0) begin
        $display("ERROR unexpected symbols %h %h", sym_code0, sym_code1);
        errors++;
      end else begin
        if ({sym_code0, sym_code1} != expected_symbols[0]) begin
          $display("ERROR symbols %h %h, expected %h", sym_code0, sym_code1, expected_symbols[0]);
          errors++;
        end
        void'(expected_symbols.pop_front());
      end
    end
    if (reg_wen) begin
      if (expected_writes.size() == 0 || {reg_addr, reg_wdata} != expected_writes[0]) begin
        $display("ERROR register write %h %h unexpected", reg_addr, reg_wdata);
        errors++;
      end
      if (expected_writes.size() != 0) begin
        void'(expected_writes.pop_front());
      end
    end
    if (coef_ready) begin
      seen_accesses++;
      if (expected_coef.size() == 0) begin
        $display("ERROR unexpected coefficient access");
        errors++;
      end else begin
        if (coef_write && {1'b1, coef_word, coef_lane, coef_wdata} != expected_coef[0]) begin
          $display("ERROR coefficient write %h %h %h, expected %h", coef_word, coef_lane, coef_wdata, expected_coef[0]);
          errors++;
        end
        if (!coef_write && {1'b0, coef_word, coef_lane, 32'h0} != expected_coef[0]) begin
          $display("ERROR coefficient read %h %h, expected %h", coef_word, coef_lane, expected_coef[0]);
          errors++;
        end
        void'(expected_coef.pop_front());
      end
      if (coef_write) begin
        coef_store[coef_word][coef_lane] <= coef_wdata;
      end else begin
        read_delay <= 1 + $urandom_range(5);
        coef_rdata <= coef_store[coef_word][coef_lane];
      end
    end
    if (reply_ready) begin
      seen_replies++;
      if (expected_replies.size() == 0 || {reply_long, reply_bytes} != expected_replies[0]) begin
        $display("ERROR reply %0d %h unexpected", reply_long, reply_bytes);
        errors++;
      end
      if (expected_replies.size() != 0) begin
        void'(expected_replies.pop_front());
      end
    end
    if (ev_packet_error) begin
      seen_errors++;
    end
    if (ev_in_overflow) begin
      seen_lost++;
    end
    #0.5;
    ready_draw <= $urandom_range(99) < ready_percent;
    reply_draw <= $urandom_range(99) < reply_percent;
    coef_rvalid <= read_delay == 0;
    if (read_delay >= 0) begin
      read_delay <= read_delay - 1;
    end
  end

  // Reference parser, fed with every byte sent
  logic [31:0] model_store [256][16];
  logic model_in_packet = 1'b0;
  logic model_dropping = 1'b0;
  logic [7:0] model_bytes [$];

  function automatic int packet_length(input logic [7:0] kind);
    case (kind)
      8'h01: return 3;
      8'h02: return 4;
      8'h03: return 2;
      8'h04: return 7;
      default: return 3;
    endcase
  endfunction

  task automatic model_complete();
    logic [7:0] word;
    logic [7:0] lane;
    case (model_bytes[0])
      8'h01: expected_symbols.push_back({model_bytes[1][4:0], model_bytes[2][4:0]});
      8'h02: expected_writes.push_back({model_bytes[1], model_bytes[2], model_bytes[3]});
      8'h03: expected_replies.push_back({1'b0, 8'h82, model_bytes[1], reg_value(model_bytes[1]), 24'h0});
      default: begin
        word = model_bytes[1];
        lane = model_bytes[2];
        if (lane >= 8'(LANES)) begin
          expected_errors++;
        end else if (model_bytes[0] == 8'h04) begin
          expected_coef.push_back({1'b1, word, lane[3:0], model_bytes[3], model_bytes[4], model_bytes[5], model_bytes[6]});
          model_store[word][lane[3:0]] = {model_bytes[3], model_bytes[4], model_bytes[5], model_bytes[6]};
        end else begin
          expected_coef.push_back({1'b0, word, lane[3:0], 32'h0});
          expected_replies.push_back({1'b1, 8'h83, word, lane, model_store[word][lane[3:0]]});
        end
      end
    endcase
  endtask

  task automatic model_byte(input logic sop, input logic [7:0] data);
    if (sop) begin
      if (model_in_packet) begin
        expected_errors++;
      end
      model_bytes.delete();
      model_bytes.push_back(data);
      model_in_packet = data >= 8'h01 && data <= 8'h05;
      model_dropping = !model_in_packet;
      if (!model_in_packet) begin
        expected_errors++;
      end
    end else if (model_in_packet) begin
      model_bytes.push_back(data);
      if (model_bytes.size() == packet_length(model_bytes[0])) begin
        model_complete();
        model_in_packet = 1'b0;
      end
    end else if (!model_dropping) begin
      expected_errors++;
      model_dropping = 1'b1;
    end
  endtask

  // Send one byte, now and then marked as following lost bytes
  task automatic put(input logic sop, input logic [7:0] data);
    logic lost;
    lost = $urandom_range(99) < 3;
    if (lost) begin
      expected_lost++;
    end
    stream.push_back({lost, sop, data});
    model_byte(sop, data);
  endtask

  // Packets
  task automatic send_symbols(input logic [7:0] code0, input logic [7:0] code1);
    put(1'b1, 8'h01);
    put(1'b0, code0);
    put(1'b0, code1);
  endtask

  task automatic send_reg_write(input logic [7:0] address, input logic [15:0] data);
    put(1'b1, 8'h02);
    put(1'b0, address);
    put(1'b0, data[15:8]);
    put(1'b0, data[7:0]);
  endtask

  task automatic send_reg_read(input logic [7:0] address);
    put(1'b1, 8'h03);
    put(1'b0, address);
  endtask

  task automatic send_coef_write(input logic [7:0] word, input logic [7:0] lane, input logic [31:0] data);
    put(1'b1, 8'h04);
    put(1'b0, word);
    put(1'b0, lane);
    put(1'b0, data[31:24]);
    put(1'b0, data[23:16]);
    put(1'b0, data[15:8]);
    put(1'b0, data[7:0]);
  endtask

  task automatic send_coef_read(input logic [7:0] word, input logic [7:0] lane);
    put(1'b1, 8'h05);
    put(1'b0, word);
    put(1'b0, lane);
  endtask

  // Malformed input
  task automatic send_truncated();
    int kind;
    kind = 1 + $urandom_range(4);
    put(1'b1, 8'(kind));
    repeat ($urandom_range(packet_length(8'(kind)) - 2)) put(1'b0, 8'($urandom));
  endtask

  task automatic send_unknown();
    logic [7:0] kind;
    kind = 8'($urandom);
    if (kind >= 8'h01 && kind <= 8'h05) begin
      kind = 8'h80 | kind;
    end
    put(1'b1, kind);
    repeat ($urandom_range(3)) put(1'b0, 8'($urandom));
  endtask

  task automatic send_stray();
    repeat (1 + $urandom_range(3)) put(1'b0, 8'($urandom));
  endtask

  task automatic wait_idle(input int limit);
    int count;
    count = 0;
    while ((stream.size() != 0 || expected_coef.size() != 0 || expected_replies.size() != 0 || reply_valid) && count < limit) begin
      @(posedge core_clk);
      count++;
    end
    repeat (10) @(posedge core_clk);
    #1;
  endtask

  task automatic check_step(input string step);
    if (stream.size() != 0 || expected_symbols.size() != 0 || expected_writes.size() != 0
        || expected_coef.size() != 0 || expected_replies.size() != 0) begin
      $display("ERROR %s: left over: %0d bytes, %0d symbols, %0d writes, %0d coefficient accesses, %0d replies",
               step, stream.size(), expected_symbols.size(), expected_writes.size(), expected_coef.size(), expected_replies.size());
      errors++;
    end
    if (seen_errors != expected_errors || seen_lost != expected_lost) begin
      $display("ERROR %s: %0d packet errors (expected %0d), %0d lost marks (expected %0d)",
               step, seen_errors, expected_errors, seen_lost, expected_lost);
      errors++;
    end
  endtask

  initial begin
    for (int word = 0; word < 256; word++) begin
      for (int lane = 0; lane < 16; lane++) begin
        coef_store[word][lane] = 32'(word * 16 + lane);
        model_store[word][lane] = 32'(word * 16 + lane);
      end
    end

    $display("host_packet_tb: reset");
    repeat (5) @(posedge core_clk);
    #1 core_rst_n = 1'b1;

    // One of each packet
    $display("host_packet_tb: one packet of each type");
    send_symbols(8'hE3, 8'h1F);
    send_reg_write(8'h02, 16'hA55A);
    send_reg_read(8'h00);
    send_coef_write(8'd79, 8'd7, 32'h80000001);
    send_coef_read(8'd79, 8'd7);
    send_coef_read(8'd3, 8'd2);
    wait_idle(500);
    check_step("each type");

    // Each drop rule
    $display("host_packet_tb: drop rules");
    send_unknown();
    send_symbols(8'h00, 8'h10);
    send_truncated();
    send_reg_read(8'h13);
    send_stray();
    send_coef_write(8'd5, 8'd8, 32'h12345678);
    send_coef_read(8'd5, 8'd255);
    send_reg_write(8'h05, 16'h003F);
    wait_idle(500);
    check_step("drop rules");

    // A start byte that cuts a packet short and has an unknown type counts twice
    $display("host_packet_tb: two drops on one byte");
    errors_before = seen_errors;
    put(1'b1, 8'h02);
    put(1'b0, 8'h01);
    put(1'b1, 8'h00);
    put(1'b0, 8'h00);
    send_symbols(8'h05, 8'h06);
    wait_idle(500);
    check_step("two drops");
    if (seen_errors != errors_before + 2) begin
      $display("ERROR two drops on one byte gave %0d events", seen_errors - errors_before);
      errors++;
    end

    // A waiting reply stops decoding
    $display("host_packet_tb: reply stall");
    reply_percent = 0;
    symbols_before = seen_symbols;
    send_reg_read(8'h04);
    send_symbols(8'h01, 8'h02);
    repeat (60) @(posedge core_clk);
    if (seen_symbols != symbols_before) begin
      $display("ERROR packet decoded while a reply was waiting");
      errors++;
    end
    reply_percent = 100;
    wait_idle(500);
    check_step("reply stall");

    // A full write queue stops decoding
    $display("host_packet_tb: queue full");
    ready_percent = 0;
    symbols_before = seen_symbols;
    for (int i = 0; i < 9; i++) begin
      send_coef_write(8'(i), 8'(i % 8), 32'($urandom));
    end
    send_symbols(8'h07, 8'h08);
    repeat (80) @(posedge core_clk);
    if (seen_symbols != symbols_before || coef_queue_empty) begin
      $display("ERROR decoded past a full write queue");
      errors++;
    end
    ready_percent = 100;
    wait_idle(500);
    check_step("queue full");

    // The pending canceler reset stops decoding
    $display("host_packet_tb: canceler reset hold");
    cancel_pending = 1'b1;
    symbols_before = seen_symbols;
    send_symbols(8'h09, 8'h0A);
    repeat (60) @(posedge core_clk);
    if (seen_symbols != symbols_before) begin
      $display("ERROR decoded while the canceler reset was pending");
      errors++;
    end
    cancel_pending = 1'b0;
    wait_idle(500);
    check_step("canceler reset hold");

    // Random traffic with gaps and slow ports
    for (int round = 0; round < 8; round++) begin
      $display("host_packet_tb: random round %0d", round);
      gap_percent = $urandom_range(60);
      ready_percent = 10 + $urandom_range(90);
      reply_percent = 10 + $urandom_range(90);
      for (int i = 0; i < 200; i++) begin
        case ($urandom_range(9))
          0: send_reg_write(8'($urandom_range(31)), 16'($urandom));
          1: send_reg_read(8'($urandom_range(31)));
          2: send_coef_write(8'($urandom_range(15)), 8'($urandom_range(9)), 32'($urandom));
          3: send_coef_read(8'($urandom_range(15)), 8'($urandom_range(9)));
          4: send_truncated();
          5: send_unknown();
          6: send_stray();
          default: send_symbols(8'($urandom), 8'($urandom));
        endcase
      end
      send_symbols(8'h00, 8'h00);
      wait_idle(40000);
      check_step("random");
    end

    $display("host_packet_tb: %0d symbol pairs, %0d coefficient accesses, %0d replies, %0d packet errors",
             seen_symbols, seen_accesses, seen_replies, seen_errors);
    if (errors == 0) begin
      $display("PASS host_packet_tb");
    end else begin
      $display("FAIL host_packet_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
