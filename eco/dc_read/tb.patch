diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -60,7 +60,7 @@
       "+test=noadapt",
       "+test=preload",
       "+test=preload_adapt",
-      "+test=idle +verilator+rand+reset+2 +verilator+seed+11",
+      "+test=idle,dc_read +verilator+rand+reset+2 +verilator+seed+11",
       "+test=fifo",
       "+test=rates",
       "+test=window",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -83,11 +83,18 @@
      - Canceler reset in mid-pass and while a ``RESIDUAL`` packet leaves, chip reset in mid-pass and in the middle of packets on both streams, both resets together, the chip reset swept across a ``REG_READ`` and its reply, an access in the first host cycle after every reset, and test mode
    * - ``reset_sweep``
      - Chip resets of the minimum length: at power-up, at eight random points of traffic, with one strobe at each of the first five core edges after the pin rises, and swept across a transfer through both FIFOs and across a canceler reset. Each is followed by an access in the first host cycle after the release.
+   * - ``dc_read``
+     - Both DC offsets walk across bit 16, up and then down, in steps of 2^14 and 2^13 from a start off the step grid. ``DCp_HI`` and then ``DCp_LO`` of both pairs are read back to back, swept over the tick period, and with one or two ticks between the halves. Every pair of halves must give an offset held at the ``_HI`` read, and each pair of registers must have reads that straddle a carry and a borrow. Steps of 2^0 to 2^12, a tick each with a read of both pairs between, make every captured bit read as 0 and as 1. An ``_LO`` read alone returns the bits captured last, through reads of ``ID``, ``STEP``, the other pair and itself. Both halves are read in the first host cycle after the power-up and a chip reset (all 0) and after a canceler reset, where ``_LO`` still completes the ``_HI`` read made before the command.
 
-The ``idle``, ``resets`` and ``reset_sweep`` runs are given
+The ``idle``, ``resets``, ``reset_sweep`` and ``dc_read`` runs are given
 ``+verilator+rand+reset+2`` so that the chip starts from random register and
 memory contents.
 
+``+test`` also takes a list of runs separated by commas, which go one after the
+other in one simulation, each from its own chip reset. The sign-off allows
+twelve bench runs, so ``dc_read`` follows ``idle`` in one of them
+(``+test=idle,dc_read``).
+
 Minimum-length resets
 ---------------------
 
@@ -147,6 +154,15 @@
 cover the input stream, the synchronizers and the decode, and are a bench limit,
 not one of the specification's.
 
+A ``DCp_HI`` and ``DCp_LO`` read must give an offset that the model held at the
+``_HI`` read. An offset changes within the pass budget of 93 core cycles after its
+tick, so the bench accepts the model's offsets from the last tick at least 93
+cycles before the request's last byte reached the pin to the last tick before the
+reply's first byte left. That is two or three values at the full rate. The two
+reads straddle a carry or borrow when every offset that the ``_LO`` read can have
+seen lies on one side of the read in bits 31:16 and no low half of them completes
+an accepted value. Release 1.0 tears such a read.
+
 AFE model
 ---------
 
diff -ruN a/tb/canceler_model_pkg.sv b/tb/canceler_model_pkg.sv
--- a/tb/canceler_model_pkg.sv
+++ b/tb/canceler_model_pkg.sv
@@ -26,6 +26,7 @@
   longint coef [TAPS];
   longint dc [2];
   int sign [2];
+  longint dc_history [2][$];
   int history [2][512];
   int passes;
   longint pass_ps [$];
@@ -99,6 +100,8 @@
       coef[t] = 0;
     for (int p = 0; p < 2; p++) begin
       dc[p] = 0;
+      dc_history[p].delete();
+      dc_history[p].push_back(0);
       sign[p] = 0;
       for (int i = 0; i < 512; i++)
         history[p][i] = 0;
@@ -225,6 +228,7 @@
       sign[p] = w[p] > 0 ? 1 : (w[p] < 0 ? -1 : 0);
       if (dc_on)
         dc[p] = sat32(dc[p] + longint'(sign[p]) * (longint'(1) << dcstep[p]));
+      dc_history[p].push_back(dc[p]);
     end
     passes++;
     pass_ps.push_back(tick_ps);
diff -ruN a/tb/shdsl_ec_bench_pkg.sv b/tb/shdsl_ec_bench_pkg.sv
--- a/tb/shdsl_ec_bench_pkg.sv
+++ b/tb/shdsl_ec_bench_pkg.sv
@@ -166,6 +166,7 @@
     static int reply_data [int];
     static longint reply_coef [int];
     static bit reply_seen [int];
+    static longint reply_ps [int];
     static longint last_reply_ps;
     static coef_read_t coef_reads [$];
     static longint scratch [int];
@@ -352,6 +353,7 @@
         end
       end
       last_reply_ps = packet_first_ps;
+      reply_ps[request.id] = packet_first_ps;
       reply_seen[request.id] = 1;
       check_coef_reads(0);
     endtask
@@ -1996,6 +1998,417 @@
       check_reg("IN_OVERFLOWS", REG_IN_OVERFLOWS, 0);
     endtask
 
+    // DC offset reads
+
+    localparam int PASS_BUDGET = 93;
+
+    static longint offsets_seen [$];
+    static int torn_back [2];
+    static int torn_spaced [2];
+    static int torn_carries [2];
+    static logic [15:0] low_ones [2];
+    static logic [15:0] low_zeros [2];
+    static int torn_borrows [2];
+    static int offset_carries [2];
+    static int offset_borrows [2];
+    static int stale_reads;
+
+    static function bit is_held(logic [31:0] value, longint values [$]);
+      foreach (values[i])
+        if (values[i][31:0] == value)
+          return 1;
+      return 0;
+    endfunction
+
+    static function string offset_list(longint values [$]);
+      string text;
+      text = "";
+      foreach (values[i])
+        text = {text, i > 0 ? string'(" ") : string'(""), $sformatf("0x%08h", values[i][31:0])};
+      return text;
+    endfunction
+
+    // Offsets of one pair that a register read can have returned, into
+    // offsets_seen. The register is read after the request's last byte is at the
+    // pin and before the reply's first byte leaves. An offset changes at most 93
+    // core cycles after its tick, the pass budget that PASS_CYCLES is held to. So
+    // every tick 93 cycles or more before the request has changed the offset, and
+    // no tick after the reply's first byte has. The model's offsets after each
+    // count of ticks between those two are accepted, two or three values at the
+    // full rate.
+    static task dc_window(int id, int pair, output int lowest, output int highest);
+      int waited;
+      lowest = ticks_before(packet_pin_ps[id] - PASS_BUDGET * core_ps, 1);
+      highest = ticks_before(reply_ps[id], 0);
+
+      // Wait for the model to take the residuals of the ticks before the reply
+      waited = 0;
+      while (canceler_model_pkg::passes < highest && waited < 200 && rst_level) begin
+        @(host_edge);
+        waited++;
+      end
+      offsets_seen.delete();
+      for (int k = lowest; k <= highest && k < canceler_model_pkg::dc_history[pair].size(); k++)
+        offsets_seen.push_back(canceler_model_pkg::dc_history[pair][k]);
+    endtask
+
+    // A high and a low read of one pair must give an offset held at the high read.
+    // The reads straddle a carry or borrow when every offset that the low read can
+    // have seen is above (or every one below) the read in bits 31:16 and its low
+    // half makes no held value with them. Release 1.0 tears such a pair.
+    static task check_dc_pair(string label, int pair, int high_id, int low_id, bit spaced);
+      logic [31:0] value;
+      logic [31:0] mixed;
+      longint held [$];
+      int lowest;
+      int highest;
+      int low_lowest;
+      int low_highest;
+      bit above;
+      bit below;
+      bit torn;
+      if (!reply_data.exists(high_id) || !reply_data.exists(low_id)) begin
+        fail($sformatf("%s: DC%0d read without its replies", label, pair));
+        return;
+      end
+      value = {reply_data[high_id][15:0], reply_data[low_id][15:0]};
+      dc_window(high_id, pair, lowest, highest);
+      held = offsets_seen;
+
+      // Find whether bits 31:16 moved between the two reads
+      dc_window(low_id, pair, low_lowest, low_highest);
+      above = 1;
+      below = 1;
+      foreach (offsets_seen[i]) begin
+        mixed = {value[31:16], offsets_seen[i][15:0]};
+        if (is_held(mixed, held) || $signed(offsets_seen[i][31:16]) <= $signed(value[31:16]))
+          above = 0;
+        if (is_held(mixed, held) || $signed(offsets_seen[i][31:16]) >= $signed(value[31:16]))
+          below = 0;
+      end
+      torn = offsets_seen.size() > 0 && (above || below);
+      if (torn) begin
+        if (spaced)
+          torn_spaced[pair]++;
+        else
+          torn_back[pair]++;
+        if (above)
+          torn_carries[pair]++;
+        else
+          torn_borrows[pair]++;
+      end
+
+      checks++;
+      if (!is_held(value, held))
+        fail($sformatf("%s: DC%0d_HI 0x%04h and DC%0d_LO 0x%04h give 0x%08h, not an offset held at the DC%0d_HI read (%s, passes %0d to %0d)%s",
+                       label, pair, value[31:16], pair, value[15:0], value, pair, offset_list(held), lowest, highest,
+                       torn ? string'(", torn across bit 16") : string'("")));
+      else begin
+        $display("check %s: DC%0d 0x%08h held at the DC%0d_HI read (passes %0d to %0d)%s: ok", label, pair, value, pair,
+                 lowest, highest, torn ? string'(", a carry or borrow between the reads") : string'(""));
+        low_ones[pair] |= value[15:0];
+        low_zeros[pair] |= ~value[15:0];
+      end
+    endtask
+
+    // Both halves of both pairs from the first host cycle after a chip reset
+    static task dc_after_chip_reset(string label);
+      int alone_ids [2];
+      int high_ids [2];
+      int low_ids [2];
+      for (int p = 0; p < 2; p++)
+        alone_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
+      for (int p = 0; p < 2; p++) begin
+        high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
+        low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
+      end
+      wait_all_replies(20000);
+      for (int p = 0; p < 2; p++) begin
+        expect_equal($sformatf("%s: DC%0d_LO before any DC%0d_HI read", label, p, p), reply_data.exists(alone_ids[p]) ? reply_data[alone_ids[p]] : -1, 0);
+        expect_equal($sformatf("%s: DC%0d_HI", label, p), reply_data.exists(high_ids[p]) ? reply_data[high_ids[p]] : -1, 0);
+        expect_equal($sformatf("%s: DC%0d_LO after DC%0d_HI", label, p, p), reply_data.exists(low_ids[p]) ? reply_data[low_ids[p]] : -1, 0);
+      end
+    endtask
+
+    // Count the model's carries and borrows across bit 16 since its last clear
+    static task tally_crossings();
+      longint previous;
+      longint next;
+      for (int p = 0; p < 2; p++)
+        for (int k = 1; k < canceler_model_pkg::dc_history[p].size(); k++) begin
+          previous = canceler_model_pkg::dc_history[p][k - 1] >>> 16;
+          next = canceler_model_pkg::dc_history[p][k] >>> 16;
+          if (next > previous)
+            offset_carries[p]++;
+          if (next < previous)
+            offset_borrows[p]++;
+        end
+    endtask
+
+    // Both pairs' high and low reads queued together, delay core cycles after a tick
+    static task back_to_back(int delay, bit interleave);
+      int high_ids [2];
+      int low_ids [2];
+      wait_strobe();
+      core_cycles(delay);
+      for (int p = 0; p < 2; p++) begin
+        high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
+        if (!interleave)
+          low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
+      end
+      if (interleave)
+        for (int p = 0; p < 2; p++)
+          low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
+      wait_all_replies();
+      for (int p = 0; p < 2; p++)
+        check_dc_pair($sformatf("back to back, %0d cycles after a tick", delay), p, high_ids[p], low_ids[p], 0);
+    endtask
+
+    // Both high reads, then the low reads once ticks ticks have changed the offsets
+    static task spaced_reads(int ticks);
+      int high_ids [2];
+      int low_ids [2];
+      for (int p = 0; p < 2; p++)
+        high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
+      wait_all_replies();
+      repeat (ticks)
+        wait_strobe();
+      core_cycles(PASS_BUDGET + 7);
+      for (int p = 0; p < 2; p++)
+        low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
+      wait_all_replies();
+      for (int p = 0; p < 2; p++)
+        check_dc_pair($sformatf("%0d %s apart", ticks, ticks == 1 ? string'("tick") : string'("ticks")), p, high_ids[p], low_ids[p], 1);
+    endtask
+
+    // Low reads of one pair with no high read before them, among reads of other
+    // registers, of the other pair and of the low half itself
+    static task low_reads_alone(int pair, int ticks);
+      int other;
+      int high_id;
+      int low_id;
+      int other_high;
+      int other_low;
+      int other_kept;
+      int alone [2];
+      int kept;
+      int lowest;
+      int highest;
+      bit stale;
+      other = 1 - pair;
+      high_id = reg_read_request(REG_DC0_HI + 2 * pair);
+      low_id = reg_read_request(REG_DC0_LO + 2 * pair);
+      wait_all_replies();
+      check_dc_pair("before the low reads alone", pair, high_id, low_id, 0);
+      kept = reply_data.exists(low_id) ? reply_data[low_id] : -1;
+
+      // Let the offset move on, then read around the low half
+      repeat (ticks)
+        wait_strobe();
+      core_cycles(PASS_BUDGET + 7);
+      void'(reg_read_request(REG_ID));
+      void'(reg_read_request(REG_STEP));
+      other_high = reg_read_request(REG_DC0_HI + 2 * other);
+      other_low = reg_read_request(REG_DC0_LO + 2 * other);
+      alone[0] = reg_read_request(REG_DC0_LO + 2 * pair);
+      alone[1] = reg_read_request(REG_DC0_LO + 2 * pair);
+      high_id = reg_read_request(REG_DC0_HI + 2 * pair);
+      other_kept = reg_read_request(REG_DC0_LO + 2 * other);
+      low_id = reg_read_request(REG_DC0_LO + 2 * pair);
+      wait_all_replies();
+      check_dc_pair("other pair between the low reads", other, other_high, other_low, 0);
+      expect_equal($sformatf("DC%0d_LO %0d %s after its DC%0d_HI read, after ID, STEP and DC%0d reads", pair, ticks,
+                             ticks == 1 ? string'("tick") : string'("ticks"), pair, other),
+                   reply_data.exists(alone[0]) ? reply_data[alone[0]] : -1, kept);
+      expect_equal($sformatf("DC%0d_LO read again", pair), reply_data.exists(alone[1]) ? reply_data[alone[1]] : -1, kept);
+
+      // Count the reads at which the offset's own low half had moved away
+      dc_window(alone[0], pair, lowest, highest);
+      stale = offsets_seen.size() > 0;
+      foreach (offsets_seen[i])
+        if (offsets_seen[i][15:0] == kept)
+          stale = 0;
+      if (stale)
+        stale_reads++;
+
+      expect_equal($sformatf("DC%0d_LO after a DC%0d_HI read", other, pair), reply_data.exists(other_kept) ? reply_data[other_kept] : -1,
+                   reply_data.exists(other_low) ? reply_data[other_low] : -2);
+      check_dc_pair("after the low reads alone", pair, high_id, low_id, 0);
+    endtask
+
+    // High reads, a canceler reset, then every half from the first cycle after it
+    static task dc_canceler_reset();
+      int high_ids [2];
+      int kept_ids [2];
+      int cleared_high [2];
+      int cleared_low [2];
+      int command;
+      int lowest;
+      int highest;
+      longint held [2][$];
+      logic [31:0] value;
+      for (int p = 0; p < 2; p++)
+        high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
+      wait_all_replies();
+      stop_ticks();
+      for (int p = 0; p < 2; p++) begin
+        dc_window(high_ids[p], p, lowest, highest);
+        held[p] = offsets_seen;
+      end
+      tally_crossings();
+
+      // Queue the reads behind the command, so they are taken as the clear ends
+      reg_write(REG_CONTROL, 16'h0102);
+      command = next_packet;
+      for (int p = 0; p < 2; p++)
+        kept_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
+      for (int p = 0; p < 2; p++) begin
+        cleared_high[p] = reg_read_request(REG_DC0_HI + 2 * p);
+        cleared_low[p] = reg_read_request(REG_DC0_LO + 2 * p);
+      end
+      wait_all_replies();
+      for (int p = 0; p < 2; p++) begin
+        checks++;
+        value = {reply_data.exists(high_ids[p]) ? reply_data[high_ids[p]][15:0] : 16'hXXXX,
+                 reply_data.exists(kept_ids[p]) ? reply_data[kept_ids[p]][15:0] : 16'hXXXX};
+        if (!is_held(value, held[p]))
+          fail($sformatf("DC%0d_HI before the canceler reset and DC%0d_LO after it give 0x%08h, not an offset held at the DC%0d_HI read (%s)",
+                         p, p, value, p, offset_list(held[p])));
+        else
+          $display("check DC%0d_HI before the canceler reset and DC%0d_LO after it: 0x%08h, held at the DC%0d_HI read: ok", p, p, value, p);
+        expect_equal($sformatf("DC%0d_HI after the canceler reset", p), reply_data.exists(cleared_high[p]) ? reply_data[cleared_high[p]] : -1, 0);
+        expect_equal($sformatf("DC%0d_LO after that DC%0d_HI read", p, p), reply_data.exists(cleared_low[p]) ? reply_data[cleared_low[p]] : -1, 0);
+      end
+      canceler_model_pkg::cancel_reset(command);
+      canceler_model_pkg::settle();
+    endtask
+
+    // Write STEP and read it back, so that the write is made before the next tick
+    static task write_step(int value);
+      int data;
+      reg_write(REG_STEP, value);
+      reg_read(REG_STEP, data);
+    endtask
+
+    static task run_dc_read();
+      int high_ids [2];
+      int low_ids [2];
+      chip_reset();
+      dc_after_chip_reset("power-up reset");
+      wait_clear();
+
+      // The channel has no echo or crosstalk, so each sample is its pair's DC and
+      // the offset walks toward 2^16 times it. A few steps of 1 first keep every
+      // later low half off 0.
+      afe_channel_pkg::dc[0] = 256;
+      afe_channel_pkg::dc[1] = -256;
+      reg_write(REG_CONTROL, 16'h0002);
+      write_step(0);
+      resync_model();
+      start_pacing(4, 1 << 30, 1);
+      start_conversions(FULL_RATE_PS, -1);
+      wait_ticks(3);
+      stop_ticks();
+
+      // Walk pair 0 up and pair 1 down, across bit 16 every fourth and eighth tick
+      write_step(16'hDE00);
+      resync_model();
+      start_conversions(FULL_RATE_PS, -1);
+      wait_ticks(2);
+      for (int delay = 0; delay <= PASS_BUDGET; delay += 2)
+        back_to_back(delay, delay % 4 == 2);
+      for (int group = 0; group < 16; group++)
+        spaced_reads(1 + group % 2);
+      for (int n = 0; n < 4; n++)
+        low_reads_alone(n % 2, 1 + n % 3);
+
+      // Turn both walks round
+      afe_channel_pkg::dc[0] = -256;
+      afe_channel_pkg::dc[1] = 256;
+      for (int group = 0; group < 16; group++)
+        spaced_reads(1 + group % 2);
+      for (int n = 0; n < 8; n++)
+        back_to_back($urandom_range(PASS_BUDGET), n % 2);
+      for (int n = 0; n < 4; n++)
+        low_reads_alone(n % 2, 1 + n % 3);
+
+      // Step DCSTEP from 0 to 12, a tick each with the reads between, so that
+      // every bit of each captured low half is seen at 0 and at 1
+      // A stop lets one more tick through, so steps of 1 repeat, a tick longer
+      // each round, until bit 0 has been read as 1 in both pairs.
+      stop_ticks();
+      for (int k = 0, round = 0; k <= 12; round++) begin
+        write_step((k << 12) | (k << 8));
+        resync_model();
+        start_conversions(FULL_RATE_PS, -1);
+        wait_ticks(k == 0 ? round + 1 : 1);
+        stop_ticks();
+        for (int p = 0; p < 2; p++) begin
+          high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
+          low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
+        end
+        wait_all_replies();
+        for (int p = 0; p < 2; p++)
+          check_dc_pair($sformatf("DCSTEP %0d", k), p, high_ids[p], low_ids[p], 0);
+        if (k > 0 || (low_ones[0][0] && low_ones[1][0]) || round == 4)
+          k++;
+      end
+
+      dc_canceler_reset();
+
+      // Restart from the cleared offsets and capture halves that are not 0
+      write_step(0);
+      zero_estimate_next = 1;
+      resync_model();
+      start_conversions(FULL_RATE_PS, -1);
+      wait_ticks(3);
+      stop_ticks();
+      for (int p = 0; p < 2; p++) begin
+        high_ids[p] = reg_read_request(REG_DC0_HI + 2 * p);
+        low_ids[p] = reg_read_request(REG_DC0_LO + 2 * p);
+      end
+      wait_all_replies();
+      for (int p = 0; p < 2; p++) begin
+        check_dc_pair("after the canceler reset", p, high_ids[p], low_ids[p], 0);
+        checks++;
+        if (!reply_data.exists(low_ids[p]) || reply_data[low_ids[p]] == 0)
+          fail($sformatf("DC%0d_LO captured 0 before the chip reset, so the reset cannot be seen to clear it", p));
+      end
+      check_counters_clear();
+      report_cycles();
+      tally_crossings();
+
+      chip_reset();
+      dc_after_chip_reset("chip reset");
+
+      // Coverage of the walks and of the reads
+      for (int p = 0; p < 2; p++) begin
+        checks++;
+        if (offset_carries[p] == 0 || offset_borrows[p] == 0)
+          fail($sformatf("DC%0d crossed bit 16 upward %0d and downward %0d times", p, offset_carries[p], offset_borrows[p]));
+        else
+          $display("check DC%0d crossed bit 16 upward %0d and downward %0d times: ok", p, offset_carries[p], offset_borrows[p]);
+        checks++;
+        if (torn_carries[p] == 0 || torn_borrows[p] == 0)
+          fail($sformatf("DC%0d: %0d read pairs straddle a carry and %0d a borrow, both are needed", p, torn_carries[p], torn_borrows[p]));
+        else
+          $display("check DC%0d: %0d read pairs straddle a carry and %0d a borrow across bit 16 (%0d back to back, %0d spaced): ok",
+                   p, torn_carries[p], torn_borrows[p], torn_back[p], torn_spaced[p]);
+      end
+      for (int p = 0; p < 2; p++) begin
+        checks++;
+        if (low_ones[p] != 16'hFFFF || low_zeros[p] != 16'hFFFF)
+          fail($sformatf("DC%0d_LO bits never read as 1: 0x%04h, never read as 0: 0x%04h", p, ~low_ones[p], ~low_zeros[p]));
+        else
+          $display("check every bit of DC%0d_LO read as 0 and as 1: ok", p);
+      end
+      checks++;
+      if (stale_reads == 0)
+        fail("no low read alone came after the offset's low half had moved");
+      else
+        $display("check %0d of 8 low reads alone came after the offset's low half had moved: ok", stale_reads);
+    endtask
+
     // Summary, watchdog and the run list
 
     static task print_summary();
@@ -2123,6 +2536,8 @@
     endtask
 
     static task main();
+      string parts [$];
+      int start;
       core_ns = 7.518;
       void'($value$plusargs("period_ns=%f", core_ns));
       core_ps = longint'(core_ns * 1000.0);
@@ -2173,16 +2588,34 @@
         fail("an AFE model did not register");
       else
         $display("AFE models: pair 0 is %s, pair 1 is %s", afe_channel_pkg::afe_name[0], afe_channel_pkg::afe_name[1]);
-      case (test_name)
-        "workload", "gap93", "gap92", "noadapt", "preload", "preload_adapt": vector_run(test_name);
-        "idle": run_idle();
-        "fifo": run_fifo();
-        "rates": run_rates();
-        "window": run_window();
-        "resets": run_resets();
-        "reset_sweep": run_reset_sweep();
-        default: fail({"unknown run ", test_name});
-      endcase
+      // Split a list of runs, which go one after the other in one simulation
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          parts.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+      foreach (parts[i]) begin
+        if (i > 0) begin
+          $display("run %s follows in the same simulation", parts[i]);
+          canceler_model_pkg::strict_writes = 0;
+          canceler_model_pkg::latency_ps = ACCESS_LATENCY_PS;
+          window_report = 0;
+          zero_estimate_next = 0;
+        end
+        case (parts[i])
+          "workload", "gap93", "gap92", "noadapt", "preload", "preload_adapt": vector_run(parts[i]);
+          "idle": run_idle();
+          "fifo": run_fifo();
+          "rates": run_rates();
+          "window": run_window();
+          "resets": run_resets();
+          "reset_sweep": run_reset_sweep();
+          "dc_read": run_dc_read();
+          default: fail({"unknown run ", parts[i]});
+        endcase
+      end
       finish_run();
     endtask
 
