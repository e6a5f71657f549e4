// Reference model of the canceler for the testbench

`timescale 1ns/1ps

package canceler_model_pkg;

  localparam int TAPS = 640;
  localparam int SNAPSHOTS = 64;
  localparam longint MAX32 = 64'sh7FFF_FFFF;
  localparam longint MIN32 = -64'sh8000_0000;

  typedef struct {
    int tap;
    longint value;
    longint pin_ps;
    int order;
  } host_write_t;

  typedef struct {
    int flags;
    int e0;
    int e1;
  } residual_t;

  // Canceler state
  longint coef [TAPS];
  longint dc [2];
  int sign [2];
  longint dc_history [2][$];
  int history [2][512];
  int passes;
  longint pass_ps [$];

  // Registers as the model applies them
  bit adapt;
  bit dc_on;
  int step [2];
  int dcstep [2];

  // Host writes not yet placed against a pass, oldest first
  host_write_t writes [$];
  bit strict_writes;
  longint latency_ps;

  // Coefficients after each pass, by pass count, and the pass under trial
  longint snapshot [SNAPSHOTS][TAPS];
  longint work [TAPS];
  longint trial_w [2];

  function automatic longint sat32(longint value);
    if (value > MAX32)
      return MAX32;
    if (value < MIN32)
      return MIN32;
    return value;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // Segment of a tap: owning pair, history it reads, tap within the segment
  function automatic void tap_place(int tap, output int pair, output int source, output int k);
    if (tap < 256) begin
      pair = 0;
      source = 0;
      k = tap;
    end
    else if (tap < 320) begin
      pair = 0;
      source = 1;
      k = tap - 256;
    end
    else if (tap < 384) begin
      pair = 1;
      source = 0;
      k = tap - 320;
    end
    else begin
      pair = 1;
      source = 1;
      k = tap - 384;
    end
  endfunction

  // Level of pair source for pass index, zero before the history starts
  function automatic int level_at(int source, int index);
    if (index < 0)
      return 0;
    return history[source][index % 512];
  endfunction

  // Canceler reset: coefficients, DC, signs and history cleared
  function automatic void clear();
    for (int t = 0; t < TAPS; t++)
      coef[t] = 0;
    for (int p = 0; p < 2; p++) begin
      dc[p] = 0;
      dc_history[p].delete();
      dc_history[p].push_back(0);
      sign[p] = 0;
      for (int i = 0; i < 512; i++)
        history[p][i] = 0;
    end
    passes = 0;
    pass_ps.delete();
    writes.delete();
    take_snapshot();
  endfunction

  // Chip reset: the canceler and the registers
  function automatic void chip_reset();
    adapt = 0;
    dc_on = 0;
    step[0] = 0;
    step[1] = 0;
    dcstep[0] = 0;
    dcstep[1] = 0;
    clear();
  endfunction

  function automatic void set_control(int value);
    adapt = value[0];
    dc_on = value[1];
  endfunction

  function automatic void set_step(int value);
    step[0] = value[3:0];
    step[1] = value[7:4];
    dcstep[0] = value[11:8];
    dcstep[1] = value[15:12];
  endfunction

  function automatic void take_snapshot();
    for (int t = 0; t < TAPS; t++)
      snapshot[passes % SNAPSHOTS][t] = coef[t];
  endfunction

  function automatic void add_write(int tap, longint value, longint pin_ps, int order);
    host_write_t entry;
    entry.tap = tap;
    entry.value = value;
    entry.pin_ps = pin_ps;
    entry.order = order;
    writes.push_back(entry);
  endfunction

  // Canceler reset command: writes sent before it are made and then cleared
  function automatic void cancel_reset(int command_order);
    host_write_t later [$];
    foreach (writes[i])
      if (writes[i].order > command_order)
        later.push_back(writes[i]);
    clear();
    writes = later;
  endfunction

  // Make every waiting write, once no tick can come before them
  function automatic void settle();
    while (writes.size() > 0) begin
      coef[writes[0].tap] = writes[0].value;
      void'(writes.pop_front());
    end
    take_snapshot();
  endfunction

  // One pass with the first count waiting writes made before it, into work
  function automatic residual_t pass(int count, int y0, int y1, int x0, int x1, bit idle);
    residual_t result;
    longint estimate [2];
    longint w [2];
    int y [2];
    int pair;
    int source;
    int k;
    int n;
    longint current;
    y[0] = y0;
    y[1] = y1;
    n = passes;
    for (int t = 0; t < TAPS; t++)
      work[t] = coef[t];
    for (int i = 0; i < count; i++)
      work[writes[i].tap] = writes[i].value;

    // Update with the previous signs, then the estimate
    estimate[0] = 0;
    estimate[1] = 0;
    for (int t = 0; t < TAPS; t++) begin
      tap_place(t, pair, source, k);
      current = work[t];
      if (adapt)
        current = sat32(current + longint'(sign[pair]) * longint'(level_at(source, n - 1 - k)) * (longint'(1) << step[pair]));
      work[t] = current;
      if (k == 0)
        estimate[pair] += current * longint'(source == 0 ? x0 : x1);
      else
        estimate[pair] += current * longint'(level_at(source, n - k));
    end

    // Residuals and flags
    for (int p = 0; p < 2; p++)
      w[p] = (longint'(y[p]) <<< 16) - estimate[p] - dc[p];
    result.flags = 1 | (idle ? 2 : 0) | (w[0] > 0 ? 4 : 0) | (w[1] > 0 ? 8 : 0) | (w[0] == 0 ? 16 : 0) | (w[1] == 0 ? 32 : 0);
    result.e0 = sat16(w[0] >>> 16);
    result.e1 = sat16(w[1] >>> 16);
    trial_w[0] = w[0];
    trial_w[1] = w[1];
    return result;
  endfunction

  // Commit a pass computed by pass()
  function automatic void commit(int count, int x0, int x1, longint tick_ps);
    longint w [2];
    w[0] = trial_w[0];
    w[1] = trial_w[1];
    for (int i = 0; i < count; i++)
      void'(writes.pop_front());
    for (int t = 0; t < TAPS; t++)
      coef[t] = work[t];
    history[0][passes % 512] = x0;
    history[1][passes % 512] = x1;
    for (int p = 0; p < 2; p++) begin
      sign[p] = w[p] > 0 ? 1 : (w[p] < 0 ? -1 : 0);
      if (dc_on)
        dc[p] = sat32(dc[p] + longint'(sign[p]) * (longint'(1) << dcstep[p]));
      dc_history[p].push_back(dc[p]);
    end
    passes++;
    pass_ps.push_back(tick_ps);
    take_snapshot();
  endfunction

  // Writes that may have been made before a tick at tick_ps: the range of counts
  function automatic void write_range(longint tick_ps, output int lowest, output int highest);
    lowest = 0;
    highest = 0;
    foreach (writes[i]) begin
      if (writes[i].pin_ps < tick_ps && highest == i)
        highest = i + 1;
      if (strict_writes && writes[i].pin_ps + latency_ps < tick_ps && lowest == i)
        lowest = i + 1;
    end
  endfunction

endpackage
