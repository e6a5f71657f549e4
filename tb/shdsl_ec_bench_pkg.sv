// Testbench sequences and checks for the echo canceler chip

`timescale 1ns/1ps

package shdsl_ec_bench_pkg;

  import canceler_model_pkg::residual_t;

  // Clock edges and the reset pin, shared with the bench top
  event host_edge;
  event core_edge;
  event reset_changed;

  class bench;

    localparam real HOST_NS = 20.0;
    localparam real DRIVE_NS = 3.0;
    localparam real SAMPLE_NS = 1.0;
    localparam longint HOST_PS = 20000;
    localparam longint FULL_RATE_PS = 702247;
    localparam longint ACCESS_LATENCY_PS = 300000;
    localparam int CASE_MAX = 4096;

    // Register addresses
    localparam int REG_ID = 8'h00;
    localparam int REG_CONTROL = 8'h01;
    localparam int REG_STEP = 8'h02;
    localparam int REG_STATUS = 8'h03;
    localparam int REG_IRQ_STATUS = 8'h04;
    localparam int REG_IRQ_ENABLE = 8'h05;
    localparam int REG_PASS_CYCLES = 8'h06;
    localparam int REG_LOOP_CYCLES = 8'h07;
    localparam int REG_GAP_ERRORS = 8'h08;
    localparam int REG_TX_OVERFLOWS = 8'h09;
    localparam int REG_TX_UNDERRUNS = 8'h0A;
    localparam int REG_IN_OVERFLOWS = 8'h0B;
    localparam int REG_OUT_OVERFLOWS = 8'h0C;
    localparam int REG_PKT_ERRORS = 8'h0D;
    localparam int REG_DC0_HI = 8'h10;
    localparam int REG_DC0_LO = 8'h11;
    localparam int REG_DC1_HI = 8'h12;
    localparam int REG_DC1_LO = 8'h13;

    // Run settings and results

    static string test_name;
    static real core_ns;
    static longint core_ps;
    static int errors;
    static int checks;
    static bit finished;
    static bit stop_run;

    static function void fail(string message);
      errors++;
      $display("FAIL %0.3f ns: %s", $realtime, message);
    endfunction

    static function void pass_check(string message);
      checks++;
      $display("check %s: ok", message);
    endfunction

    static function void expect_equal(string what, longint seen, longint wanted);
      checks++;
      if (seen != wanted)
        fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
      else
        $display("check %s = 0x%0h: ok", what, seen);
    endfunction

    static task finish_run();
      finished = 1;
      print_summary();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // Input stream driver
    //
    // An entry holds data in bits 7:0, sop in bit 8, valid in bit 9, the end of a
    // packet in bit 10 and the packet number from bit 11 up.

    static int main_queue [$];
    static int symbol_queue [$];
    static int current [$];
    static int staging [$];
    static int next_packet;
    static longint packet_pin_ps [int];
    static int packet_write_tap [int];
    static longint packet_write_value [int];
    static int last_driven_packet;
    static longint stream_bytes;

    static function void stage(int data, bit sop = 0);
      staging.push_back((1 << 9) | (int'(sop) << 8) | (data & 8'hFF));
    endfunction

    static function void stage_gap(int count);
      repeat (count) staging.push_back(0);
    endfunction

    // Close the staged bytes as one packet, the first byte marked sop
    static function int queue_staged(bit symbols = 0, bit mark_sop = 1);
      int id;
      id = ++next_packet;
      if (mark_sop)
        staging[0] = staging[0] | (1 << 8);
      staging[staging.size() - 1] = staging[staging.size() - 1] | (1 << 10) | (id << 11);
      foreach (staging[i])
        if (symbols)
          symbol_queue.push_back(staging[i]);
        else
          main_queue.push_back(staging[i]);
      staging.delete();
      return id;
    endfunction

    static function void flush_input();
      main_queue.delete();
      symbol_queue.delete();
      current.delete();
      staging.delete();
    endfunction

    static function bit input_idle();
      return main_queue.size() == 0 && symbol_queue.size() == 0 && current.size() == 0;
    endfunction

    // Each packet's last byte is captured at the next edge, its pin time
    static task packet_driven(int id, longint pin_ps);
      packet_pin_ps[id] = pin_ps;
      last_driven_packet = id;
      if (packet_write_tap.exists(id))
        canceler_model_pkg::add_write(packet_write_tap[id], packet_write_value[id], pin_ps, id);
    endtask


    // Requests and replies

    localparam int KIND_REG = 1;
    localparam int KIND_COEF = 2;

    typedef struct {
      int id;
      int kind;
      int address;
      int word;
      int lane;
      bit scratch_known;
      longint scratch_value;
    } request_t;

    typedef struct {
      int tap;
      longint value;
      longint pin_ps;
      longint latest_ps;
      int id;
    } coef_read_t;

    static request_t requests [$];
    static int reply_data [int];
    static longint reply_coef [int];
    static bit reply_seen [int];
    static longint reply_ps [int];
    static longint last_reply_ps;
    static coef_read_t coef_reads [$];
    static longint scratch [int];
    static int replies_checked;
    static int coef_reads_checked;

    static task reg_write(int address, int data);
      int id;
      stage(8'h02);
      stage(address);
      stage(data >> 8);
      stage(data);
      id = queue_staged();
      if (address == REG_CONTROL)
        canceler_model_pkg::set_control(data);
      if (address == REG_STEP)
        canceler_model_pkg::set_step(data);
    endtask

    static function int reg_read_request(int address);
      request_t request;
      stage(8'h03);
      stage(address);
      request.id = queue_staged();
      request.kind = KIND_REG;
      request.address = address;
      request.word = 0;
      request.lane = 0;
      request.scratch_known = 0;
      request.scratch_value = 0;
      requests.push_back(request);
      return request.id;
    endfunction

    static task wait_reply(int id, int limit_ns = 20000);
      int waited;
      waited = 0;
      while (!reply_seen.exists(id) && rst_level && waited < limit_ns / 20) begin
        @(host_edge);
        waited++;
      end
      if (!reply_seen.exists(id) && rst_level) begin
        fail($sformatf("no reply to request %0d within %0d ns", id, limit_ns));
        requests.delete();
      end
    endtask

    static task reg_read(int address, output int data);
      int id;
      id = reg_read_request(address);
      wait_reply(id);
      data = reply_data.exists(id) ? reply_data[id] : -1;
    endtask

    static task check_reg(string name, int address, int wanted, int mask = 16'hFFFF);
      int data;
      reg_read(address, data);
      expect_equal($sformatf("%s (0x%02h)", name, address), data & mask, wanted & mask);
    endtask

    static function int coef_write(int word, int lane, longint value);
      int id;
      stage(8'h04);
      stage(word);
      stage(lane);
      stage(int'(value >> 24));
      stage(int'(value >> 16));
      stage(int'(value >> 8));
      stage(int'(value));
      id = queue_staged();
      if (lane < 8) begin
        if (word < 80) begin
          packet_write_tap[id] = word * 8 + lane;
          packet_write_value[id] = value;
        end
        else
          scratch[word * 8 + lane] = value;
      end
      return id;
    endfunction

    static function int coef_read_request(int word, int lane);
      request_t request;
      stage(8'h05);
      stage(word);
      stage(lane);
      request.id = queue_staged();
      request.kind = KIND_COEF;
      request.address = 0;
      request.word = word;
      request.lane = lane;
      request.scratch_known = word >= 80 && scratch.exists(word * 8 + lane);
      request.scratch_value = request.scratch_known ? scratch[word * 8 + lane] : 0;
      requests.push_back(request);
      return request.id;
    endfunction

    // Keep the replies owed small, so the input FIFO never fills behind them
    static int read_limit;
    static bit loose_replies;
    static int gap_percent;

    static task coef_read_paced(int word, int lane);
      while (requests.size() >= read_limit && rst_level)
        @(host_edge);
      void'(coef_read_request(word, lane));
    endtask

    static task coef_read(int word, int lane, output longint value);
      int id;
      id = coef_read_request(word, lane);
      wait_reply(id);
      value = reply_coef.exists(id) ? reply_coef[id] : 0;
    endtask

    static task wait_all_replies(int limit_ns = 200000);
      int waited;
      waited = 0;
      while (requests.size() != 0 && rst_level && waited < limit_ns / 20) begin
        @(host_edge);
        waited++;
      end
      if (requests.size() != 0 && rst_level) begin
        fail($sformatf("%0d replies missing after %0d ns", requests.size(), limit_ns));
        requests.delete();
      end
    endtask

    // Output stream monitor

    static int packet_bytes [$];
    static longint packet_first_ps;
    static int expected_seq;
    static int residuals;
    static int residuals_total;
    static int replies_total;
    static longint residual_first_ps [$];

    static function int packet_length(int kind);
      case (kind)
        8'h81: return 7;
        8'h82: return 4;
        8'h83: return 7;
        default: return 0;
      endcase
    endfunction


    static task output_packet();
      request_t request;
      longint value;
      if (packet_bytes[0] == 8'h81) begin
        residual_first_ps.push_back(packet_first_ps);
        residual_packet(packet_bytes[1], packet_bytes[2], (packet_bytes[3] << 8) | packet_bytes[4], (packet_bytes[5] << 8) | packet_bytes[6]);
        return;
      end
      replies_total++;
      if (loose_replies)
        return;
      if (requests.size() == 0) begin
        fail($sformatf("reply 0x%02h with no request waiting", packet_bytes[0]));
        return;
      end
      request = requests.pop_front();
      replies_checked++;
      if (request.kind == KIND_REG) begin
        if (packet_bytes[0] != 8'h82 || packet_bytes[1] != request.address)
          fail($sformatf("reply %02h %02h does not answer REG_READ 0x%02h", packet_bytes[0], packet_bytes[1], request.address));
        reply_data[request.id] = (packet_bytes[2] << 8) | packet_bytes[3];
      end
      else begin
        value = longint'($signed({packet_bytes[3][7:0], packet_bytes[4][7:0], packet_bytes[5][7:0], packet_bytes[6][7:0]}));
        if (packet_bytes[0] != 8'h83 || packet_bytes[1] != request.word || packet_bytes[2] != request.lane)
          fail($sformatf("reply %02h %02h %02h does not answer COEF_READ %0d lane %0d", packet_bytes[0], packet_bytes[1], packet_bytes[2], request.word, request.lane));
        reply_coef[request.id] = value;
        if (request.word < 80 && !unmodelled_reads.exists(request.id))
          coef_reads.push_back('{tap: request.word * 8 + request.lane, value: value, pin_ps: packet_pin_ps[request.id],
                                 latest_ps: (packet_pin_ps[request.id] > last_reply_ps ? packet_pin_ps[request.id] : last_reply_ps) + ACCESS_LATENCY_PS,
                                 id: request.id});
        else if (request.scratch_known) begin
          coef_reads_checked++;
          if (value != request.scratch_value)
            fail($sformatf("COEF_READ word %0d lane %0d gave 0x%08h, last written 0x%08h", request.word, request.lane, value, request.scratch_value));
        end
      end
      last_reply_ps = packet_first_ps;
      reply_queued[request.id] = packet_first_ps <= output_free_ps;
      reply_behind_ps[request.id] = output_last_ps;
      reply_ps[request.id] = packet_first_ps;
      reply_seen[request.id] = 1;
      check_coef_reads(0);
    endtask

    // Residual checking against the reference model and the vectors

    static int next_tick;
    static int last_flags;
    static bit model_on;
    static bit expect_pass;
    static bit idle_allowed;
    static bit zero_estimate_next;
    static int idle_ticks;
    static int ticks_checked;
    static int case_ticks;
    static bit case_active;
    static int pace_left;
    static int pace_index;
    static bit pace_random;
    static int sent_codes [$];
    static logic [39:0] expected_mem [CASE_MAX];
    static logic [9:0] codes_mem [CASE_MAX];

    // Canceler reset under way, from the first command of a burst to the last.
    // Bounds in core cycles from a command's last byte at the pin, with the
    // packet engine idle. The decode D comes 7.6 to 8.6 cycles after the pin
    // (measured on the RTL), and Interface, Resets gives the rest: the command
    // takes effect in D+2, the reset starts in S at most D+102, and a tick in
    // S+84 or later, a strobe in S+83, starts a pass. The longest stall of a
    // COEF_READ right behind the command is about 280 cycles.
    localparam int DECODE_CYCLES = 9;
    localparam int EFFECT_CYCLES = DECODE_CYCLES + 2;
    localparam int START_CYCLES = 102;
    localparam int FIRST_PASS_CYCLES = 7 + 2 + 83;
    localparam int HOLD_CYCLES = DECODE_CYCLES + START_CYCLES + 82;
    localparam int STALL_CYCLES = 280;
    localparam int JITTER_CYCLES = 4;

    static int cancel_first;
    static int cancel_last;
    static int cancel_control;
    static int cancel_step;
    static bit cancel_known;
    static bit cancel_zero;
    static bit values_known;
    static int held_ticks;
    static int held_symbols;
    static int zero_residuals;
    static bit unmodelled_reads [int];
    static bit reply_queued [int];
    static longint reply_behind_ps [int];
    static longint output_free_ps;
    static longint output_last_ps;

    // Judge a tick against the canceler reset under way, and clear the model at
    // the first pass after the clear. Returns 1 when the model takes the pass.
    static function bit cancel_tick(int seq, longint tick_ps, int flags);
      longint first_ps;
      longint last_ps;
      longint never;
      never = 64'h7FFF_FFFF_FFFF_FFFF;
      first_ps = packet_pin_ps.exists(cancel_first) ? packet_pin_ps[cancel_first] : never;
      last_ps = packet_pin_ps.exists(cancel_last) ? packet_pin_ps[cancel_last] : never;
      if (!flags[0]) begin
        if (tick_ps < first_ps) begin
          if (expect_pass)
            fail($sformatf("RESIDUAL %0d has no PASS, its tick came before the canceler reset command", seq));
          return 0;
        end
        if (last_ps != never && tick_ps > last_ps + HOLD_CYCLES * core_ps)
          fail($sformatf("RESIDUAL %0d has no PASS, its tick came %0d core cycles after the canceler reset command, over %0d",
                         seq, (tick_ps - last_ps) / core_ps, HOLD_CYCLES));
        held_ticks++;
        if (!flags[1])
          held_symbols++;
        return 0;
      end
      if (last_ps != never && tick_ps >= last_ps + FIRST_PASS_CYCLES * core_ps) begin
        $display("RESIDUAL %0d: first pass after the canceler reset, its tick %0d core cycles after the command", seq,
                 (tick_ps - last_ps) / core_ps);
        canceler_model_pkg::cancel_reset(cancel_last);
        canceler_model_pkg::set_control(cancel_control);
        if (cancel_step >= 0)
          canceler_model_pkg::set_step(cancel_step);
        values_known = cancel_known;
        zero_estimate_next = cancel_zero;
        cancel_first = 0;
        cancel_last = 0;
        return 1;
      end
      if (first_ps != never && tick_ps > first_ps + EFFECT_CYCLES * core_ps)
        fail($sformatf("RESIDUAL %0d has PASS, its tick came %0d core cycles after the canceler reset command", seq,
                       (tick_ps - first_ps) / core_ps));
      return 1;
    endfunction

    // Index of the next tick in the strobe log, forced strobes skipped
    static function int tick_after(int index);
      while (index < afe_channel_pkg::strobe_ps[0].size() && afe_channel_pkg::strobe_forced[0][index])
        index++;
      return index;
    endfunction

    static task residual_packet(int seq, int flags, int e0_bits, int e1_bits);
      int index;
      int e0;
      int e1;
      int y0;
      int y1;
      int c0;
      int c1;
      int lowest;
      int highest;
      int count;
      residual_t predicted;
      residual_t first;
      bit matched;
      longint tick_ps;
      e0 = int'($signed(e0_bits[15:0]));
      e1 = int'($signed(e1_bits[15:0]));
      residuals++;
      residuals_total++;
      last_flags = flags;
      if (seq != expected_seq)
        fail($sformatf("RESIDUAL sequence %0d, expected %0d", seq, expected_seq));
      expected_seq = (seq + 1) % 256;
      if (flags[7:6] != 0)
        fail($sformatf("RESIDUAL %0d has reserved flags 0x%02h", seq, flags));
      if (!flags[0] && (e0 != 0 || e1 != 0 || flags[5:2] != 0))
        fail($sformatf("RESIDUAL %0d without PASS has fields %02h %04h %04h", seq, flags, e0_bits, e1_bits));
      if (pace_left > 0)
        send_next_symbol();
      if (!model_on)
        return;

      // Tick of this packet, with its codes and samples
      index = tick_after(next_tick);
      if (index >= afe_channel_pkg::strobe_ps[0].size() || index >= afe_channel_pkg::strobe_ps[1].size()) begin
        fail($sformatf("RESIDUAL %0d with no strobe left to answer", seq));
        return;
      end
      for (int i = next_tick; i < index; i++)
        if (afe_channel_pkg::strobe_codes[0][i] != 0 || afe_channel_pkg::strobe_codes[1][i] != 0)
          fail($sformatf("a code was sent after the early strobe at %0d ps", afe_channel_pkg::strobe_ps[0][i]));
      next_tick = index + 1;
      tick_ps = afe_channel_pkg::strobe_ps[0][index];
      if (afe_channel_pkg::strobe_ps[1][index] != tick_ps)
        fail($sformatf("AFE strobes apart: %0d and %0d ps", tick_ps, afe_channel_pkg::strobe_ps[1][index]));
      y0 = afe_channel_pkg::strobe_sample[0][index];
      y1 = afe_channel_pkg::strobe_sample[1][index];
      c0 = afe_channel_pkg::strobe_code[0][index];
      c1 = afe_channel_pkg::strobe_code[1][index];
      if (afe_channel_pkg::strobe_codes[0][index] != 1 || afe_channel_pkg::strobe_codes[1][index] != 1 || c0 < 0 || c1 < 0) begin
        fail($sformatf("tick at %0d ps sent %0d and %0d codes (%0d, %0d), expected one valid code to each AFE", tick_ps,
                       afe_channel_pkg::strobe_codes[0][index], afe_channel_pkg::strobe_codes[1][index], c0, c1));
        if (c0 < 0)
          c0 = 16;
        if (c1 < 0)
          c1 = 16;
      end
      if (flags[1]) begin
        idle_ticks++;
        if (!idle_allowed)
          fail($sformatf("RESIDUAL %0d has IDLE set while symbols were waiting", seq));
        if (c0 != afe_channel_pkg::IDLE_CODE || c1 != afe_channel_pkg::IDLE_CODE)
          fail($sformatf("IDLE tick sent codes %0d and %0d, expected the idle code 16", c0, c1));
      end
      if (flags[5:4] == 2'b11)
        zero_residuals++;
      if (cancel_last > 0) begin
        if (!cancel_tick(seq, tick_ps, flags))
          return;
      end
      else if (!flags[0]) begin
        if (expect_pass)
          fail($sformatf("RESIDUAL %0d has no PASS", seq));
        return;
      end
      if (!values_known)
        return;

      // Place waiting coefficient writes against this pass
      canceler_model_pkg::write_range(tick_ps, lowest, highest);
      matched = 0;
      for (count = lowest; count <= highest; count++) begin
        predicted = canceler_model_pkg::pass(count, y0, y1, afe_channel_pkg::level(c0), afe_channel_pkg::level(c1), flags[1]);
        if (count == lowest)
          first = predicted;
        if (predicted.flags == flags && predicted.e0 == e0 && predicted.e1 == e1) begin
          matched = 1;
          break;
        end
      end
      ticks_checked++;
      if (!matched) begin
        fail($sformatf("RESIDUAL %0d (pass %0d): flags %02h e0 %0d e1 %0d, model %02h %0d %0d (y %0d %0d, codes %0d %0d, writes %0d..%0d)",
                       seq, canceler_model_pkg::passes, flags, e0, e1, first.flags, first.e0, first.e1, y0, y1, c0, c1, lowest, highest));
        count = lowest;
        void'(canceler_model_pkg::pass(count, y0, y1, afe_channel_pkg::level(c0), afe_channel_pkg::level(c1), flags[1]));
      end
      else if (window_report && canceler_model_pkg::writes.size() > 0 && canceler_model_pkg::writes[0].pin_ps < tick_ps + ACCESS_LATENCY_PS)
        $display("window write tap %0d, at the pin %0d ns from tick %0d: %s", canceler_model_pkg::writes[0].tap,
                 (canceler_model_pkg::writes[0].pin_ps - tick_ps) / 1000, canceler_model_pkg::passes,
                 count > 0 ? string'("used by that pass") : string'("made after that pass"));
      else if (highest > 0)
        $display("tick %0d: %0d of %0d waiting coefficient writes placed before the pass", canceler_model_pkg::passes, count, canceler_model_pkg::writes.size());

      // First residual after a reset carries no estimate
      if (zero_estimate_next) begin
        zero_estimate_next = 0;
        checks++;
        if (e0 != y0 || e1 != y1)
          fail($sformatf("first residual after the reset is %0d %0d, samples %0d %0d", e0, e1, y0, y1));
        else
          $display("check first residual after the reset equals the samples (%0d, %0d, flags %02h): ok", y0, y1, flags);
      end

      // Vector file
      if (case_active && canceler_model_pkg::passes < case_ticks) begin
        logic [39:0] line;
        line = expected_mem[canceler_model_pkg::passes];
        if (line !== {flags[7:0], e0_bits[15:0], e1_bits[15:0]})
          fail($sformatf("tick %0d: RESIDUAL %02h %04h %04h, expected.hex %02h %04h %04h", canceler_model_pkg::passes,
                         flags, e0_bits, e1_bits, line[39:32], line[31:16], line[15:0]));
      end
      canceler_model_pkg::commit(count, afe_channel_pkg::level(c0), afe_channel_pkg::level(c1), tick_ps);
      if (ticks_checked % 250 == 0)
        $display("%0d residuals checked, sequence %0d", ticks_checked, seq);
      check_coef_reads(0);
    endtask

    // Ticks since the model's clear at or before (inclusive) or before limit_ps
    static function int ticks_before(longint limit_ps, bit inclusive);
      int count;
      count = 0;
      foreach (canceler_model_pkg::pass_ps[i])
        if (canceler_model_pkg::pass_ps[i] < limit_ps || inclusive && canceler_model_pkg::pass_ps[i] == limit_ps)
          count++;
      for (int i = next_tick; i < afe_channel_pkg::strobe_ps[0].size(); i++)
        if (!afe_channel_pkg::strobe_forced[0][i])
          if (afe_channel_pkg::strobe_ps[0][i] < limit_ps || inclusive && afe_channel_pkg::strobe_ps[0][i] == limit_ps)
            count++;
      return count;
    endfunction

    static function longint latest_tick_ps();
      int last;
      last = afe_channel_pkg::strobe_ps[0].size() - 1;
      if (last >= next_tick)
        return afe_channel_pkg::strobe_ps[0][last];
      if (canceler_model_pkg::pass_ps.size() > 0)
        return canceler_model_pkg::pass_ps[canceler_model_pkg::pass_ps.size() - 1];
      return -1;
    endfunction

    // A read returns the coefficient after the last pass before it was made
    static task check_coef_reads(bit flush);
      coef_read_t read;
      int lowest;
      int highest;
      int found;
      int passes;
      int index;
      bit known;
      passes = canceler_model_pkg::passes;
      index = 0;
      while (index < coef_reads.size()) begin
        read = coef_reads[index];
        lowest = ticks_before(read.pin_ps, 1);
        highest = ticks_before(read.latest_ps, 0);
        known = flush || latest_tick_ps() >= read.latest_ps;
        found = -1;
        for (int s = lowest; s <= highest && s <= passes; s++)
          if (s > passes - canceler_model_pkg::SNAPSHOTS && canceler_model_pkg::snapshot[s % canceler_model_pkg::SNAPSHOTS][read.tap] == read.value) begin
            found = s;
            break;
          end
        if (found >= 0 || known && highest <= passes) begin
          coef_reads_checked++;
          if (found < 0)
            fail($sformatf("COEF_READ tap %0d gave 0x%08h, model 0x%08h after pass %0d..%0d", read.tap, read.value[31:0],
                           canceler_model_pkg::snapshot[lowest % canceler_model_pkg::SNAPSHOTS][read.tap][31:0], lowest, highest));
          else if (window_report && lowest > 0)
            $display("window read tap %0d, at the pin %0d ns after tick %0d: %s", read.tap,
                     (read.pin_ps - canceler_model_pkg::pass_ps[lowest - 1]) / 1000, lowest - 1,
                     found == lowest ? string'("value after that pass") : string'("value after the next pass"));
          coef_reads.delete(index);
        end
        else
          index++;
      end
    endtask

    static bit window_report;

    // Symbols

    static task send_symbols(int code0, int code1);
      stage(8'h01);
      stage(code0);
      stage(code1);
      void'(queue_staged(1));
      sent_codes.push_back(((code1 & 31) << 5) | (code0 & 31));
    endtask

    static task send_next_symbol();
      int pair_codes;
      if (pace_random)
        pair_codes = $urandom_range(1023);
      else
        pair_codes = int'(codes_mem[pace_index]);
      pace_index++;
      pace_left--;
      send_symbols(pair_codes & 31, (pair_codes >> 5) & 31);
    endtask

    // Send count symbols ahead, then one for each RESIDUAL packet until total are sent
    static task start_pacing(int ahead, int total, bit random_codes);
      pace_random = random_codes;
      pace_index = 0;
      pace_left = total;
      repeat (ahead)
        if (pace_left > 0)
          send_next_symbol();
    endtask

    // Resets

    static task assert_chip_reset(bit keep_conversions = 0);
      test_level = 0;
      set_reset(0);
      if (!keep_conversions)
        afe_channel_pkg::stop_conversions();
      flush_input();
      requests.delete();
      coef_reads.delete();
      pace_left = 0;
      expected_seq = 0;
      residuals = 0;
      canceler_model_pkg::chip_reset();
      scratch.delete();
      model_on = 0;
      cancel_first = 0;
      cancel_last = 0;
      values_known = 1;
    endtask

    // Release between host edges, then wait for the release in the host domain
    static task release_chip_reset();
      @(host_edge);
      #5;
      set_reset(1);
      host_cycles(2);
    endtask

    static task chip_reset(real low_ns = 250.0);
      assert_chip_reset();
      #(low_ns);
      release_chip_reset();

      // Outputs before the first reset has acted are not judged
      if (residuals_total == 0 && ticks_checked == 0) begin
        if (afe_channel_pkg::code_log[0].size() > 0 || afe_channel_pkg::code_log[1].size() > 0)
          $display("note: %0d and %0d codes taken by the AFEs during the first reset are ignored, the first at %0d ps",
                   afe_channel_pkg::code_log[0].size(), afe_channel_pkg::code_log[1].size(),
                   afe_channel_pkg::code_log[0].size() > 0 ? afe_channel_pkg::code_ps[0][0] : afe_channel_pkg::code_ps[1][0]);
        afe_channel_pkg::clear_logs();
      end
    endtask

    static task wait_clear();
      int status;
      int tries;
      tries = 0;
      do begin
        reg_read(REG_STATUS, status);
        tries++;
      end while (status[0] && tries < 50);
      if (status[0])
        fail("STATUS.CLEAR still set 50 reads after the reset");
    endtask

    // Model resumes at the next strobe
    static task resync_model();
      next_tick = afe_channel_pkg::strobe_ps[0].size();
      model_on = 1;
    endtask

    // Conversions from a core clock phase clear of both edges
    static task start_conversions(longint period_ps, int count);
      longint start_ps;
      start_ps = (afe_channel_pkg::now_ps() / core_ps + 60) * core_ps + 2003;
      afe_channel_pkg::start_conversions(start_ps, period_ps, count);
    endtask

    static task wait_ticks(int count);
      int target;
      int waited;
      target = ticks_checked + count;
      waited = 0;
      while (ticks_checked < target && rst_level && waited < (count + 20) * 38) begin
        @(host_edge);
        waited++;
      end
      if (ticks_checked < target && rst_level)
        fail($sformatf("only %0d of %0d residuals came", ticks_checked - (target - count), count));
    endtask

    // Stop conversions and let the last packets out
    static task stop_ticks();
      afe_channel_pkg::stop_conversions();
      core_cycles(300);
      wait_all_replies();
    endtask

    // Wait for the strobe after the ones logged so far
    static task wait_strobe();
      int seen;
      seen = afe_channel_pkg::strobe_ps[0].size();
      while (afe_channel_pkg::strobe_ps[0].size() <= seen)
        @(core_edge);
    endtask

    // Vector cases

    static logic [31:0] setup_mem [16];
    static logic [31:0] echo0_mem [256];
    static logic [31:0] echo1_mem [256];
    static logic [31:0] cross0_mem [64];
    static logic [31:0] cross1_mem [64];
    static logic [15:0] noise0_mem [CASE_MAX];
    static logic [15:0] noise1_mem [CASE_MAX];
    static logic [31:0] coefs_mem [640];

    static function bit file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 0;
      $fclose(handle);
      return 1;
    endfunction

    static task load_case(string name);
      string folder;
      string files [10];
      int missing;
      missing = 0;
      folder = {"tests/cases/", name, "/"};
      files = '{"setup.hex", "echo0.hex", "echo1.hex", "xt0.hex", "xt1.hex", "noise0.hex", "noise1.hex", "codes.hex", "coefs.hex", "expected.hex"};
      foreach (files[i])
        if (!file_exists({folder, files[i]}))
          missing++;
      if (missing > 0) begin
        fail($sformatf("%0d vector files missing in %s", missing, folder));
        stop_run = 1;
        return;
      end
      $readmemh({folder, "setup.hex"}, setup_mem);
      $readmemh({folder, "echo0.hex"}, echo0_mem);
      $readmemh({folder, "echo1.hex"}, echo1_mem);
      $readmemh({folder, "xt0.hex"}, cross0_mem);
      $readmemh({folder, "xt1.hex"}, cross1_mem);
      case_ticks = int'(setup_mem[0]);
      if (case_ticks <= 0 || case_ticks > CASE_MAX) begin
        fail($sformatf("case %s has %0d ticks", name, case_ticks));
        stop_run = 1;
        return;
      end
      $readmemh({folder, "noise0.hex"}, noise0_mem, 0, case_ticks - 1);
      $readmemh({folder, "noise1.hex"}, noise1_mem, 0, case_ticks - 1);
      $readmemh({folder, "codes.hex"}, codes_mem, 0, case_ticks - 1);
      $readmemh({folder, "coefs.hex"}, coefs_mem);
      $readmemh({folder, "expected.hex"}, expected_mem, 0, case_ticks - 1);
      for (int k = 0; k < 256; k++) begin
        afe_channel_pkg::echo_tap[0][k] = longint'($signed(echo0_mem[k]));
        afe_channel_pkg::echo_tap[1][k] = longint'($signed(echo1_mem[k]));
      end
      for (int k = 0; k < 64; k++) begin
        afe_channel_pkg::cross_tap[0][k] = longint'($signed(cross0_mem[k]));
        afe_channel_pkg::cross_tap[1][k] = longint'($signed(cross1_mem[k]));
      end
      afe_channel_pkg::shift = int'(setup_mem[3]);
      afe_channel_pkg::dc[0] = int'($signed(setup_mem[4]));
      afe_channel_pkg::dc[1] = int'($signed(setup_mem[5]));
      afe_channel_pkg::noise[0].delete();
      afe_channel_pkg::noise[1].delete();
      for (int n = 0; n < case_ticks; n++) begin
        afe_channel_pkg::noise[0].push_back(int'($signed(noise0_mem[n])));
        afe_channel_pkg::noise[1].push_back(int'($signed(noise1_mem[n])));
      end
      $display("case %s: %0d ticks, CONTROL 0x%0h, STEP 0x%0h, period %0d ps, preload %0d", name, case_ticks,
               setup_mem[1], setup_mem[2], setup_mem[6], setup_mem[7]);
    endtask

    // Codes each AFE took since index base against the codes sent
    static task check_codes(int base, int count, string source, int idle_after = 0);
      int mismatches;
      int wanted;
      mismatches = 0;
      for (int p = 0; p < 2; p++) begin
        if (afe_channel_pkg::code_log[p].size() - base != count + idle_after) begin
          fail($sformatf("AFE %0d took %0d codes, expected %0d", p, afe_channel_pkg::code_log[p].size() - base, count + idle_after));
          mismatches++;
        end
        for (int n = 0; n < count + idle_after && base + n < afe_channel_pkg::code_log[p].size(); n++) begin
          if (n >= count)
            wanted = afe_channel_pkg::IDLE_CODE;
          else
            wanted = p == 0 ? sent_codes[n] & 31 : (sent_codes[n] >> 5) & 31;
          if (afe_channel_pkg::code_log[p][base + n] != wanted) begin
            if (mismatches < 5)
              fail($sformatf("AFE %0d code %0d is %0d, %s has %0d", p, n, afe_channel_pkg::code_log[p][base + n], source, wanted));
            mismatches++;
          end
        end
      end
      checks++;
      if (mismatches == 0)
        $display("check both AFEs took the %0d codes of %s in order: ok", count, source);
    endtask

    // Event counters and the interrupt status at the end of a clean run
    static task check_counters_clear();
      check_reg("GAP_ERRORS", REG_GAP_ERRORS, 0);
      check_reg("TX_OVERFLOWS", REG_TX_OVERFLOWS, 0);
      check_reg("TX_UNDERRUNS", REG_TX_UNDERRUNS, 0);
      check_reg("IN_OVERFLOWS", REG_IN_OVERFLOWS, 0);
      check_reg("OUT_OVERFLOWS", REG_OUT_OVERFLOWS, 0);
      check_reg("PKT_ERRORS", REG_PKT_ERRORS, 0);
      check_reg("IRQ_STATUS", REG_IRQ_STATUS, 0);
    endtask

    // DC offsets against the model
    static task check_dc();
      check_reg("DC0_HI", REG_DC0_HI, int'(canceler_model_pkg::dc[0] >> 16));
      check_reg("DC0_LO", REG_DC0_LO, int'(canceler_model_pkg::dc[0]));
      check_reg("DC1_HI", REG_DC1_HI, int'(canceler_model_pkg::dc[1] >> 16));
      check_reg("DC1_LO", REG_DC1_LO, int'(canceler_model_pkg::dc[1]));
    endtask

    // The chip's own pass and loop counts, against the budget
    static task report_cycles();
      int pass_cycles;
      int loop_cycles;
      reg_read(REG_PASS_CYCLES, pass_cycles);
      reg_read(REG_LOOP_CYCLES, loop_cycles);
      $display("FIGURE symbol_cycles %0d", pass_cycles);
      $display("FIGURE loop_cycles %0d", loop_cycles);
      checks++;
      if (pass_cycles < 82 || pass_cycles > 93)
        fail($sformatf("PASS_CYCLES %0d outside 82 to 93", pass_cycles));
      else
        $display("check PASS_CYCLES %0d within 93: ok", pass_cycles);
      checks++;
      if (loop_cycles < 1 || loop_cycles > 10)
        fail($sformatf("LOOP_CYCLES %0d outside 1 to 10", loop_cycles));
      else
        $display("check LOOP_CYCLES %0d within 10: ok", loop_cycles);
    endtask

    // Gaps between ticks in core cycles
    static task report_gaps(int first, int last, output int shortest, output int longest);
      longint gap;
      shortest = 1 << 30;
      longest = 0;
      for (int i = first + 1; i <= last && i < afe_channel_pkg::strobe_ps[0].size(); i++) begin
        gap = (afe_channel_pkg::strobe_ps[0][i] - afe_channel_pkg::strobe_ps[0][i - 1] + core_ps / 2) / core_ps;
        if (gap < shortest)
          shortest = int'(gap);
        if (gap > longest)
          longest = int'(gap);
      end
      $display("tick gaps %0d to %0d core cycles", shortest, longest);
    endtask

    // Reset, then the registers of setup_mem
    static task start_case(string name, int ticks = 0);
      int id_value;
      load_case(name);
      if (stop_run)
        return;
      if (ticks > 0 && ticks < case_ticks)
        case_ticks = ticks;
      chip_reset();
      check_reg("ID", REG_ID, 16'hEC08);
      wait_clear();
      reg_write(REG_STEP, int'(setup_mem[2]));
      reg_write(REG_CONTROL, int'(setup_mem[1]));
      check_reg("STEP", REG_STEP, int'(setup_mem[2]));
      check_reg("CONTROL", REG_CONTROL, int'(setup_mem[1]));
    endtask

    // Load coefs.hex, then read back every tap or a sample of them
    static task preload(bit every_tap);
      for (int t = 0; t < 640; t++)
        void'(coef_write(t / 8, t % 8, longint'($signed(coefs_mem[t]))));
      for (int t = 0; t < 640; t += every_tap ? 1 : 37)
        coef_read_paced(t / 8, t % 8);
      wait_all_replies();
      canceler_model_pkg::settle();
      check_coef_reads(1);
      pass_check($sformatf("coefficients of coefs.hex read back (%0d reads)", every_tap ? 640 : 18));
    endtask

    static task run_ticks(longint period_ps, int count, int conversions);
      sent_codes.delete();
      resync_model();
      start_pacing(4, count, 0);
      start_conversions(period_ps, conversions);
      wait_ticks(count);
      stop_ticks();
    endtask

    // One vector case, every residual against expected.hex and the model
    static task vector_case(string name, int ticks = 0, int early_after = -1);
      int base;
      int shortest;
      int longest;
      int first_strobe;
      start_case(name, ticks);
      if (stop_run)
        return;
      if (setup_mem[7] != 0) begin
        gap_percent = 15;
        preload(name == "preload");
        gap_percent = 0;
      end
      case_active = 1;
      expect_pass = 1;
      idle_allowed = 0;
      base = afe_channel_pkg::code_log[0].size();
      first_strobe = afe_channel_pkg::strobe_ps[0].size();
      if (early_after >= 0) begin
        afe_channel_pkg::early_after = first_strobe + early_after;
        afe_channel_pkg::early_gap = 92;
        reg_write(REG_IRQ_ENABLE, 16'h0001);
      end
      run_ticks(longint'(setup_mem[6]), case_ticks, case_ticks + (early_after >= 0 ? 1 : 0));
      case_active = 0;
      afe_channel_pkg::early_after = -1;
      expect_equal("residuals checked", ticks_checked, case_ticks);
      check_codes(base, case_ticks, "codes.hex");
      report_gaps(first_strobe, afe_channel_pkg::strobe_ps[0].size() - 1, shortest, longest);
      if (name == "gap93") begin
        checks++;
        if (shortest != 93 || longest != 93)
          fail("gap93 ticks are not all 93 cycles apart");
      end
      if (name == "workload" && early_after < 0) begin
        checks++;
        if (shortest != 93 || longest != 94)
          fail("workload ticks do not mix 93 and 94 cycle gaps");
      end
      check_dc();
    endtask

    // Runs

    // Vector runs, after the case itself
    static task vector_run(string name);
      int forced;
      int forced_index;
      longint gap;
      bit early;
      string case_name;
      early = name == "gap92";
      case_name = early ? string'("workload") : name;
      vector_case(case_name, early ? 300 : 0, early ? 150 : -1);
      if (stop_run)
        return;

      // Early strobe: counted, and no symbol or packet
      if (early) begin
        forced = 0;
        forced_index = -1;
        foreach (afe_channel_pkg::strobe_forced[0][i])
          if (afe_channel_pkg::strobe_forced[0][i]) begin
            forced++;
            forced_index = i;
          end
        expect_equal("early strobes given", forced, 1);
        if (forced_index > 0) begin
          gap = (afe_channel_pkg::strobe_ps[0][forced_index] - afe_channel_pkg::strobe_ps[0][forced_index - 1] + core_ps / 2) / core_ps;
          expect_equal("early strobe gap in core cycles", gap, 92);
          expect_equal("codes sent at the early strobe", afe_channel_pkg::strobe_codes[0][forced_index] + afe_channel_pkg::strobe_codes[1][forced_index], 0);
        end
        expect_equal("RESIDUAL packets", residuals, 300);
        check_reg("GAP_ERRORS", REG_GAP_ERRORS, 1);
        check_reg("IRQ_STATUS", REG_IRQ_STATUS, 16'h0001);
        host_cycles(4);
        expect_equal("irq with GAP enabled", irq_level, 1);
        reg_write(REG_IRQ_STATUS, 16'h0001);
        check_reg("IRQ_STATUS after clear", REG_IRQ_STATUS, 0);
        host_cycles(4);
        expect_equal("irq after GAP cleared", irq_level, 0);
        check_reg("GAP_ERRORS after clear", REG_GAP_ERRORS, 1);
        reg_write(REG_IRQ_ENABLE, 0);
        check_unlisted("with GAP_ERRORS at 1");
      end

      // Coefficients after the passes, against the model
      if (name == "preload" || name == "preload_adapt") begin
        for (int t = 0; t < 640; t += name == "preload" ? 3 : 5)
          coef_read_paced(t / 8, t % 8);
        wait_all_replies();
        check_coef_reads(1);
        pass_check("coefficients after the passes match the model");
      end
      if (!early)
        check_reg("GAP_ERRORS", REG_GAP_ERRORS, 0);
      check_reg("TX_OVERFLOWS", REG_TX_OVERFLOWS, 0);
      check_reg("TX_UNDERRUNS", REG_TX_UNDERRUNS, 0);
      check_reg("IN_OVERFLOWS", REG_IN_OVERFLOWS, 0);
      check_reg("OUT_OVERFLOWS", REG_OUT_OVERFLOWS, 0);
      check_reg("PKT_ERRORS", REG_PKT_ERRORS, 0);
      if (!early)
        check_reg("IRQ_STATUS", REG_IRQ_STATUS, 0);
      report_cycles();
    endtask

    static int traffic_code_base;

    // Codes taken by the AFEs since start_traffic, against the symbols sent
    static task check_traffic_codes();
      int count;
      count = afe_channel_pkg::code_log[0].size() - traffic_code_base;
      if (count > sent_codes.size())
        fail($sformatf("AFEs took %0d codes, only %0d sent", count, sent_codes.size()));
      else
        check_codes(traffic_code_base, count, "the SYMBOLS packets sent");
    endtask

    // Channel of the workload case with random symbols
    static task start_traffic(int control, int step, int ahead = 4, longint period_ps = FULL_RATE_PS);
      if (afe_channel_pkg::shift == 0)
        load_case("workload");
      case_active = 0;
      expect_pass = 1;
      idle_allowed = 0;
      reg_write(REG_STEP, step);
      reg_write(REG_CONTROL, control);
      resync_model();
      sent_codes.delete();
      traffic_code_base = afe_channel_pkg::code_log[0].size();
      start_pacing(ahead, 1 << 30, 1);
      start_conversions(period_ps, -1);
    endtask

    static task run_idle();
      longint value;
      longint values [704];
      int data;
      int unlisted [5];
      unlisted = '{8'h0E, 8'h0F, 8'h14, 8'h40, 8'hFF};
      chip_reset();
      wait_clear();

      // Memory clear
      for (int t = 0; t < 640; t += 7)
        coef_read_paced(t / 8, t % 8);
      wait_all_replies();
      canceler_model_pkg::settle();
      check_coef_reads(1);
      pass_check("pass words read as zero after the clear");

      // Register reset values
      check_reg("ID", REG_ID, 16'hEC08);
      check_reg("CONTROL", REG_CONTROL, 0);
      check_reg("STEP", REG_STEP, 0);
      check_reg("STATUS", REG_STATUS, 0);
      check_reg("IRQ_ENABLE", REG_IRQ_ENABLE, 0);
      check_reg("PASS_CYCLES", REG_PASS_CYCLES, 0);
      check_reg("LOOP_CYCLES", REG_LOOP_CYCLES, 0);
      check_counters_clear();
      check_dc();

      // Writable, read-only and unlisted registers
      reg_write(REG_IRQ_ENABLE, 16'h003F);
      check_reg("IRQ_ENABLE", REG_IRQ_ENABLE, 16'h003F, 16'h003F);
      reg_write(REG_IRQ_ENABLE, 16'h002A);
      check_reg("IRQ_ENABLE", REG_IRQ_ENABLE, 16'h002A, 16'h003F);
      reg_write(REG_STEP, 16'hA5C3);
      check_reg("STEP", REG_STEP, 16'hA5C3);
      reg_write(REG_ID, 16'h1234);
      check_reg("ID after a write", REG_ID, 16'hEC08);
      reg_write(REG_GAP_ERRORS, 16'h1234);
      check_reg("GAP_ERRORS after a write", REG_GAP_ERRORS, 0);
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], 16'hFFFF);
        check_reg("unlisted register", unlisted[i], 0);
      end
      reg_write(REG_IRQ_STATUS, 16'h0015);
      check_reg("IRQ_ENABLE after writes to other registers", REG_IRQ_ENABLE, 16'h002A, 16'h003F);
      check_reg("STEP after writes to other registers", REG_STEP, 16'hA5C3);
      reg_write(REG_IRQ_ENABLE, 0);
      reg_write(REG_STEP, 0);
      check_reg("IRQ_STATUS", REG_IRQ_STATUS, 0);
      expect_equal("irq", irq_level, 0);

      // Every tap and some scratch words written and read with no conversions
      for (int t = 0; t < 704; t++) begin
        values[t] = longint'($signed($urandom()));
        void'(coef_write(t < 640 ? t / 8 : 80 + (t - 640) * 3 % 176, t % 8, values[t]));
      end
      void'(coef_write(5, 2, 64'sh1234_5678));
      void'(coef_write(5, 2, -64'sh0765_4321));
      for (int t = 0; t < 704; t++)
        coef_read_paced(t < 640 ? t / 8 : 80 + (t - 640) * 3 % 176, t % 8);
      wait_all_replies();
      canceler_model_pkg::settle();
      check_coef_reads(1);
      pass_check("704 coefficient writes and reads with no conversions");
      check_reg("IN_OVERFLOWS", REG_IN_OVERFLOWS, 0);

      // Transmit FIFO level with no ticks
      send_symbols(1, 2);
      send_symbols(3, 4);
      send_symbols(5, 6);
      host_cycles(20);
      check_reg("STATUS with three symbols", REG_STATUS, 16'h0300);
    endtask

    // Symbols stopped, 29 symbols ahead, packet errors and input overflows
    static task run_fifo();
      int data;
      int overflows;
      int base;
      int sent;
      int underruns;
      longint value;
      chip_reset();
      wait_clear();
      gap_percent = 10;
      start_traffic(3, 16'h3344);
      wait_ticks(20);

      // Underrun
      reg_write(REG_IRQ_ENABLE, 16'h0004);
      sent = sent_codes.size();
      pace_left = 0;
      idle_allowed = 1;
      idle_ticks = 0;
      wait_ticks(12);
      checks++;
      if (idle_ticks < 6)
        fail($sformatf("only %0d IDLE ticks after symbols stopped", idle_ticks));
      else
        $display("check IDLE flag on %0d ticks after the transmit FIFO ran empty: ok", idle_ticks);
      expect_equal("irq with TX_UNDERRUN enabled", irq_level, 1);
      stop_ticks();
      underruns = idle_ticks;
      check_reg("TX_UNDERRUNS", REG_TX_UNDERRUNS, idle_ticks);
      expect_equal("ticks with a symbol before the first IDLE", ticks_checked - idle_ticks, sent);
      check_reg("IRQ_STATUS", REG_IRQ_STATUS, 16'h0004);
      reg_write(REG_IRQ_STATUS, 16'h0004);
      check_reg("IRQ_STATUS after clear", REG_IRQ_STATUS, 0);
      host_cycles(4);
      expect_equal("irq after TX_UNDERRUN cleared", irq_level, 0);

      // Overflow: 29 symbols with no ticks, 13 of them dropped
      base = afe_channel_pkg::code_log[0].size();
      sent_codes.delete();
      for (int n = 0; n < 29; n++)
        send_symbols(n, 31 - n);
      host_cycles(130);
      check_reg("TX_OVERFLOWS", REG_TX_OVERFLOWS, 13);
      check_reg("STATUS level", REG_STATUS, 16'h1000, 16'h1F00);
      check_reg("IRQ_STATUS", REG_IRQ_STATUS, 16'h0002);
      idle_ticks = 0;
      resync_model();
      start_conversions(FULL_RATE_PS, 20);
      wait_ticks(20);
      stop_ticks();
      check_codes(base, 16, "the first 16 SYMBOLS packets", 4);
      expect_equal("IDLE ticks after the 16 stored symbols", idle_ticks, 4);
      check_reg("TX_UNDERRUNS", REG_TX_UNDERRUNS, underruns + 4);
      report_cycles();

      // Packet errors
      gap_percent = 0;
      idle_allowed = 0;
      reg_write(REG_IRQ_STATUS, 16'h003F);
      reg_write(REG_IRQ_ENABLE, 16'h0020);
      stage(8'h00);
      void'(queue_staged());
      stage(8'h86);
      void'(queue_staged());
      stage(8'h02);
      stage(REG_STEP);
      void'(queue_staged());
      check_reg("STEP after a cut REG_WRITE", REG_STEP, 16'h3344);
      void'(coef_write(3, 0, 64'sh0101_0101));
      void'(coef_write(3, 8, 64'sh0BAD_0BAD));
      stage(8'h05);
      stage(3);
      stage(9);
      void'(queue_staged());
      stage(8'h03);
      stage(REG_ID);
      stage(8'h11);
      stage(8'h22);
      stage(8'h33);
      void'(queue_staged());
      requests.push_back('{id: next_packet, kind: KIND_REG, address: REG_ID, word: 0, lane: 0, scratch_known: 0, scratch_value: 0});
      wait_all_replies();
      stage(8'h04);
      stage(3);
      stage_gap(2);
      stage(1);
      stage(8'hFE);
      stage_gap(1);
      stage(8'hDC);
      stage(8'hBA);
      stage_gap(3);
      stage(8'h98);
      data = queue_staged();
      packet_write_tap[data] = 25;
      packet_write_value[data] = 64'shFFFF_FFFF_FEDC_BA98;
      coef_read(3, 0, value);
      coef_read(3, 1, value);
      canceler_model_pkg::settle();
      check_coef_reads(1);
      check_reg("PKT_ERRORS", REG_PKT_ERRORS, 6);
      check_reg("IRQ_STATUS", REG_IRQ_STATUS, 16'h0020);
      host_cycles(4);
      expect_equal("irq with PACKET enabled", irq_level, 1);
      reg_write(REG_IRQ_ENABLE, 0);
      check_reg("IRQ_ENABLE", REG_IRQ_ENABLE, 0);
      host_cycles(4);
      expect_equal("irq with PACKET disabled", irq_level, 0);
      check_reg("IN_OVERFLOWS", REG_IN_OVERFLOWS, 0);
      check_reg("OUT_OVERFLOWS", REG_OUT_OVERFLOWS, 0);

      // Input overflow: reads faster than their replies leave
      loose_replies = 1;
      reg_write(REG_IRQ_ENABLE, 16'h0008);
      for (int n = 0; n < 150; n++) begin
        stage(8'h05);
        stage(n % 80);
        stage(n % 8);
        void'(queue_staged());
      end
      while (!input_idle())
        host_cycles(10);
      host_cycles(400);
      loose_replies = 0;
      reg_read(REG_IN_OVERFLOWS, data);
      checks++;
      if (data < 1)
        fail("IN_OVERFLOWS not counted after 450 bytes of reads at the full rate");
      else
        $display("check IN_OVERFLOWS counted %0d runs of lost bytes: ok", data);
      check_reg("IRQ_STATUS", REG_IRQ_STATUS, 16'h0008, 16'h0008);
      expect_equal("irq with IN_OVERFLOW enabled", irq_level, 1);
      check_reg("ID after the overflow", REG_ID, 16'hEC08);

      // Input overflow again, every byte followed by a gap
      reg_write(REG_IRQ_STATUS, 16'h0008);
      check_reg("IRQ_STATUS after clear", REG_IRQ_STATUS, 0, 16'h0008);
      reg_read(REG_IN_OVERFLOWS, overflows);
      loose_replies = 1;
      for (int n = 0; n < 480; n++) begin
        stage(8'h05);
        stage_gap(1);
        stage(n % 80);
        stage_gap(1);
        stage(n % 8);
        stage_gap(1);
        void'(queue_staged());
      end
      while (!input_idle())
        host_cycles(10);
      host_cycles(600);
      loose_replies = 0;
      reg_read(REG_IN_OVERFLOWS, data);
      checks++;
      if (data <= overflows)
        fail($sformatf("IN_OVERFLOWS still %0d after 1440 bytes of reads at half the rate, each loss followed by a gap", data));
      else
        $display("check IN_OVERFLOWS counted %0d runs of lost bytes that ended in a gap: ok", data - overflows);
      check_reg("IRQ_STATUS", REG_IRQ_STATUS, 16'h0008, 16'h0008);

      // Unlisted reads with the counters set, then saturation
      check_unlisted("after the overflows and packet errors");
      check_saturation();
    endtask

    // Unlisted addresses read as 0, whatever the listed registers hold
    static task check_unlisted(string label);
      int ids [int];
      int wrong;
      int data;
      for (int address = 0; address < 256; address++) begin
        if (address <= REG_PKT_ERRORS || (address >= REG_DC0_HI && address <= REG_DC1_LO))
          continue;
        while (requests.size() >= read_limit && rst_level)
          @(host_edge);
        ids[address] = reg_read_request(address);
      end
      wait_all_replies();
      wrong = 0;
      foreach (ids[address]) begin
        data = reply_data.exists(ids[address]) ? reply_data[ids[address]] : -1;
        if (data != 0) begin
          if (wrong < 5)
            fail($sformatf("unlisted address 0x%02h read 0x%0h %s", address, data, label));
          wrong++;
        end
      end
      checks++;
      if (wrong == 0)
        $display("check %0d unlisted addresses read as 0 %s: ok", ids.size(), label);
    endtask

    // Packets of unknown type, one byte each, so one drop per host cycle
    static task send_unknown(int count);
      repeat (count)
        main_queue.push_back((1 << 10) | (1 << 9) | (1 << 8));
      while (!input_idle())
        host_cycles(100);
      host_cycles(10);
    endtask

    // PKT_ERRORS counted up to 0xFFFF and held there, its interrupt bit still set
    static task check_saturation();
      int data;
      reg_read(REG_PKT_ERRORS, data);
      $display("sending %0d packets of unknown type", 16'hFFFE - data);
      send_unknown(16'hFFFE - data);
      check_reg("PKT_ERRORS one below saturation", REG_PKT_ERRORS, 16'hFFFE);
      send_unknown(1);
      check_reg("PKT_ERRORS saturated", REG_PKT_ERRORS, 16'hFFFF);
      reg_write(REG_IRQ_STATUS, 16'h0020);
      check_reg("IRQ_STATUS after clear", REG_IRQ_STATUS, 0, 16'h0020);
      send_unknown(2);
      check_reg("PKT_ERRORS after two more drops", REG_PKT_ERRORS, 16'hFFFF);
      check_reg("IRQ_STATUS after drops at saturation", REG_IRQ_STATUS, 16'h0020, 16'h0020);
    endtask

    // 640 writes at the full input rate, then read bursts, while passes run
    static task run_rates();
      longint values [640];
      int first_residual;
      int constant_regs [4];
      constant_regs = '{REG_ID, REG_STEP, REG_CONTROL, REG_OUT_OVERFLOWS};
      chip_reset();
      wait_clear();

      // Twelve symbols ahead cover the packet engine's stalls behind reads
      start_traffic(0, 0, 12);
      wait_ticks(260);

      // Write burst, placed by the model pass by pass
      for (int t = 0; t < 640; t++) begin
        values[t] = longint'($urandom_range(1 << 19, 1 << 17));
        if ($urandom_range(1))
          values[t] = -values[t];
        void'(coef_write(t / 8, t % 8, values[t]));
      end
      $display("640 COEF_WRITE packets queued back to back");
      for (int waited = 0; waited < 10000 && !(input_idle() && canceler_model_pkg::writes.size() == 0); waited++)
        host_cycles(20);
      expect_equal("coefficient writes left unplaced", canceler_model_pkg::writes.size(), 0);
      wait_ticks(10);
      check_reg("IN_OVERFLOWS", REG_IN_OVERFLOWS, 0);
      check_reg("IRQ_STATUS", REG_IRQ_STATUS, 0);

      // Read back a fifth of the taps with the passes running and adaptation off
      read_limit = 2;
      for (int t = 0; t < 640; t += 5)
        coef_read_paced(t / 8, t % 8);
      wait_all_replies();
      check_coef_reads(0);
      pass_check("128 coefficients read back while passes run");
      stop_ticks();

      // Bursts of REG_READ and COEF_READ with adaptation on
      reg_write(REG_STEP, 16'h5566);
      reg_write(REG_CONTROL, 3);
      resync_model();
      start_conversions(FULL_RATE_PS, -1);
      wait_ticks(10);
      first_residual = residuals;
      for (int burst = 0; burst < 6; burst++) begin
        for (int n = 0; n < 8; n++) begin
          void'(reg_read_request(constant_regs[n % 4]));
          void'(coef_read_request($urandom_range(79), $urandom_range(7)));
        end
        wait_all_replies();
        $display("read burst %0d: 16 replies in order", burst);
      end
      wait_ticks(3);
      stop_ticks();
      check_coef_reads(1);
      checks++;
      $display("check %0d RESIDUAL packets in sequence during the read bursts, %0d failures so far", residuals - first_residual, errors);
      check_reg("OUT_OVERFLOWS", REG_OUT_OVERFLOWS, 0);
      check_reg("IN_OVERFLOWS", REG_IN_OVERFLOWS, 0);
      check_reg("PKT_ERRORS", REG_PKT_ERRORS, 0);
      check_reg("TX_UNDERRUNS", REG_TX_UNDERRUNS, 0);
      check_traffic_codes();
      report_cycles();
    endtask

    // Tick time of the next conversion, from the timebase and the synchronizer
    static function longint next_tick_ps();
      longint now;
      int index;
      now = afe_channel_pkg::now_ps();
      index = int'((now - afe_channel_pkg::conv_start_ps) / afe_channel_pkg::conv_period_ps) + 1;
      return afe_channel_pkg::conversion_ps(index) + 3 * core_ps;
    endfunction

    // Queue a packet so that its last byte reaches the pin near target_ps
    static task stage_at(longint target_ps, int length);
      longint start_ps;
      start_ps = target_ps - longint'(length + 1) * HOST_PS;
      while (afe_channel_pkg::now_ps() < start_ps)
        #((start_ps - afe_channel_pkg::now_ps()) / 1000.0 + 0.001);
      @(host_edge);
    endtask

    // Coefficient accesses swept around the start and the end of the pass
    static task run_window();
      int offsets [$];
      longint tick_ps;
      longint value;
      int id;
      int tap;
      chip_reset();
      wait_clear();
      start_traffic(3, 16'h4433);
      canceler_model_pkg::strict_writes = 1;
      canceler_model_pkg::latency_ps = ACCESS_LATENCY_PS;
      wait_ticks(270);
      for (int o = -8; o <= 4; o++)
        offsets.push_back(o);
      for (int o = 28; o <= 40; o++)
        offsets.push_back(o);

      // Reads of words 78 and 79
      window_report = 1;
      foreach (offsets[i]) begin
        tick_ps = next_tick_ps();
        stage_at(tick_ps + offsets[i] * HOST_PS, 3);
        id = coef_read_request(78 + i % 2, i % 8);
        wait_reply(id);
        wait_ticks(2);
      end
      check_coef_reads(0);

      // Writes of words 0 and 1
      foreach (offsets[i]) begin
        tick_ps = next_tick_ps();
        tap = (i % 2) * 8 + (i * 3) % 8;
        value = canceler_model_pkg::coef[tap] + ((i % 4 < 2) ? 64'sd4194304 : -64'sd4194304);
        stage_at(tick_ps + offsets[i] * HOST_PS, 7);
        id = coef_write(tap / 8, tap % 8, value);
        wait_ticks(3);
      end
      window_report = 0;
      wait_ticks(3);
      stop_ticks();
      for (int t = 0; t < 16; t++)
        coef_read_paced(t / 8, t % 8);
      for (int t = 624; t < 640; t++)
        coef_read_paced(t / 8, t % 8);
      wait_all_replies();
      check_coef_reads(1);
      pass_check("words 0, 1, 78 and 79 after the sweep");
      check_traffic_codes();
      check_counters_clear();
      check_dc();
      report_cycles();
    endtask

    // Reset run

    // Access in the first host cycle after a reset, then a coefficient through the clear
    static task access_after_reset(string label, int tap, longint value);
      int data;
      int read_id;
      int write_id;
      read_id = reg_read_request(REG_ID);
      write_id = coef_write(tap / 8, tap % 8, value);
      void'(coef_read_request(tap / 8, tap % 8));
      wait_all_replies();
      checks++;
      if (!reply_data.exists(read_id) || reply_data[read_id] != 16'hEC08)
        fail({label, ": ID read right after the reset failed"});
      else
        $display("check %s: ID read right after the reset: ok", label);
      check_coef_reads(0);
    endtask

    // Canceler reset helpers

    // Stage a REG_WRITE that the model takes later, at the clear of a canceler reset
    static function int stage_reg_write(int address, int data);
      stage(8'h02);
      stage(address);
      stage(data >> 8);
      stage(data);
      return queue_staged();
    endfunction

    // Canceler reset command with control bits, and the STEP value for the model
    // at the clear. Without known the residuals go unchecked until the next clear.
    static function int cancel_command(int control, int step = -1, bit known = 1, bit zero = 0);
      int id;
      id = stage_reg_write(REG_CONTROL, control | 16'h0100);
      if (cancel_last == 0)
        cancel_first = id;
      cancel_last = id;
      cancel_control = control;
      cancel_step = step;
      cancel_known = known;
      cancel_zero = zero;
      return id;
    endfunction

    static task wait_residuals(int count);
      int target;
      int waited;
      target = residuals_total + count;
      waited = 0;
      while (residuals_total < target && rst_level && waited < (count + 20) * 60) begin
        @(host_edge);
        waited++;
      end
      if (residuals_total < target && rst_level)
        fail($sformatf("only %0d of %0d RESIDUAL packets came", residuals_total - (target - count), count));
    endtask

    // Poll CONTROL until the command bit falls
    static task wait_control(string label, int control);
      int data;
      int tries;
      tries = 0;
      do begin
        reg_read(REG_CONTROL, data);
        tries++;
      end while (data[8] && tries < 40 && rst_level);
      expect_equal({label, ": CONTROL after the clear"}, data, control);
    endtask

    // Wait for the first pass after the clear, where the model clears
    static task wait_cancel_done(string label);
      int waited;
      waited = 0;
      while (cancel_last != 0 && rst_level && waited < 2000) begin
        @(host_edge);
        waited++;
      end
      if (cancel_last != 0) begin
        fail({label, ": no RESIDUAL packet with PASS after the canceler reset"});
        canceler_model_pkg::cancel_reset(cancel_last);
        canceler_model_pkg::set_control(cancel_control);
        cancel_first = 0;
        cancel_last = 0;
      end
    endtask

    static longint read_latency_ps;
    static longint coef_latency_ps;
    static int longest_start;
    static int queued_starts;
    static int longest_stall;
    static int queued_stalls;

    // Pin-to-reply times of lone reads on a quiet line, the base of the stall figures
    static task measure_latency();
      int id;
      longint read_ps [$];
      longint coef_ps [$];
      for (int n = 0; n < 8; n++) begin
        id = reg_read_request(REG_ID);
        wait_reply(id);
        if (reply_seen.exists(id))
          read_ps.push_back(reply_ps[id] - packet_pin_ps[id]);
        id = coef_read_request(200, n);
        wait_reply(id);
        if (reply_seen.exists(id))
          coef_ps.push_back(reply_ps[id] - packet_pin_ps[id]);
        host_cycles(n + 1);
      end
      read_ps.sort();
      coef_ps.sort();
      read_latency_ps = read_ps.size() > 0 ? read_ps[0] : 0;
      coef_latency_ps = coef_ps.size() > 0 ? coef_ps[0] : 0;
      $display("lone REG_READ %0d ps and COEF_READ %0d ps from the pin to the reply", read_latency_ps, coef_latency_ps);
    endtask

    // Judge a stall from a command's last byte at the pin to the reply of a read
    // right behind it, less the time of a lone read. A reply that left right
    // behind a RESIDUAL packet was ready at the latest when that packet's seven
    // bytes were written, one a core cycle, so it is timed from that packet.
    static task judge_stall(string label, string what, int command, int read_id, longint base_ps, int limit,
                            inout int longest, inout int queued);
      int cycles;
      longint ready_ps;
      if (!reply_seen.exists(read_id) || !packet_pin_ps.exists(command))
        return;
      ready_ps = reply_ps[read_id];
      if (reply_queued[read_id]) begin
        queued++;
        ready_ps = reply_behind_ps[read_id] + 8 * core_ps;
      end
      cycles = int'((ready_ps - packet_pin_ps[command] - base_ps) / core_ps);
      checks++;
      if (cycles > limit + JITTER_CYCLES)
        fail($sformatf("%s: %s %0d core cycles after the command, over %0d", label, what, cycles, limit));
      else
        $display("check %s: %s %0d core cycles after the command%s: ok", label, what, cycles,
                 reply_queued[read_id] ? string'(", behind a RESIDUAL packet") : string'(""));
      if (cycles > longest)
        longest = cycles;
    endtask

    // Zero both samples until the first pass after the clear, which then has a
    // zero residual and sets both ZERO flags
    static task zero_samples();
      fork
        begin
          while (cancel_last != 0 && rst_level) begin
            for (int p = 0; p < 2; p++) begin
              afe_channel_pkg::offset[p] = 0;
              afe_channel_pkg::offset[p] = -afe_channel_pkg::channel_sample(p);
            end
            @(core_edge);
          end
          wait_strobe();
          afe_channel_pkg::offset[0] = 0;
          afe_channel_pkg::offset[1] = 0;
        end
      join_none
    endtask

    // Every strobe since first_strobe gave one RESIDUAL packet
    static task check_strobe_residuals(string label, int first_strobe, int first_residual);
      int forced;
      forced = 0;
      for (int i = first_strobe; i < afe_channel_pkg::strobe_ps[0].size(); i++)
        if (afe_channel_pkg::strobe_forced[0][i])
          forced++;
      expect_equal({label, ": RESIDUAL packets for the strobes"}, residuals_total - first_residual,
                   afe_channel_pkg::strobe_ps[0].size() - first_strobe - forced);
    endtask

    // Canceler reset delay_ps after a tick with conversions running, the command
    // between two coefficient writes and followed by reads of both
    static task cancel_reset(string label, int control, longint delay_ps);
      int command;
      int after_read;
      int earlier_read;
      int id_read;
      longint tick_ps;
      longint after_value;
      wait_all_replies();
      wait_strobe();
      tick_ps = afe_channel_pkg::strobe_ps[0][afe_channel_pkg::strobe_ps[0].size() - 1];
      stage_at(tick_ps + delay_ps, 11);
      void'(coef_write(6, 1, 64'sh0600_0001));
      command = cancel_command(control, -1, 1, 1);
      after_value = 64'sh0700_0002 + $urandom_range(255);
      void'(coef_write(7, 2, after_value));
      after_read = coef_read_request(7, 2);
      earlier_read = coef_read_request(6, 1);
      unmodelled_reads[after_read] = 1;
      unmodelled_reads[earlier_read] = 1;
      zero_samples();
      wait_all_replies();
      if (packet_pin_ps.exists(command))
        $display("%s: command at the pin %0d ns after the tick", label, (packet_pin_ps[command] - tick_ps) / 1000);
      judge_stall(label, "COEF_READ reply", command, after_read, coef_latency_ps, STALL_CYCLES, longest_stall, queued_stalls);

      // Both taps are read before the first pass after the clear adapts them
      expect_equal({label, ": coefficient written after the command"}, reply_coef.exists(after_read) ? reply_coef[after_read] : -1, after_value);
      expect_equal({label, ": coefficient written before the command"}, reply_coef.exists(earlier_read) ? reply_coef[earlier_read] : -1, 0);
      wait_control(label, control);
      wait_cancel_done(label);

      // Access after the clear. The tap is read once the model has placed the
      // write against a pass, because the model keeps no value between passes.
      id_read = reg_read_request(REG_ID);
      void'(coef_write(32, 1, 64'sh0008_0003));
      wait_all_replies();
      expect_equal({label, ": ID read after the clear"}, reply_data.exists(id_read) ? reply_data[id_read] : -1, 16'hEC08);
      for (int waited = 0; canceler_model_pkg::writes.size() > 0 && waited < 400 && rst_level; waited++)
        @(host_edge);
      void'(coef_read_request(32, 1));
      wait_all_replies();
      check_coef_reads(0);
      wait_residuals(2);
    endtask

    // Chip reset, then the first-cycle access and traffic again
    static task after_chip_reset(string label, int tap);
      string name;
      int data;
      access_after_reset(label, tap, 64'sh0100_0000 + tap);
      name = {label, ": CONTROL"};
      check_reg(name, REG_CONTROL, 0);
      name = {label, ": PKT_ERRORS"};
      check_reg(name, REG_PKT_ERRORS, 0);
      name = {label, ": IN_OVERFLOWS"};
      check_reg(name, REG_IN_OVERFLOWS, 0);
      canceler_model_pkg::settle();
      check_coef_reads(1);
      zero_estimate_next = 1;
      start_traffic(3, 16'h2233);
      wait_ticks(30);
    endtask

    static task run_resets();
      string label;
      int data;
      int seen;
      int spacing;
      int first_strobe;
      int first_residual;
      int first_zero;
      int strides [4];
      longint periods [4];
      longint first_ps;
      chip_reset();

      // Status in the first host cycle after the release
      reg_read(REG_STATUS, data);
      expect_equal("STATUS.CLEAR right after the reset", data & 1, 1);
      wait_clear();
      measure_latency();
      start_traffic(3, 16'h2233, 8);
      wait_ticks(40);

      // Canceler reset across the symbol period at four rates, conversions running
      periods = '{FULL_RATE_PS, 110 * core_ps + core_ps / 2, 130 * core_ps + core_ps / 3, 150 * core_ps + core_ps / 4};
      strides = '{5, 9, 11, 13};

      // Count from the next strobe, with the packets of those already logged still to come
      first_strobe = afe_channel_pkg::strobe_ps[0].size();
      first_residual = residuals_total + first_strobe - next_tick;
      first_zero = zero_residuals;
      held_ticks = 0;
      held_symbols = 0;
      longest_stall = 0;
      queued_stalls = 0;
      foreach (periods[r]) begin
        if (r > 0) begin
          afe_channel_pkg::stop_conversions();
          core_cycles(300);
          resync_model();
          start_conversions(periods[r], -1);
          wait_ticks(3);
        end
        spacing = int'(periods[r] / core_ps);
        $display("canceler resets at %0d-cycle strobe spacing", spacing);
        for (int delay = 0; delay < spacing; delay += strides[r])
          cancel_reset($sformatf("canceler reset %0d cycles after a tick, %0d-cycle spacing", delay, spacing), 3, delay * core_ps);
      end
      stop_ticks();
      check_strobe_residuals("canceler resets", first_strobe, first_residual);
      check_traffic_codes();
      checks++;
      if (held_symbols == 0)
        fail($sformatf("no tick in a canceler reset or clear took a symbol (%0d ticks held)", held_ticks));
      else
        $display("check %0d of %0d ticks in a canceler reset or clear took a symbol: ok", held_symbols, held_ticks);
      checks++;
      if (zero_residuals == first_zero)
        fail("no residual after a canceler clear set both ZERO flags");
      else
        $display("check %0d residuals after a canceler clear set both ZERO flags: ok", zero_residuals - first_zero);
      $display("longest COEF_READ stall behind a command %0d core cycles, %0d replies queued behind a packet", longest_stall, queued_stalls);
      check_reg("GAP_ERRORS after the canceler resets", REG_GAP_ERRORS, 0);
      check_reg("TX_UNDERRUNS after the canceler resets", REG_TX_UNDERRUNS, 0);
      check_reg("IN_OVERFLOWS after the canceler resets", REG_IN_OVERFLOWS, 0);
      check_reg("PKT_ERRORS after the canceler resets", REG_PKT_ERRORS, 0);
      resync_model();
      start_conversions(FULL_RATE_PS, -1);
      wait_ticks(3);

      // Chip reset in mid-pass
      wait_strobe();
      core_cycles(40);
      chip_reset(200.0);
      after_chip_reset("chip reset in mid-pass", 9 * 8 + 4);

      // Chip reset with packets on both streams
      for (int n = 0; n < 40; n++)
        void'(coef_write(100 + n, n % 8, n));
      while (!(packet_bytes.size() == 3 && packet_bytes[0] == 8'h81))
        @(host_edge);
      #(DRIVE_NS + 1.0);
      checks++;
      if (current.size() == 0)
        fail("input stream not in a packet at the chip reset");
      else
        $display("check chip reset lands with %0d bytes of an input packet left and an output packet half sent: ok", current.size());
      chip_reset(200.0);
      after_chip_reset("chip reset during packets", 10 * 8 + 5);

      // Both resets together, the canceler reset waiting and then clearing
      for (int n = 0; n < 2; n++) begin
        wait_strobe();
        stage(8'h02);
        stage(REG_CONTROL);
        stage(8'h01);
        stage(8'h03);
        seen = queue_staged();
        model_on = 0;
        while (!packet_pin_ps.exists(seen))
          @(host_edge);
        core_cycles(n == 0 ? 40 : 130);
        chip_reset(200.0);
        label = n == 0 ? string'("chip reset with a canceler reset waiting") : string'("chip reset during the canceler clear");
        after_chip_reset(label, (11 + n) * 8 + 6);
      end

      // Chip reset swept across a REG_READ and its reply
      stop_ticks();
      for (int step = 0; step < 44; step++) begin
        void'(reg_read_request(REG_ID));
        while (current.size() == 0)
          @(host_edge);
        first_ps = afe_channel_pkg::now_ps();
        #(step * 7.0);
        chip_reset(200.0);
        data = reg_read_request(REG_STEP);
        seen = reg_read_request(REG_PKT_ERRORS);
        wait_all_replies();
        checks++;
        if (!reply_data.exists(data) || reply_data[data] != 0 || !reply_data.exists(seen) || reply_data[seen] != 0)
          fail($sformatf("reset %0d ns into a transfer: the STEP and PKT_ERRORS reads after it failed", step * 7));
      end
      $display("check chip reset at 44 points across a REG_READ and its reply: %0d failures", errors);
      check_reg("PKT_ERRORS after the sweep", REG_PKT_ERRORS, 0);
      check_reg("IN_OVERFLOWS after the sweep", REG_IN_OVERFLOWS, 0);
      wait_clear();
      zero_estimate_next = 1;
      start_traffic(3, 16'h2233);
      wait_ticks(30);
      stop_ticks();
      check_dc();
      report_cycles();
      test_mode_resets();
    endtask

    // Test mode: the command is ignored and rst_n acts at once
    static task test_mode_resets();
      longint value;
      int data;
      int id;
      set_test_mode(1);
      host_cycles(4);
      void'(coef_write(12, 1, 64'sh0C00_0001));
      coef_read(12, 1, value);
      reg_write(REG_CONTROL, 16'h0103);
      coef_read(12, 1, value);
      expect_equal("test mode: coefficient after the canceler reset command", value, 64'sh0C00_0001);
      reg_read(REG_ID, data);
      expect_equal("test mode: ID read after the command", data, 16'hEC08);
      assert_chip_reset();
      set_test_mode(1);
      #200;

      // First byte on the pins before the release, taken at the next edge
      @(host_edge);
      id = reg_read_request(REG_ID);
      #5;
      set_reset(1);
      wait_all_replies();
      expect_equal("test mode: ID read taken at the first edge after the release", reply_data.exists(id) ? reply_data[id] : -1, 16'hEC08);
      check_reg("test mode: PKT_ERRORS after the release", REG_PKT_ERRORS, 0);
      set_test_mode(0);
      chip_reset();
      wait_clear();
      check_reg("ID after test mode", REG_ID, 16'hEC08);
      check_reg("CONTROL after test mode", REG_CONTROL, 0);
    endtask

    // Canceler reset run

    static int traffic_step;

    // Canceler reset delay_ps after a tick, with a REG_READ of CONTROL or 64 STEP
    // writes right behind it. STEP changes under the passes in the second case,
    // so their residuals are not checked until the next clear.
    static task cancel_in_traffic(string label, int control, longint delay_ps, bit steps);
      longint tick_ps;
      int command;
      int read_id;
      int base_step;
      wait_all_replies();
      wait_strobe();
      tick_ps = afe_channel_pkg::strobe_ps[0][afe_channel_pkg::strobe_ps[0].size() - 1];
      stage_at(tick_ps + delay_ps, 4);
      if (steps) begin
        base_step = traffic_step;
        traffic_step = base_step ^ 16'h0100;
        command = cancel_command(control, traffic_step, 0, 0);
        for (int n = 0; n < 64; n++)
          void'(stage_reg_write(REG_STEP, base_step ^ ((64 - n) << 8)));
        read_id = reg_read_request(REG_STEP);
      end
      else begin
        command = cancel_command(control, -1, 1, 1);
        read_id = reg_read_request(REG_CONTROL);
      end
      wait_reply(read_id, 40000);
      if (!reply_seen.exists(read_id))
        return;
      if (steps)
        expect_equal({label, ": STEP after 64 writes behind the command"}, reply_data[read_id], traffic_step);
      else begin
        expect_equal({label, ": CONTROL read right behind the command"}, reply_data[read_id], control | 16'h0100);
        judge_stall(label, "reset start", command, read_id, read_latency_ps, START_CYCLES, longest_start, queued_starts);
      end
      wait_control(label, control);
      wait_cancel_done(label);
      wait_residuals(2);
    endtask

    // Sixteen commands back to back at the full input rate, then 25 STEP writes
    // with no gap. Every command after the first comes in the reset or clear of
    // the one before.
    static task command_burst(string label, bit running);
      int command;
      for (int n = 0; n < 16; n++)
        if (running)
          command = cancel_command(0, 16'h1218, 1, 1);
        else
          command = stage_reg_write(REG_CONTROL, 16'h0100);
      for (int n = 0; n < 25; n++)
        void'(stage_reg_write(REG_STEP, 16'h1200 + n));
      $display("%s: 16 canceler reset commands and 25 STEP writes queued back to back", label);
      while (!input_idle())
        host_cycles(1);
      wait_control(label, 0);
      if (running)
        wait_cancel_done(label);
      else begin
        canceler_model_pkg::cancel_reset(command);
        canceler_model_pkg::set_control(0);
        canceler_model_pkg::set_step(16'h1218);
      end
      check_reg({label, ": STEP after the burst"}, REG_STEP, 16'h1218);
      check_reg({label, ": IN_OVERFLOWS"}, REG_IN_OVERFLOWS, 0);
      check_reg({label, ": PKT_ERRORS"}, REG_PKT_ERRORS, 0);
    endtask

    // Early strobes 92 cycles after a tick whose pass a canceler reset waits
    // for. The tick logic is not reset, so each is a gap.
    static task gaps_across_reset(int count);
      string label;
      longint tick_ps;
      for (int n = 0; n < count; n++) begin
        label = $sformatf("early strobe with a command %0d cycles after the tick", 10 + n * 12);
        wait_all_replies();
        wait_strobe();
        tick_ps = afe_channel_pkg::strobe_ps[0][afe_channel_pkg::strobe_ps[0].size() - 1];
        afe_channel_pkg::early_after = afe_channel_pkg::strobe_ps[0].size();
        afe_channel_pkg::early_gap = 92;
        stage_at(tick_ps + longint'(10 + n * 12) * core_ps, 4);
        void'(cancel_command(3, -1, 1, 1));
        wait_control(label, 3);
        wait_cancel_done(label);
        afe_channel_pkg::early_after = -1;
        wait_residuals(2);
      end
      check_reg("GAP_ERRORS after the early strobes", REG_GAP_ERRORS, count);
      check_reg("IRQ_STATUS after the early strobes", REG_IRQ_STATUS, 16'h0001);
      reg_write(REG_IRQ_STATUS, 16'h0001);
    endtask

    static task run_cancel();
      string label;
      longint period_ps;
      int first_strobe;
      int first_residual;
      int points;
      chip_reset();
      wait_clear();
      measure_latency();

      // Commands back to back with no ticks
      command_burst("no ticks", 0);

      // Strobes 93 to 102 cycles apart, the command across the symbol period
      traffic_step = 16'h2233;
      held_ticks = 0;
      held_symbols = 0;
      longest_start = 0;
      queued_starts = 0;
      for (int spacing = 93; spacing <= 102; spacing++) begin
        period_ps = longint'(spacing) * core_ps + core_ps / 3;
        first_strobe = afe_channel_pkg::strobe_ps[0].size();
        first_residual = residuals_total;
        if (spacing == 93)
          start_traffic(3, traffic_step, 6, period_ps);
        else begin
          resync_model();
          start_conversions(period_ps, -1);
        end
        wait_residuals(3);
        $display("canceler resets at %0d-cycle strobe spacing", spacing);
        points = 0;
        for (int delay = 0; delay < spacing; delay += 7) begin
          label = $sformatf("%0d-cycle spacing, command %0d cycles after a tick", spacing, delay);
          cancel_in_traffic(label, 3, delay * core_ps, points % 4 == 3);
          points++;
        end
        stop_ticks();
        check_strobe_residuals($sformatf("%0d-cycle spacing", spacing), first_strobe, first_residual);
        check_reg($sformatf("IN_OVERFLOWS after the resets at %0d-cycle spacing", spacing), REG_IN_OVERFLOWS, 0);
      end
      check_traffic_codes();
      checks++;
      if (held_symbols == 0)
        fail($sformatf("no tick in a canceler reset or clear took a symbol (%0d ticks held)", held_ticks));
      else
        $display("check %0d of %0d ticks in a canceler reset or clear took a symbol: ok", held_symbols, held_ticks);
      $display("longest reset start %0d core cycles after the command, %0d replies queued behind a packet", longest_start, queued_starts);

      // Early strobes across the reset, then commands back to back with passes running
      resync_model();
      start_conversions(FULL_RATE_PS, -1);
      wait_residuals(5);
      gaps_across_reset(6);
      command_burst("passes running", 1);
      wait_residuals(10);
      stop_ticks();
      check_traffic_codes();
      check_reg("GAP_ERRORS", REG_GAP_ERRORS, 6);
      check_reg("TX_OVERFLOWS", REG_TX_OVERFLOWS, 0);
      check_reg("TX_UNDERRUNS", REG_TX_UNDERRUNS, 0);
      check_reg("IN_OVERFLOWS", REG_IN_OVERFLOWS, 0);
      check_reg("OUT_OVERFLOWS", REG_OUT_OVERFLOWS, 0);
      check_reg("PKT_ERRORS", REG_PKT_ERRORS, 0);
      check_reg("IRQ_STATUS", REG_IRQ_STATUS, 0);
    endtask

    // Minimum-length reset run

    localparam longint RESET_MIN_PS = 200000;
    localparam longint EDGE_CLEARANCE_PS = 400;
    localparam int RELEASE_EDGES = 3;

    static bit reset_noise;
    static int noise_bytes;
    static longint quiet_until_ps;
    static longint host_phase_ps;
    static longint core_phase_ps;

    // Read $realtime through a variable, because a cast in place gives whole ns
    // in Verilator 5.046 and the releases here need picoseconds.
    static function longint exact_ps();
      realtime now;
      now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    static task wait_until(longint time_ps);
      if (time_ps > exact_ps())
        #((time_ps - exact_ps()) / 1000.0);
    endtask

    // Take each clock's phase once
    static task measure_phases();
      @(host_edge);
      host_phase_ps = exact_ps();
      @(core_edge);
      core_phase_ps = exact_ps();
    endtask

    static function bit near_edge(longint time_ps);
      longint host_offset;
      longint core_offset;
      host_offset = (time_ps - host_phase_ps) % HOST_PS;
      core_offset = (time_ps - core_phase_ps) % core_ps;
      return host_offset < EDGE_CLEARANCE_PS || host_offset > HOST_PS - EDGE_CLEARANCE_PS
          || core_offset < EDGE_CLEARANCE_PS || core_offset > core_ps - EDGE_CLEARANCE_PS;
    endfunction

    // Release 200 ns after held_from_ps, moved up to 1.6 ns later where that would
    // meet a clock edge, because a release on an edge leaves the first cycle undefined.
    static function longint release_time(longint held_from_ps);
      longint release_ps;
      release_ps = held_from_ps + RESET_MIN_PS;
      while (near_edge(release_ps))
        release_ps += 100;
      return release_ps;
    endfunction

    // Assert rst_n now, with start-of-packet bytes on the input until the release
    static task assert_min_reset(bit keep_conversions = 0);
      assert_chip_reset(keep_conversions);
      reset_noise = 1;
      quiet_until_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    endtask

    // Release, stop the conversions first if stop_ps is given, and return at the
    // release in the host domain
    static task release_min_reset(longint held_from_ps, longint stop_ps, output longint low_ps);
      longint release_ps;
      release_ps = release_time(held_from_ps);
      if (stop_ps > 0) begin
        wait_until(stop_ps);
        afe_channel_pkg::stop_conversions();
      end
      wait_until(release_ps);
      set_reset(1);
      low_ps = release_ps - held_from_ps;
      host_cycles(2);
      reset_noise = 0;
      quiet_until_ps = exact_ps() + 1500;
    endtask

    // Reads from the first host cycle after the release
    static task first_access(string label, int status = 16'h0001, int irq_status = 0);
      int ids [4];
      int addresses [4];
      int wanted [4];
      int data;
      addresses = '{REG_STATUS, REG_PKT_ERRORS, REG_IRQ_STATUS, REG_STEP};
      wanted = '{status, 0, irq_status, 0};
      foreach (ids[i])
        ids[i] = reg_read_request(addresses[i]);
      wait_all_replies(20000);
      checks++;
      foreach (ids[i]) begin
        data = reply_data.exists(ids[i]) ? reply_data[ids[i]] : -1;
        if (data != wanted[i])
          fail($sformatf("%s: register 0x%02h read 0x%0h right after the reset, expected 0x%0h", label, addresses[i], data, wanted[i]));
      end
    endtask

    // Power-up from random contents, rst_n released 200 ns after the first host edge
    static task power_up_reset();
      longint low_ps;
      reset_noise = 1;
      quiet_until_ps = 64'h7FFF_FFFF_FFFF_FFFF;
      measure_phases();
      release_min_reset(host_phase_ps, 0, low_ps);
      afe_channel_pkg::clear_logs();
      $display("power-up reset held %0d ps after the first host edge, %0d start bytes on the input", low_ps, noise_bytes);
      first_access("power-up reset");
      pass_check("power-up reset: first-cycle reads give STATUS 0x0001 and no byte taken in reset");

      // Reset values and the memory clear
      check_reg("ID", REG_ID, 16'hEC08);
      check_reg("CONTROL", REG_CONTROL, 0);
      check_reg("IRQ_ENABLE", REG_IRQ_ENABLE, 0);
      check_reg("PASS_CYCLES", REG_PASS_CYCLES, 0);
      check_reg("LOOP_CYCLES", REG_LOOP_CYCLES, 0);
      check_counters_clear();
      check_dc();
      wait_clear();
      for (int t = 0; t < 640; t += 5)
        coef_read_paced(t / 8, t % 8);
      wait_all_replies();
      canceler_model_pkg::settle();
      check_coef_reads(1);
      pass_check("power-up reset: pass words read as zero after the clear");
    endtask

    // Chip reset at random points of random traffic, conversions running into the reset
    static task traffic_resets(int count);
      longint assert_ps;
      longint low_ps;
      longint value;
      string label;
      int tap;
      int late_codes;
      int strobes;
      int strobes_in_reset;
      strobes_in_reset = 0;
      for (int n = 0; n < count; n++) begin
        label = $sformatf("traffic reset %0d", n);
        zero_estimate_next = 1;
        reg_write(REG_IRQ_ENABLE, 16'h0020);
        start_traffic(3, 16'h2233 + 16'h1111 * (n % 3));
        wait_ticks(4);

        // Leave a coefficient, a packet error and irq behind
        tap = $urandom_range(639);
        value = 64'sh0010_0000 + $urandom_range(16'hFFFF);
        void'(coef_write(tap / 8, tap % 8, value));
        stage(8'hE5);
        void'(queue_staged());
        wait_ticks(3 + $urandom_range(4));
        expect_equal({label, ": irq before the reset"}, irq_level, 1);

        // Odd resets hold a strobe, even ones land anywhere in a symbol
        wait_strobe();
        if (n % 2)
          assert_ps = next_tick_ps() - 1000 * longint'($urandom_range(30, 150));
        else
          assert_ps = exact_ps() + 1000 * longint'($urandom_range(1, 690));
        wait_until(assert_ps);
        assert_ps = exact_ps();
        strobes = afe_channel_pkg::strobe_ps[0].size();
        assert_min_reset(1);
        release_min_reset(assert_ps, assert_ps + RESET_MIN_PS - 40000, low_ps);
        strobes = afe_channel_pkg::strobe_ps[0].size() - strobes;
        if (strobes > 0)
          strobes_in_reset++;
        $display("%s: held %0d ps from %0d ns after a tick, %0d strobes in it", label, low_ps,
                 (assert_ps - afe_channel_pkg::strobe_ps[0][afe_channel_pkg::strobe_ps[0].size() - 1 - strobes]) / 1000, strobes);
        expect_equal({label, ": irq at the release"}, irq_level, 0);
        first_access(label);
        check_reg({label, ": CONTROL"}, REG_CONTROL, 0);
        check_reg({label, ": GAP_ERRORS"}, REG_GAP_ERRORS, 0);
        check_reg({label, ": TX_UNDERRUNS"}, REG_TX_UNDERRUNS, 0);
        check_reg({label, ": TX_OVERFLOWS"}, REG_TX_OVERFLOWS, 0);
        check_reg({label, ": IN_OVERFLOWS"}, REG_IN_OVERFLOWS, 0);
        check_dc();

        // No code, tick or packet from the strobes in the reset
        late_codes = 0;
        for (int p = 0; p < 2; p++)
          foreach (afe_channel_pkg::code_ps[p][i])
            if (afe_channel_pkg::code_ps[p][i] > assert_ps)
              late_codes++;
        expect_equal({label, ": codes taken after the assertion"}, late_codes, 0);
        expect_equal({label, ": RESIDUAL packets after the reset"}, residuals, 0);
        check_traffic_codes();

        // The coefficient is cleared
        wait_clear();
        coef_read(tap / 8, tap % 8, value);
        expect_equal($sformatf("%s: tap %0d after the clear", label, tap), value, 0);
      end
      zero_estimate_next = 1;
      start_traffic(3, 16'h2233);
      wait_ticks(20);
      stop_ticks();
      check_traffic_codes();
      checks++;
      if (strobes_in_reset < count / 2)
        fail($sformatf("only %0d of %0d traffic resets held a strobe", strobes_in_reset, count));
      else
        $display("check %0d of %0d traffic resets held a strobe: ok", strobes_in_reset, count);
    endtask

    // One strobe, captured at core edge cycle after the pin rises, and a SYMBOLS
    // packet right behind the release when symbol is set. A strobe after the
    // release in the core domain is a tick in the clear. It takes the symbol, or
    // sends the idle code and counts an underrun.
    static task strobe_after_release(int cycle, bit symbol);
      longint assert_ps;
      longint capture_ps;
      longint low_ps;
      longint seen_ps;
      string label;
      int strobes;
      int code0;
      int code1;
      bit tick;
      begin
        label = $sformatf("strobe at core edge %0d%s", cycle, symbol ? string'(" with a symbol queued") : string'(""));
        tick = cycle > RELEASE_EDGES;
        code0 = 3 + cycle % 11;
        code1 = 29 - cycle % 11;
        @(host_edge);
        assert_ps = exact_ps() + 1000 * longint'($urandom_range(1, 18)) + 250;
        capture_ps = release_time(assert_ps);
        capture_ps = core_phase_ps + ((capture_ps - core_phase_ps) / core_ps + cycle) * core_ps;
        strobes = afe_channel_pkg::strobe_ps[0].size();
        wait_until(assert_ps);
        assert_min_reset();

        // The model's strobe reaches the chip three and a half core cycles after its conversion
        afe_channel_pkg::start_conversions(capture_ps - 3 * core_ps - core_ps / 2, FULL_RATE_PS, 1);
        release_min_reset(assert_ps, 0, low_ps);
        if (symbol)
          send_symbols(code0, code1);
        first_access(label, symbol ? 16'h0101 : 16'h0001, tick && !symbol && cycle < 10 ? 16'h0004 : 0);
        host_cycles(60);
        afe_channel_pkg::stop_conversions();

        // Strobe where intended, then one RESIDUAL packet for each tick
        checks++;
        seen_ps = afe_channel_pkg::strobe_ps[0].size() > strobes ? afe_channel_pkg::strobe_ps[0][strobes] : -1;
        if (afe_channel_pkg::strobe_ps[0].size() != strobes + 1 || seen_ps > capture_ps + 1000 || seen_ps < capture_ps - 1000) begin
          fail($sformatf("strobe for core edge %0d after the pin rises not captured at %0d ps (%0d strobes, first at %0d ps)", cycle,
                         capture_ps, afe_channel_pkg::strobe_ps[0].size() - strobes, seen_ps));
          return;
        end
        expect_equal($sformatf("RESIDUAL packets from a %s", label), residuals, tick);
        if (residuals > 0) begin
          expect_equal($sformatf("PASS flag of the tick of the %s, in the clear", label), last_flags & 1, 0);
          expect_equal($sformatf("IDLE flag of the tick of the %s", label), (last_flags >> 1) & 1, !symbol);
        end

        // Codes at both AFEs, and the underrun when the transmit FIFO was empty
        for (int p = 0; p < 2; p++) begin
          expect_equal($sformatf("codes taken by AFE %0d at the %s", p, label), afe_channel_pkg::strobe_codes[p][strobes], tick);
          if (tick && afe_channel_pkg::strobe_codes[p][strobes] > 0)
            expect_equal($sformatf("code taken by AFE %0d at the %s", p, label), afe_channel_pkg::strobe_code[p][strobes],
                         symbol ? (p == 0 ? code0 : code1) : afe_channel_pkg::IDLE_CODE);
        end
        check_reg({label, ": STATUS after the tick"}, REG_STATUS, 0);
        check_reg({label, ": TX_UNDERRUNS"}, REG_TX_UNDERRUNS, tick && !symbol);
        check_reg({label, ": IRQ_STATUS"}, REG_IRQ_STATUS, tick && !symbol ? 16'h0004 : 0);
        check_reg({label, ": GAP_ERRORS"}, REG_GAP_ERRORS, 0);
      end
    endtask

    // One strobe at each core edge from the first after the pin rises
    static task strobe_release_sweep();
      for (int cycle = 1; cycle <= RELEASE_EDGES + 3; cycle++)
        strobe_after_release(cycle, 0);
    endtask

    // A tick in the clear 45 to 70 core cycles after the pin rises, with a
    // symbol taken in the clear and with the transmit FIFO empty
    static task symbol_in_clear_sweep();
      for (int cycle = 45; cycle <= 70; cycle += 5) begin
        strobe_after_release(cycle, 1);
        strobe_after_release(cycle, 0);
      end
    endtask

    // Queue the transfer at a host edge, so its first byte is captured at the next.
    // The canceler reset command follows a COEF_WRITE of 7 bytes.
    static task sweep_point(bit command, output longint first_ps, output int read_id);
      @(host_edge);
      first_ps = exact_ps() + HOST_PS;
      if (command) begin
        void'(coef_write(20, 5, 64'sh0BAD_0005));
        first_ps += 7 * HOST_PS;
        reg_write(REG_CONTROL, 16'h0100);
        read_id = reg_read_request(REG_CONTROL);
      end
      else begin
        reg_write(REG_STEP, 16'h1234);
        read_id = reg_read_request(REG_STEP);
      end
    endtask

    // Chip reset swept over a transfer in steps shorter than a core cycle
    static task reset_sweep(string name, bit command, longint step_ps, int wanted_reply);
      longint first_ps;
      longint span_ps;
      longint assert_ps;
      longint low_ps;
      longint shortest;
      longint longest;
      longint value;
      int read_id;
      int earlier_reply;
      int points;
      int replied;
      int data;
      int failures;

      // One transfer with no reset gives the span
      sweep_point(command, first_ps, read_id);
      wait_reply(read_id);
      span_ps = exact_ps() - first_ps;
      expect_equal({name, " sweep: reply with no reset"}, reply_data.exists(read_id) ? reply_data[read_id] : -1, wanted_reply);
      if (command) begin
        coef_read(20, 5, value);
        expect_equal({name, " sweep: coefficient written before the command"}, value, 0);
      end
      $display("%s sweep: %0d ns from the first byte to the reply, rst_n asserted every %0d ps over it", name,
               span_ps / 1000, step_ps);

      points = 0;
      replied = 0;
      failures = errors;
      shortest = 1 << 30;
      longest = 0;
      for (longint offset = -HOST_PS + 250; offset <= span_ps; offset += step_ps) begin
        sweep_point(command, first_ps, read_id);
        assert_ps = first_ps + offset;
        wait_until(assert_ps);
        earlier_reply = reply_seen.exists(read_id) ? reply_data[read_id] : -1;
        assert_min_reset();
        release_min_reset(assert_ps, 0, low_ps);
        if (low_ps < shortest)
          shortest = low_ps;
        if (low_ps > longest)
          longest = low_ps;
        first_access($sformatf("%s sweep, reset %0d ps after the first byte", name, offset));
        if (earlier_reply >= 0) begin
          replied++;
          if (earlier_reply != wanted_reply)
            fail($sformatf("%s sweep: reply before the reset at %0d ps read 0x%0h", name, offset, earlier_reply));
        end
        if (command) begin
          reg_read(REG_CONTROL, data);
          if (data != 0)
            fail($sformatf("%s sweep: CONTROL 0x%0h after the reset at %0d ps", name, data, offset));
          coef_read(20, 5, value);
          if (value != 0)
            fail($sformatf("%s sweep: coefficient 0x%0h after the reset at %0d ps", name, value, offset));
        end
        points++;
        if (points % 40 == 0)
          $display("%s sweep: %0d resets, %0d failures", name, points, errors - failures);
      end
      checks++;
      $display("check %s sweep: %0d resets held %0d to %0d ps, %0d after the reply, %0d failures", name, points,
               shortest, longest, replied, errors - failures);
    endtask

    // STATUS.PASS through the clear after a chip reset, with no strobe. A
    // coefficient write waits for the end of the clear behind eight STATUS reads.
    static task pass_flag_in_clear(int count);
      longint assert_ps;
      longint low_ps;
      int ids [8];
      int data;
      int set_reads;
      int straddled;
      int clearing;
      int failures;
      straddled = 0;
      failures = errors;
      for (int n = 0; n < count; n++) begin
        @(host_edge);
        assert_ps = exact_ps() + 1000 * longint'(n % 19) + 250;
        wait_until(assert_ps);
        assert_min_reset();
        release_min_reset(assert_ps, 0, low_ps);
        host_cycles(10 + n % 6);
        void'(coef_write(90 + n % 8, n % 8, 64'sh0505_0000 + n));
        foreach (ids[i])
          ids[i] = reg_read_request(REG_STATUS);
        wait_all_replies(20000);
        set_reads = 0;
        clearing = 0;
        foreach (ids[i]) begin
          data = reply_data.exists(ids[i]) ? reply_data[ids[i]] : -1;
          if (data[1])
            set_reads++;
          if (data[0])
            clearing++;
        end
        checks++;
        if (set_reads > 0)
          fail($sformatf("chip reset %0d: STATUS.PASS read 1 in %0d of 8 reads around the end of the clear, no pass ran", n, set_reads));
        if (clearing > 0 && clearing < 8)
          straddled++;
      end
      checks++;
      if (straddled < count / 2)
        fail($sformatf("the STATUS reads straddled the end of the clear after only %0d of %0d chip resets", straddled, count));
      else
        $display("check STATUS reads on both sides of the end of the clear after %0d of %0d chip resets, %0d failures: %s", straddled, count,
                 errors - failures, errors == failures ? string'("ok") : string'("failed"));
    endtask

    // STATUS.PASS read across the symbol period with strobes 150 core cycles
    // apart. The read is made within EFFECT_CYCLES of its last byte at the pin.
    static task pass_flag_in_passes();
      longint tick_ps;
      int id;
      int offset;
      int data;
      int in_pass;
      int between;
      in_pass = 0;
      between = 0;
      wait_clear();
      start_traffic(3, 16'h2233, 4, 150 * core_ps + core_ps / 4);
      wait_ticks(3);
      for (int n = 0; n < 40; n++) begin
        wait_strobe();
        tick_ps = afe_channel_pkg::strobe_ps[0][afe_channel_pkg::strobe_ps[0].size() - 1];
        stage_at(tick_ps + longint'(2 + n * 37 % 140) * core_ps, 2);
        id = reg_read_request(REG_STATUS);
        wait_reply(id);
        if (!reply_seen.exists(id))
          continue;
        offset = int'((packet_pin_ps[id] - tick_ps) / core_ps);
        data = reply_data[id];
        if (offset >= 3 && offset <= 60) begin
          in_pass++;
          if (!data[1])
            fail($sformatf("STATUS read %0d core cycles after a tick, in its pass, has PASS clear (0x%04h)", offset, data));
        end
        else if (offset >= 100 && offset <= 135) begin
          between++;
          if (data[1])
            fail($sformatf("STATUS read %0d core cycles after a tick, between passes, has PASS set (0x%04h)", offset, data));
        end
      end
      stop_ticks();
      checks++;
      if (in_pass < 8 || between < 8)
        fail($sformatf("only %0d STATUS reads in a pass and %0d between passes", in_pass, between));
      else
        $display("check STATUS.PASS set in %0d reads in a pass and clear in %0d reads between passes: ok", in_pass, between);
    endtask

    static task run_reset_sweep();
      power_up_reset();
      traffic_resets(8);
      strobe_release_sweep();
      symbol_in_clear_sweep();
      pass_flag_in_clear(24);
      reset_sweep("transfer", 0, 3000, 16'h1234);
      reset_sweep("canceler reset", 1, 7000, 16'h0100);

      // Canceler reset after the sweep, CONTROL read right behind the command and after the clear
      reg_write(REG_CONTROL, 16'h0103);
      check_reg("CONTROL right behind a canceler reset command", REG_CONTROL, 16'h0103);
      wait_control("canceler reset after the sweep", 16'h0003);
      check_reg("PKT_ERRORS", REG_PKT_ERRORS, 0);
      check_reg("IN_OVERFLOWS", REG_IN_OVERFLOWS, 0);
      pass_flag_in_passes();
    endtask

    // DC offset reads

    localparam int PASS_BUDGET = 93;

    static longint offsets_seen [$];
    static int torn_back [2];
    static int torn_spaced [2];
    static int torn_carries [2];
    static logic [15:0] low_ones [2];
    static logic [15:0] low_zeros [2];
    static int torn_borrows [2];
    static int offset_carries [2];
    static int offset_borrows [2];
    static int stale_reads;

    static function bit is_held(logic [31:0] value, longint values [$]);
      foreach (values[i])
        if (values[i][31:0] == value)
          return 1;
      return 0;
    endfunction

    static function string offset_list(longint values [$]);
      string text;
      text = "";
      foreach (values[i])
        text = {text, i > 0 ? string'(" ") : string'(""), $sformatf("0x%08h", values[i][31:0])};
      return text;
    endfunction

    // Offsets of one pair that a register read can have returned, into
    // offsets_seen. The register is read after the request's last byte is at the
    // pin and before the reply's first byte leaves. An offset changes at most 93
    // core cycles after its tick, the pass budget that PASS_CYCLES is held to. So
    // every tick 93 cycles or more before the request has changed the offset, and
    // no tick after the reply's first byte has. The model's offsets after each
    // count of ticks between those two are accepted, two or three values at the
    // full rate.
    static task dc_window(int id, int pair, output int lowest, output int highest);
      int waited;
      lowest = ticks_before(packet_pin_ps[id] - PASS_BUDGET * core_ps, 1);
      highest = ticks_before(reply_ps[id], 0);

      // Wait for the model to take the residuals of the ticks before the reply
      waited = 0;
      while (canceler_model_pkg::passes < highest && waited < 200 && rst_level) begin
        @(host_edge);
        waited++;
      end
      offsets_seen.delete();
      for (int k = lowest; k <= highest && k < canceler_model_pkg::dc_history[pair].size(); k++)
        offsets_seen.push_back(canceler_model_pkg::dc_history[pair][k]);
    endtask

    // A high and a low read of one pair must give an offset held at the high read.
    // The reads straddle a carry or borrow when every offset that the low read can
    // have seen is above (or every one below) the read in bits 31:16 and its low
    // half makes no held value with them. Release 1.0 tears such a pair.
    static task check_dc_pair(string label, int pair, int high_id, int low_id, bit spaced);
      logic [31:0] value;
      logic [31:0] mixed;
      longint held [$];
      int lowest;
      int highest;
      int low_lowest;
      int low_highest;
      bit above;
      bit below;
      bit torn;
      if (!reply_data.exists(high_id) || !reply_data.exists(low_id)) begin
        fail($sformatf("%s: DC%0d read without its replies", label, pair));
        return;
      end
      value = {reply_data[high_id][15:0], reply_data[low_id][15:0]};
      dc_window(high_id, pair, lowest, highest);
      held = offsets_seen;

      // Find whether bits 31:16 moved between the two reads
      dc_window(low_id, pair, low_lowest, low_highest);
      above = 1;
      below = 1;
      foreach (offsets_seen[i]) begin
        mixed = {value[31:16], offsets_seen[i][15:0]};
        if (is_held(mixed, held) || $signed(offsets_seen[i][31:16]) <= $signed(value[31:16]))
          above = 0;
        if (is_held(mixed, held) || $signed(offsets_seen[i][31:16]) >= $signed(value[31:16]))
          below = 0;
      end
      torn = offsets_seen.size() > 0 && (above || below);
      if (torn) begin
        if (spaced)
          torn_spaced[pair]++;
        else
          torn_back[pair]++;
        if (above)
          torn_carries[pair]++;
        else
          torn_borrows[pair]++;
      end

      checks++;
      if (!is_held(value, held))
        fail($sformatf("%s: DC%0d_HI 0x%04h and DC%0d_LO 0x%04h give 0x%08h, not an offset held at the DC%0d_HI read (%s, passes %0d to %0d)%s",
                       label, pair, value[31:16], pair, value[15:0], value, pair, offset_list(held), lowest, highest,
                       torn ? string'(", torn across bit 16") : string'("")));
      else begin
        $display("check %s: DC%0d 0x%08h held at the DC%0d_HI read (passes %0d to %0d)%s: ok", label, pair, value, pair,
                 lowest, highest, torn ? string'(", a carry or borrow between the reads") : string'(""));
        low_ones[pair] |= value[15:0];
        low_zeros[pair] |= ~value[15:0];
      end
    endtask

    // Both halves of both pairs from the first host cycle after a chip reset
    static task dc_after_chip_reset(string label);
      int alone_ids [2];
      int high_ids [2];
      int low_ids [2];
      for (int p = 0; p < 2; p++)
        alone_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
      for (int p = 0; p < 2; p++) begin
        high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
        low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
      end
      wait_all_replies(20000);
      for (int p = 0; p < 2; p++) begin
        expect_equal($sformatf("%s: DC%0d_LO before any DC%0d_HI read", label, p, p), reply_data.exists(alone_ids[p]) ? reply_data[alone_ids[p]] : -1, 0);
        expect_equal($sformatf("%s: DC%0d_HI", label, p), reply_data.exists(high_ids[p]) ? reply_data[high_ids[p]] : -1, 0);
        expect_equal($sformatf("%s: DC%0d_LO after DC%0d_HI", label, p, p), reply_data.exists(low_ids[p]) ? reply_data[low_ids[p]] : -1, 0);
      end
    endtask

    // Count the model's carries and borrows across bit 16 since its last clear
    static task tally_crossings();
      longint previous;
      longint next;
      for (int p = 0; p < 2; p++)
        for (int k = 1; k < canceler_model_pkg::dc_history[p].size(); k++) begin
          previous = canceler_model_pkg::dc_history[p][k - 1] >>> 16;
          next = canceler_model_pkg::dc_history[p][k] >>> 16;
          if (next > previous)
            offset_carries[p]++;
          if (next < previous)
            offset_borrows[p]++;
        end
    endtask

    // Both pairs' high and low reads queued together, delay core cycles after a tick
    static task back_to_back(int delay, bit interleave);
      int high_ids [2];
      int low_ids [2];
      wait_strobe();
      core_cycles(delay);
      for (int p = 0; p < 2; p++) begin
        high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
        if (!interleave)
          low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
      end
      if (interleave)
        for (int p = 0; p < 2; p++)
          low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
      wait_all_replies();
      for (int p = 0; p < 2; p++)
        check_dc_pair($sformatf("back to back, %0d cycles after a tick", delay), p, high_ids[p], low_ids[p], 0);
    endtask

    // Both high reads, then the low reads once ticks ticks have changed the offsets
    static task spaced_reads(int ticks);
      int high_ids [2];
      int low_ids [2];
      for (int p = 0; p < 2; p++)
        high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
      wait_all_replies();
      repeat (ticks)
        wait_strobe();
      core_cycles(PASS_BUDGET + 7);
      for (int p = 0; p < 2; p++)
        low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
      wait_all_replies();
      for (int p = 0; p < 2; p++)
        check_dc_pair($sformatf("%0d %s apart", ticks, ticks == 1 ? string'("tick") : string'("ticks")), p, high_ids[p], low_ids[p], 1);
    endtask

    // Low reads of one pair with no high read before them, among reads of other
    // registers, of the other pair and of the low half itself
    static task low_reads_alone(int pair, int ticks);
      int other;
      int high_id;
      int low_id;
      int other_high;
      int other_low;
      int other_kept;
      int alone [2];
      int kept;
      int lowest;
      int highest;
      bit stale;
      other = 1 - pair;
      high_id = reg_read_request(REG_DC0_HI + 2 * pair);
      low_id = reg_read_request(REG_DC0_LO + 2 * pair);
      wait_all_replies();
      check_dc_pair("before the low reads alone", pair, high_id, low_id, 0);
      kept = reply_data.exists(low_id) ? reply_data[low_id] : -1;

      // Let the offset move on, then read around the low half
      repeat (ticks)
        wait_strobe();
      core_cycles(PASS_BUDGET + 7);
      void'(reg_read_request(REG_ID));
      void'(reg_read_request(REG_STEP));
      other_high = reg_read_request(REG_DC0_HI + 2 * other);
      other_low = reg_read_request(REG_DC0_LO + 2 * other);
      alone[0] = reg_read_request(REG_DC0_LO + 2 * pair);
      alone[1] = reg_read_request(REG_DC0_LO + 2 * pair);
      high_id = reg_read_request(REG_DC0_HI + 2 * pair);
      other_kept = reg_read_request(REG_DC0_LO + 2 * other);
      low_id = reg_read_request(REG_DC0_LO + 2 * pair);
      wait_all_replies();
      check_dc_pair("other pair between the low reads", other, other_high, other_low, 0);
      expect_equal($sformatf("DC%0d_LO %0d %s after its DC%0d_HI read, after ID, STEP and DC%0d reads", pair, ticks,
                             ticks == 1 ? string'("tick") : string'("ticks"), pair, other),
                   reply_data.exists(alone[0]) ? reply_data[alone[0]] : -1, kept);
      expect_equal($sformatf("DC%0d_LO read again", pair), reply_data.exists(alone[1]) ? reply_data[alone[1]] : -1, kept);

      // Count the reads at which the offset's own low half had moved away
      dc_window(alone[0], pair, lowest, highest);
      stale = offsets_seen.size() > 0;
      foreach (offsets_seen[i])
        if (offsets_seen[i][15:0] == kept)
          stale = 0;
      if (stale)
        stale_reads++;

      expect_equal($sformatf("DC%0d_LO after a DC%0d_HI read", other, pair), reply_data.exists(other_kept) ? reply_data[other_kept] : -1,
                   reply_data.exists(other_low) ? reply_data[other_low] : -2);
      check_dc_pair("after the low reads alone", pair, high_id, low_id, 0);
    endtask

    // High reads, a canceler reset, then every half from the first cycle after it
    static task dc_canceler_reset();
      int high_ids [2];
      int kept_ids [2];
      int cleared_high [2];
      int cleared_low [2];
      int command;
      int lowest;
      int highest;
      longint held [2][$];
      logic [31:0] value;
      for (int p = 0; p < 2; p++)
        high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
      wait_all_replies();
      stop_ticks();
      for (int p = 0; p < 2; p++) begin
        dc_window(high_ids[p], p, lowest, highest);
        held[p] = offsets_seen;
      end
      tally_crossings();

      // Queue the reads behind the command, so they are taken once the reset has started
      reg_write(REG_CONTROL, 16'h0102);
      command = next_packet;
      for (int p = 0; p < 2; p++)
        kept_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
      for (int p = 0; p < 2; p++) begin
        cleared_high[p] = reg_read_request(REG_DC0_HI + 2 * p);
        cleared_low[p] = reg_read_request(REG_DC0_LO + 2 * p);
      end
      wait_all_replies();
      for (int p = 0; p < 2; p++) begin
        checks++;
        value = {reply_data.exists(high_ids[p]) ? reply_data[high_ids[p]][15:0] : 16'hXXXX,
                 reply_data.exists(kept_ids[p]) ? reply_data[kept_ids[p]][15:0] : 16'hXXXX};
        if (!is_held(value, held[p]))
          fail($sformatf("DC%0d_HI before the canceler reset and DC%0d_LO after it give 0x%08h, not an offset held at the DC%0d_HI read (%s)",
                         p, p, value, p, offset_list(held[p])));
        else
          $display("check DC%0d_HI before the canceler reset and DC%0d_LO after it: 0x%08h, held at the DC%0d_HI read: ok", p, p, value, p);
        expect_equal($sformatf("DC%0d_HI after the canceler reset", p), reply_data.exists(cleared_high[p]) ? reply_data[cleared_high[p]] : -1, 0);
        expect_equal($sformatf("DC%0d_LO after that DC%0d_HI read", p, p), reply_data.exists(cleared_low[p]) ? reply_data[cleared_low[p]] : -1, 0);
      end
      canceler_model_pkg::cancel_reset(command);
      canceler_model_pkg::settle();
    endtask

    // Write STEP and read it back, so that the write is made before the next tick
    static task write_step(int value);
      int data;
      reg_write(REG_STEP, value);
      reg_read(REG_STEP, data);
    endtask

    static task run_dc_read();
      int high_ids [2];
      int low_ids [2];
      chip_reset();
      dc_after_chip_reset("power-up reset");
      wait_clear();

      // The channel has no echo or crosstalk, so each sample is its pair's DC and
      // the offset walks toward 2^16 times it. A few steps of 1 first keep every
      // later low half off 0.
      afe_channel_pkg::dc[0] = 256;
      afe_channel_pkg::dc[1] = -256;
      reg_write(REG_CONTROL, 16'h0002);
      write_step(0);
      resync_model();
      start_pacing(4, 1 << 30, 1);
      start_conversions(FULL_RATE_PS, -1);
      wait_ticks(3);
      stop_ticks();

      // Walk pair 0 up and pair 1 down, across bit 16 every fourth and eighth tick
      write_step(16'hDE00);
      resync_model();
      start_conversions(FULL_RATE_PS, -1);
      wait_ticks(2);
      for (int delay = 0; delay <= PASS_BUDGET; delay += 2)
        back_to_back(delay, delay % 4 == 2);
      for (int group = 0; group < 16; group++)
        spaced_reads(1 + group % 2);
      for (int n = 0; n < 4; n++)
        low_reads_alone(n % 2, 1 + n % 3);

      // Turn both walks round
      afe_channel_pkg::dc[0] = -256;
      afe_channel_pkg::dc[1] = 256;
      for (int group = 0; group < 16; group++)
        spaced_reads(1 + group % 2);
      for (int n = 0; n < 8; n++)
        back_to_back($urandom_range(PASS_BUDGET), n % 2);
      for (int n = 0; n < 4; n++)
        low_reads_alone(n % 2, 1 + n % 3);

      // Step DCSTEP from 0 to 12, a tick each with the reads between, so that
      // every bit of each captured low half is seen at 0 and at 1
      // A stop lets one more tick through, so steps of 1 repeat, a tick longer
      // each round, until bit 0 has been read as 1 in both pairs.
      stop_ticks();
      for (int k = 0, round = 0; k <= 12; round++) begin
        write_step((k << 12) | (k << 8));
        resync_model();
        start_conversions(FULL_RATE_PS, -1);
        wait_ticks(k == 0 ? round + 1 : 1);
        stop_ticks();
        for (int p = 0; p < 2; p++) begin
          high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
          low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
        end
        wait_all_replies();
        for (int p = 0; p < 2; p++)
          check_dc_pair($sformatf("DCSTEP %0d", k), p, high_ids[p], low_ids[p], 0);
        if (k > 0 || (low_ones[0][0] && low_ones[1][0]) || round == 4)
          k++;
      end

      dc_canceler_reset();

      // Restart from the cleared offsets and capture halves that are not 0
      write_step(0);
      zero_estimate_next = 1;
      resync_model();
      start_conversions(FULL_RATE_PS, -1);
      wait_ticks(3);
      stop_ticks();
      for (int p = 0; p < 2; p++) begin
        high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
        low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
      end
      wait_all_replies();
      for (int p = 0; p < 2; p++) begin
        check_dc_pair("after the canceler reset", p, high_ids[p], low_ids[p], 0);
        checks++;
        if (!reply_data.exists(low_ids[p]) || reply_data[low_ids[p]] == 0)
          fail($sformatf("DC%0d_LO captured 0 before the chip reset, so the reset cannot be seen to clear it", p));
      end
      check_counters_clear();
      report_cycles();
      tally_crossings();

      chip_reset();
      dc_after_chip_reset("chip reset");

      // Coverage of the walks and of the reads
      for (int p = 0; p < 2; p++) begin
        checks++;
        if (offset_carries[p] == 0 || offset_borrows[p] == 0)
          fail($sformatf("DC%0d crossed bit 16 upward %0d and downward %0d times", p, offset_carries[p], offset_borrows[p]));
        else
          $display("check DC%0d crossed bit 16 upward %0d and downward %0d times: ok", p, offset_carries[p], offset_borrows[p]);
        checks++;
        if (torn_carries[p] == 0 || torn_borrows[p] == 0)
          fail($sformatf("DC%0d: %0d read pairs straddle a carry and %0d a borrow, both are needed", p, torn_carries[p], torn_borrows[p]));
        else
          $display("check DC%0d: %0d read pairs straddle a carry and %0d a borrow across bit 16 (%0d back to back, %0d spaced): ok",
                   p, torn_carries[p], torn_borrows[p], torn_back[p], torn_spaced[p]);
      end
      for (int p = 0; p < 2; p++) begin
        checks++;
        if (low_ones[p] != 16'hFFFF || low_zeros[p] != 16'hFFFF)
          fail($sformatf("DC%0d_LO bits never read as 1: 0x%04h, never read as 0: 0x%04h", p, ~low_ones[p], ~low_zeros[p]));
        else
          $display("check every bit of DC%0d_LO read as 0 and as 1: ok", p);
      end
      checks++;
      if (stale_reads == 0)
        fail("no low read alone came after the offset's low half had moved");
      else
        $display("check %0d of 8 low reads alone came after the offset's low half had moved: ok", stale_reads);
    endtask

    // Conversions on sample_clk at the pins, at four phases of the full rate and at 700 ns
    static task run_sample_clk();
      longint periods [5];
      longint phases [5];
      longint start_ps;
      longint edge_ps;
      longint delay;
      int ticks;
      int first [2];
      int first_residual;
      int index;
      int sent [2];
      int wanted;
      int mismatches;
      int shortest;
      int longest;
      ticks = 24;
      periods = '{FULL_RATE_PS, FULL_RATE_PS, FULL_RATE_PS, FULL_RATE_PS, 700000};
      phases = '{0, 1000, core_ps / 2, core_ps - 1000, 2003};
      chip_reset();
      wait_clear();

      // Workload channel, adaptation and DC on, no conversions from the timebase
      load_case("workload");
      case_active = 0;
      expect_pass = 1;
      idle_allowed = 0;
      reg_write(REG_STEP, 16'h2233);
      reg_write(REG_CONTROL, 3);
      sent_codes.delete();
      traffic_code_base = afe_channel_pkg::code_log[0].size();

      foreach (periods[s]) begin
        // Drive sample_clk with symbols queued ahead
        resync_model();
        first[0] = afe_channel_pkg::strobe_ps[0].size();
        first[1] = afe_channel_pkg::strobe_ps[1].size();
        first_residual = residuals;
        start_pacing(4, ticks, 1);
        start_ps = (afe_channel_pkg::now_ps() / core_ps + 120) * core_ps + core_ps / 2 + phases[s];
        $display("sample_clk: %0d periods of %0d ps from %0d ps, %0d ps after a core_clk rising edge", ticks, periods[s], start_ps, phases[s]);
        afe_channel_pkg::start_sample_clk(start_ps, periods[s], ticks);
        wait_ticks(ticks);
        stop_ticks();

        // One strobe at each AFE and one packet per period
        expect_equal("strobes of AFE 0", afe_channel_pkg::strobe_ps[0].size() - first[0], ticks);
        expect_equal("strobes of AFE 1", afe_channel_pkg::strobe_ps[1].size() - first[1], ticks);
        expect_equal("RESIDUAL packets", residuals - first_residual, ticks);

        // Capture at the fourth core edge after each rising edge, with the sample of that edge.
        // Strobe times are logged in whole ns, so each is taken to the core edge at or after it.
        mismatches = 0;
        for (int k = 0; k < ticks; k++) begin
          edge_ps = start_ps + longint'(k) * periods[s];
          for (int p = 0; p < 2; p++) begin
            sent[p] = 0;
            while (sent[p] < afe_channel_pkg::code_ps[p].size() && afe_channel_pkg::code_ps[p][sent[p]] < edge_ps)
              sent[p]++;
          end
          for (int p = 0; p < 2; p++) begin
            index = first[p] + k;
            if (index >= afe_channel_pkg::strobe_ps[p].size())
              continue;
            delay = afe_channel_pkg::strobe_ps[p][index] / core_ps * core_ps + core_ps / 2 - edge_ps;
            wanted = afe_channel_pkg::sample_after(p, sent[p], sent[1 - p]);
            if (delay <= 3 * core_ps || delay > 4 * core_ps || afe_channel_pkg::strobe_forced[p][index]) begin
              if (mismatches < 5)
                fail($sformatf("AFE %0d strobe %0d captured %0d ps after the sample_clk edge, expected at the fourth core edge", p, k, delay));
              mismatches++;
            end
            if (afe_channel_pkg::strobe_sample[p][index] != wanted) begin
              if (mismatches < 5)
                fail($sformatf("AFE %0d strobe %0d carries sample %0d, the channel gives %0d at the edge", p, k,
                               afe_channel_pkg::strobe_sample[p][index], wanted));
              mismatches++;
            end
          end
        end
        checks++;
        if (mismatches == 0)
          $display("check every strobe captured at the fourth core edge after its sample_clk edge, with that edge's sample: ok");
        report_gaps(first[0], afe_channel_pkg::strobe_ps[0].size() - 1, shortest, longest);
        checks++;
        if (shortest > longest || shortest < 93 || longest > 94)
          fail($sformatf("tick gaps of %0d to %0d core cycles, expected 93 or 94", shortest, longest));
        else
          $display("check tick gaps within 93 to 94 core cycles: ok");
      end

      // Codes, counters and offsets after the five runs of ticks
      check_traffic_codes();
      check_reg("GAP_ERRORS", REG_GAP_ERRORS, 0);
      check_reg("TX_UNDERRUNS", REG_TX_UNDERRUNS, 0);
      check_reg("TX_OVERFLOWS", REG_TX_OVERFLOWS, 0);
      check_dc();
    endtask

    // Summary, watchdog and the run list

    static task print_summary();
      $display("summary: %0d ticks checked, %0d RESIDUAL packets, %0d replies, %0d coefficient reads checked, %0d checks, %0d failures",
               ticks_checked, residuals_total, replies_total, coef_reads_checked, checks, errors);
    endtask

    // Pins as the bench top sees them
    static logic rst_level;
    static logic test_level;
    static logic irq_level;
    static bit drive_valid;
    static bit drive_sop;
    static logic [7:0] drive_data;

    static function void set_reset(bit level);
      rst_level = level;
      -> reset_changed;
    endfunction

    static function void set_test_mode(bit level);
      test_level = level;
      -> reset_changed;
    endfunction

    static task host_cycles(int count);
      repeat (count) @(host_edge);
    endtask

    static task core_cycles(int count);
      repeat (count) @(core_edge);
    endtask

    // Input stream: the byte for this host cycle
    static task drive_slot();
      int entry;
      if (reset_noise) begin
        drive_valid = 1;
        drive_sop = 1;
        drive_data = 8'hE0 | (noise_bytes % 16);
        noise_bytes++;
        return;
      end
      if (current.size() == 0) begin
        if (symbol_queue.size() >= 3)
          repeat (3) current.push_back(symbol_queue.pop_front());
        else if (main_queue.size() > 0)
          do begin
            entry = main_queue.pop_front();
            current.push_back(entry);
          end while (!entry[10] && main_queue.size() > 0);
      end
      drive_valid = 0;
      drive_sop = 0;
      drive_data = 8'h00;
      if (current.size() > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent)
        return;
      if (current.size() > 0) begin
        entry = current.pop_front();
        drive_valid = entry[9];
        drive_sop = entry[8];
        drive_data = entry[7:0];
        if (entry[9])
          stream_bytes++;
        if (entry[10])
          packet_driven(entry >> 11, afe_channel_pkg::now_ps() - longint'(DRIVE_NS * 1000.0) + HOST_PS);
      end
    endtask

    // Output stream: the byte of this host cycle
    static task monitor_slot(logic reset_pin, logic valid, logic sop, logic [7:0] data, logic irq_pin);
      irq_level = irq_pin;
      if (finished)
        return;
      if (exact_ps() < quiet_until_ps && valid !== 1'b0)
        fail("host_out_valid is not low before the release in the host domain");
      if (reset_pin !== 1'b1) begin
        if (valid !== 1'b0)
          fail("host_out_valid is not low during reset");
        packet_bytes.delete();
        return;
      end
      if ($isunknown(valid)) begin
        fail("host_out_valid is unknown");
        return;
      end
      if (!valid)
        return;
      if ($isunknown({sop, data}))
        fail("host_out_sop or host_out_data unknown while valid");
      if (sop) begin
        if (packet_bytes.size() != 0)
          fail($sformatf("output packet 0x%02h cut after %0d bytes by a new start", packet_bytes[0], packet_bytes.size()));
        packet_bytes.delete();
        packet_first_ps = afe_channel_pkg::now_ps();
        packet_bytes.push_back(int'(data));
        if (packet_length(int'(data)) == 0) begin
          fail($sformatf("output packet of unknown type 0x%02h", data));
          packet_bytes.delete();
        end
      end
      else if (packet_bytes.size() == 0)
        fail($sformatf("output byte 0x%02h outside a packet", data));
      else
        packet_bytes.push_back(int'(data));
      if (packet_bytes.size() > 0 && packet_bytes.size() == packet_length(packet_bytes[0])) begin
        output_packet();
        packet_bytes.delete();
        output_free_ps = afe_channel_pkg::now_ps() + HOST_PS;
        output_last_ps = packet_first_ps;
      end
    endtask

    // Watchdog, and the stop after too many failures
    static task watchdog();
      int waited_us;
      waited_us = 0;
      while (waited_us < 4000 && errors < 20 && !stop_run) begin
        #1000;
        waited_us++;
      end
      if (waited_us >= 4000)
        fail("watchdog: run still going after 4000 us");
      else if (errors >= 20)
        $display("run stopped after %0d failures", errors);
      finish_run();
    endtask

    static task main();
      string parts [$];
      int start;
      core_ns = 7.518;
      void'($value$plusargs("period_ns=%f", core_ns));
      core_ps = longint'(core_ns * 1000.0);
      read_limit = 12;
      loose_replies = 0;
      gap_percent = 0;
      errors = 0;
      checks = 0;
      finished = 0;
      stop_run = 0;
      test_level = 0;
      set_reset(0);
      next_packet = 0;
      last_driven_packet = 0;
      stream_bytes = 0;
      last_reply_ps = 0;
      replies_checked = 0;
      coef_reads_checked = 0;
      expected_seq = 0;
      residuals = 0;
      residuals_total = 0;
      replies_total = 0;
      next_tick = 0;
      model_on = 0;
      expect_pass = 1;
      idle_allowed = 0;
      zero_estimate_next = 0;
      idle_ticks = 0;
      ticks_checked = 0;
      case_ticks = 0;
      case_active = 0;
      pace_left = 0;
      pace_index = 0;
      pace_random = 0;
      window_report = 0;
      cancel_first = 0;
      cancel_last = 0;
      values_known = 1;
      zero_residuals = 0;
      output_free_ps = 0;
      reset_noise = 0;
      noise_bytes = 0;
      quiet_until_ps = 0;
      afe_channel_pkg::reset();
      canceler_model_pkg::strict_writes = 0;
      canceler_model_pkg::latency_ps = ACCESS_LATENCY_PS;
      canceler_model_pkg::chip_reset();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      $display("run %s", test_name);
      #1;
      if (afe_channel_pkg::afe_name[0] == "" || afe_channel_pkg::afe_name[1] == "")
        fail("an AFE model did not register");
      else
        $display("AFE models: pair 0 is %s, pair 1 is %s", afe_channel_pkg::afe_name[0], afe_channel_pkg::afe_name[1]);
      // Split a list of runs, which go one after the other in one simulation
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          parts.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (parts[i]) begin
        if (i > 0) begin
          $display("run %s follows in the same simulation", parts[i]);
          canceler_model_pkg::strict_writes = 0;
          canceler_model_pkg::latency_ps = ACCESS_LATENCY_PS;
          window_report = 0;
          zero_estimate_next = 0;
        end
        case (parts[i])
          "workload", "gap93", "gap92", "noadapt", "preload", "preload_adapt": vector_run(parts[i]);
          "idle": run_idle();
          "fifo": run_fifo();
          "rates": run_rates();
          "window": run_window();
          "resets": run_resets();
          "reset_sweep": run_reset_sweep();
          "dc_read": run_dc_read();
          "sample_clk": run_sample_clk();
          "cancel": run_cancel();
          default: fail({"unknown run ", parts[i]});
        endcase
      end
      finish_run();
    endtask

  endclass

endpackage
