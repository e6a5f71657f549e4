// Host streams and reset control unit test

`timescale 1ns/1ps

module host_stream_tb;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n;
  logic host_rst_n;
  logic cancel_rst_n;
  logic cancel_start;
  logic cancel_hold;
  logic strobe_enable;
  logic cancel_pending = 1'b0;
  logic pass_running = 1'b0;
  logic host_write_pending = 1'b0;
  logic clear_busy = 1'b0;
  logic coef_queue_empty = 1'b1;

  logic [7:0] host_in_data = '0;
  logic host_in_valid = 1'b0;
  logic host_in_sop = 1'b0;
  logic in_fifo_pop;
  logic in_fifo_valid;
  logic [7:0] in_fifo_data;
  logic in_fifo_sop;
  logic in_fifo_lost;

  logic res_valid = 1'b0;
  logic [7:0] res_flags = '0;
  logic [15:0] res_e0 = '0;
  logic [15:0] res_e1 = '0;
  logic ev_out_overflow;
  logic reply_valid = 1'b0;
  logic reply_long = 1'b0;
  logic [55:0] reply_bytes = '0;
  logic reply_ready;
  logic irq_level = 1'b0;
  logic [7:0] host_out_data;
  logic host_out_valid;
  logic host_out_sop;
  logic irq;

  int errors = 0;

  always #3.759 core_clk = ~core_clk;
  always #10.0 host_clk = ~host_clk;

  reset_ctrl u_reset_ctrl (
    .core_clk(core_clk),
    .host_clk(host_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cancel_pending(cancel_pending),
    .pass_running(pass_running),
    .host_write_pending(host_write_pending),
    .coef_queue_empty(coef_queue_empty),
    .clear_busy(clear_busy),
    .core_rst_n(core_rst_n),
    .host_rst_n(host_rst_n),
    .cancel_rst_n(cancel_rst_n),
    .cancel_start(cancel_start),
    .cancel_hold(cancel_hold),
    .strobe_enable(strobe_enable)
  );

  host_rx u_host_rx (
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_sop(host_in_sop),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_fifo_pop(in_fifo_pop),
    .in_fifo_valid(in_fifo_valid),
    .in_fifo_data(in_fifo_data),
    .in_fifo_sop(in_fifo_sop),
    .in_fifo_lost(in_fifo_lost)
  );

  host_tx u_host_tx (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .res_valid(res_valid),
    .res_flags(res_flags),
    .res_e0(res_e0),
    .res_e1(res_e1),
    .ev_out_overflow(ev_out_overflow),
    .reply_valid(reply_valid),
    .reply_long(reply_long),
    .reply_bytes(reply_bytes),
    .reply_ready(reply_ready),
    .irq_level(irq_level),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_sop(host_out_sop),
    .irq(irq)
  );

  // Input stream: numbered bytes, with the number's low bits as data and a start on every eighth
  int sent_count = 0;
  int sent_index [$];
  int send_percent = 0;
  int pop_percent = 100;
  logic pop_draw = 1'b1;
  int last_read = -1;
  int bytes_read = 0;
  int lost_marks = 0;

  // Note the first byte offered after the host domain leaves reset
  logic resync = 1'b0;
  int first_index = -1;

  always @(posedge host_clk) begin
    #1;
    if (resync && host_rst_n && first_index < 0) begin
      first_index = sent_count;
    end
    host_in_valid <= 1'b0;
    host_in_sop <= 1'b0;
    if ($urandom_range(99) < send_percent) begin
      host_in_valid <= 1'b1;
      host_in_sop <= sent_count % 8 == 0;
      host_in_data <= 8'(sent_count);
      sent_count++;
    end
  end

  assign in_fifo_pop = in_fifo_valid && pop_draw;

  // A byte read must follow the last one, or carry the lost flag after a gap
  always @(posedge core_clk) begin
    if (in_fifo_pop) begin
      int expected;
      if (resync) begin
        if (first_index < 0 || in_fifo_data != 8'(first_index) || in_fifo_lost) begin
          $display("ERROR first byte after reset %h, expected %h", in_fifo_data, 8'(first_index));
          errors++;
        end
        last_read = int'(in_fifo_data) - 1;
        resync = 1'b0;
      end
      expected = last_read + 1;
      if (!in_fifo_lost && in_fifo_data != 8'(expected)) begin
        $display("ERROR input byte %h, expected %h", in_fifo_data, 8'(expected));
        errors++;
      end
      if (in_fifo_lost && in_fifo_data == 8'(expected)) begin
        $display("ERROR input byte %h marked lost with no gap", in_fifo_data);
        errors++;
      end
      if (in_fifo_sop != (in_fifo_data[2:0] == 3'd0)) begin
        $display("ERROR input start flag wrong on %h", in_fifo_data);
        errors++;
      end
      lost_marks += int'(in_fifo_lost);
      last_read = in_fifo_lost ? int'(in_fifo_data) : expected;
      bytes_read++;
    end
    #0.5;
    pop_draw <= $urandom_range(99) < pop_percent;
  end

  // Output stream checker
  logic [7:0] packet [$];
  logic [55:0] residual_sent [256];
  logic [56:0] replies_sent [$];
  int next_sequence = 0;
  int packets_seen = 0;
  int residuals_seen = 0;
  int replies_seen = 0;
  int drops_seen = 0;
  int drops_counted = 0;
  int drops_total = 0;

  task automatic check_packet();
    int length;
    logic [7:0] gap;
    if (packet.size() == 0) begin
      return;
    end
    packets_seen++;
    if (packet[0] == 8'h81) begin
      length = 7;
    end else if (packet[0] == 8'h82) begin
      length = 4;
    end else begin
      length = 7;
    end
    if (packet.size() != length) begin
      $display("ERROR packet of type %h has %0d bytes", packet[0], packet.size());
      errors++;
      return;
    end
    if (packet[0] == 8'h81) begin
      residuals_seen++;
      gap = packet[1] - 8'(next_sequence);
      drops_seen += int'(gap);
      if ({packet[0], packet[1], packet[2], packet[3], packet[4], packet[5], packet[6]} != residual_sent[packet[1]]) begin
        $display("ERROR residual packet %h %h %h %h %h %h %h", packet[0], packet[1], packet[2], packet[3], packet[4], packet[5], packet[6]);
        errors++;
      end
      next_sequence = int'(packet[1]) + 1;
    end else begin
      replies_seen++;
      if (replies_sent.size() == 0) begin
        $display("ERROR unexpected reply");
        errors++;
      end else begin
        if (packet[0] != replies_sent[0][55:48] || packet[1] != replies_sent[0][47:40] || packet[3] != replies_sent[0][31:24]) begin
          $display("ERROR reply %h %h %h, expected %h", packet[0], packet[1], packet[3], replies_sent[0]);
          errors++;
        end
        void'(replies_sent.pop_front());
      end
    end
  endtask

  always @(posedge host_clk) begin
    if (host_out_valid) begin
      if (host_out_sop) begin
        check_packet();
        packet.delete();
      end
      packet.push_back(host_out_data);
    end
  end

  always @(posedge core_clk) begin
    if (ev_out_overflow) begin
      drops_counted++;
      drops_total++;
    end
  end

  // Residual source: one pulse every residual_gap or residual_gap + 1 cycles
  int residual_gap = 0;
  int residual_wait = 0;
  int reply_percent = 0;

  always @(posedge core_clk) begin
    logic taken;
    taken = reply_ready;
    #0.5;
    res_valid <= 1'b0;
    if (residual_wait > 0) begin
      residual_wait--;
    end
    if (residual_gap != 0 && residual_wait == 0) begin
      residual_wait = residual_gap - 1 + $urandom_range(1);
      res_valid <= 1'b1;
      res_flags <= 8'($urandom);
      res_e0 <= 16'($urandom);
      res_e1 <= 16'($urandom);
    end
    if (taken || !core_rst_n) begin
      reply_valid <= 1'b0;
    end
    if ((taken || !reply_valid) && $urandom_range(99) < reply_percent) begin
      logic [55:0] bytes;
      logic long_reply;
      long_reply = $urandom_range(1) == 1;
      bytes = {long_reply ? 8'h83 : 8'h82, 8'($urandom), 8'($urandom), 8'($urandom), 24'($urandom)};
      if (!long_reply) begin
        bytes[23:0] = 24'h0;
      end
      reply_valid <= 1'b1;
      reply_long <= long_reply;
      reply_bytes <= bytes;
      replies_sent.push_back({long_reply, bytes});
    end
  end

  // Record what each residual packet must hold, by its sequence number
  int model_sequence = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      model_sequence = 0;
    end else if (res_valid) begin
      residual_sent[model_sequence[7:0]] = {8'h81, 8'(model_sequence), res_flags, res_e0, res_e1};
      model_sequence++;
    end
  end

  // Canceler reset timing
  int cancel_low_cycles = 0;
  int cancel_starts = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && !cancel_rst_n && !test_mode) begin
      cancel_low_cycles++;
    end
    if (cancel_start) begin
      cancel_starts++;
    end
  end

  // Clear the pending command as the register file does
  always @(posedge core_clk) begin
    if (cancel_start) begin
      cancel_pending <= 1'b0;
    end
  end

  task automatic run_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  task automatic settle(input string step);
    send_percent = 0;
    reply_percent = 0;
    residual_gap = 0;
    pop_percent = 100;
    run_core(600);
    check_packet();
    packet.delete();
    if (in_fifo_valid || host_out_valid || replies_sent.size() != 0 || reply_valid) begin
      $display("ERROR %s: streams not drained", step);
      errors++;
    end
    if (drops_seen != drops_counted) begin
      $display("ERROR %s: %0d residual packets missing, %0d counted", step, drops_seen, drops_counted);
      errors++;
    end
  endtask

  // Measure the interrupt delay in host cycles
  task automatic check_irq(input logic level);
    int cycles;
    @(posedge core_clk);
    #1;
    irq_level = level;
    cycles = 0;
    while (irq != level && cycles < 10) begin
      @(posedge host_clk);
      #1;
      cycles++;
    end
    if (cycles < 2 || cycles > 3) begin
      $display("ERROR irq followed irq_level after %0d host cycles", cycles);
      errors++;
    end
  endtask

  initial begin
    $display("host_stream_tb: reset");
    #(200.0);
    rst_n = 1'b1;
    run_core(10);

    $display("host_stream_tb: input stream at full rate");
    send_percent = 100;
    run_core(3000);
    settle("input stream");
    if (lost_marks != 0 || bytes_read != sent_count) begin
      $display("ERROR %0d bytes sent, %0d read, %0d lost marks", sent_count, bytes_read, lost_marks);
      errors++;
    end

    $display("host_stream_tb: input overflow");
    pop_percent = 0;
    send_percent = 100;
    run_core(1000);
    pop_percent = 100;
    run_core(100);
    pop_percent = 0;
    run_core(1000);
    pop_percent = 100;
    run_core(1000);
    settle("input overflow");
    if (lost_marks != 2) begin
      $display("ERROR %0d lost marks for two overflow runs", lost_marks);
      errors++;
    end

    $display("host_stream_tb: residuals at the symbol rate with replies");
    residual_gap = 93;
    reply_percent = 100;
    run_core(20000);
    settle("residuals and replies");
    if (drops_counted != 0 || residuals_seen < 150 || replies_seen < 500) begin
      $display("ERROR %0d drops, %0d residual packets, %0d replies", drops_counted, residuals_seen, replies_seen);
      errors++;
    end

    $display("host_stream_tb: residuals faster than the output drains");
    residual_gap = 10;
    reply_percent = 30;
    run_core(5000);
    settle("output overflow");
    if (drops_counted == 0) begin
      $display("ERROR no residual packet was dropped");
      errors++;
    end

    $display("host_stream_tb: interrupt");
    check_irq(1'b1);
    check_irq(1'b0);
    check_irq(1'b1);

    $display("host_stream_tb: canceler reset");
    cancel_low_cycles = 0;
    cancel_starts = 0;
    pass_running = 1'b1;
    cancel_pending = 1'b1;
    run_core(20);
    if (cancel_low_cycles != 0 || !cancel_hold) begin
      $display("ERROR canceler reset while a pass was running, or no hold");
      errors++;
    end
    pass_running = 1'b0;
    coef_queue_empty = 1'b0;
    run_core(20);
    if (cancel_low_cycles != 0) begin
      $display("ERROR canceler reset with queued writes");
      errors++;
    end
    coef_queue_empty = 1'b1;
    host_write_pending = 1'b1;
    run_core(5);
    if (cancel_low_cycles != 0) begin
      $display("ERROR canceler reset before a host write reached its bank");
      errors++;
    end

    // Start with a residual packet on its way, which must still be written
    residual_gap = 200;
    residual_wait = 0;
    run_core(2);
    residual_gap = 0;
    host_write_pending = 1'b0;
    run_core(4);
    if (cancel_starts != 1 || cancel_low_cycles != 2 || cancel_pending) begin
      $display("ERROR %0d starts, reset low for %0d cycles", cancel_starts, cancel_low_cycles);
      errors++;
    end
    clear_busy = 1'b1;
    run_core(40);

    // Start again from a command in the clear
    cancel_pending = 1'b1;
    run_core(4);
    if (cancel_starts != 2 || cancel_low_cycles != 4 || !cancel_hold) begin
      $display("ERROR command in the clear: %0d starts, reset low for %0d cycles", cancel_starts, cancel_low_cycles);
      errors++;
    end
    run_core(80);
    if (!cancel_hold) begin
      $display("ERROR hold dropped during the clear");
      errors++;
    end
    clear_busy = 1'b0;
    run_core(2);
    if (cancel_hold) begin
      $display("ERROR hold still high after the clear");
      errors++;
    end
    run_core(20);
    if (cancel_low_cycles != 4 || cancel_starts != 2) begin
      $display("ERROR canceler reset low for %0d cycles, %0d starts", cancel_low_cycles, cancel_starts);
      errors++;
    end
    test_mode = 1'b1;
    run_core(2);
    cancel_pending = 1'b1;
    run_core(20);
    if (!cancel_rst_n || !strobe_enable) begin
      $display("ERROR canceler reset in test mode, or strobes blocked");
      errors++;
    end
    cancel_pending = 1'b0;
    test_mode = 1'b0;
    settle("canceler reset");

    $display("host_stream_tb: chip reset in mid-traffic");
    send_percent = 70;
    residual_gap = 20;
    reply_percent = 50;
    run_core(1000);
    reply_percent = 0;
    residual_gap = 0;
    rst_n = 1'b0;
    #(1.0);
    if (core_rst_n || host_rst_n || cancel_rst_n) begin
      $display("ERROR reset not asserted at once");
      errors++;
    end
    #(200.0);
    replies_sent.delete();
    packet.delete();
    next_sequence = 0;
    drops_seen = 0;
    drops_counted = 0;
    send_percent = 100;
    resync = 1'b1;
    rst_n = 1'b1;
    residual_gap = 20;
    reply_percent = 50;
    run_core(2000);
    settle("chip reset");

    $display("host_stream_tb: %0d bytes in, %0d packets out (%0d residual, %0d replies), %0d residuals dropped",
             bytes_read, packets_seen, residuals_seen, replies_seen, drops_total);
    if (errors == 0) begin
      $display("PASS host_stream_tb");
    end else begin
      $display("FAIL host_stream_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
