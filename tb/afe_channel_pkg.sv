// Line channel shared by the AFE models and the testbench

`timescale 1ns/1ps

package afe_channel_pkg;

  localparam int ECHO_TAPS = 256;
  localparam int CROSS_TAPS = 64;
  localparam int IDLE_CODE = 16;

  // Channel of each pair. Every setting below starts at the value that
  // reset() gives it, so the model needs no call into this package: the
  // line is silent, rx_sample is 0 and each rising edge of sample_clk
  // converts.
  longint echo_tap [2][ECHO_TAPS] = '{default: '{default: 0}};
  longint cross_tap [2][CROSS_TAPS] = '{default: '{default: 0}};
  int shift = 0;
  int dc [2] = '{default: 0};
  int offset [2] = '{default: 0};
  int noise [2][$];

  // Converter timebase inside the models, for runs that leave sample_clk low
  bit conv_on = 0;
  longint conv_start_ps = 0;
  longint conv_period_ps = 0;
  int conv_limit = -1;
  int conv_epoch = 0;

  // Converter clock that the bench top drives on sample_clk
  bit sample_clk_on = 0;
  longint sample_clk_start_ps = 0;
  longint sample_clk_period_ps = 0;
  int sample_clk_limit = -1;
  int sample_clk_epoch = 0;

  // Early strobe hook: the strobe after strobe number early_after comes
  // early_gap cycles after it; -1 for none
  int early_after = -1;
  int early_gap = 0;

  // Instance registry and model resets
  int afe_count = 0;
  int reset_count = 0;
  string afe_name [2];

  // Codes received at tx_strobe
  int code_log [2][$];
  longint code_ps [2][$];

  // Strobes delivered on rx_strobe, with the clk edge at which the chip captures them
  longint strobe_ps [2][$];
  int strobe_sample [2][$];
  bit strobe_forced [2][$];
  int strobe_code [2][$];
  int strobe_codes [2][$];

  function automatic int level(int code);
    return 2 * code - 31;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // Clear the channel, the logs and the hooks
  function automatic void reset();
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < ECHO_TAPS; k++)
        echo_tap[p][k] = 0;
      for (int k = 0; k < CROSS_TAPS; k++)
        cross_tap[p][k] = 0;
      dc[p] = 0;
      offset[p] = 0;
      noise[p].delete();
      code_log[p].delete();
      code_ps[p].delete();
      strobe_ps[p].delete();
      strobe_sample[p].delete();
      strobe_forced[p].delete();
      strobe_code[p].delete();
      strobe_codes[p].delete();
    end
    shift = 0;
    conv_on = 0;
    conv_start_ps = 0;
    conv_period_ps = 0;
    conv_limit = -1;
    conv_epoch++;
    sample_clk_on = 0;
    sample_clk_start_ps = 0;
    sample_clk_period_ps = 0;
    sample_clk_limit = -1;
    sample_clk_epoch++;
    early_after = -1;
    early_gap = 0;
    reset_count++;
  endfunction

  // Forget codes and strobes seen so far, as before the first reset has acted
  function automatic void clear_logs();
    for (int p = 0; p < 2; p++) begin
      code_log[p].delete();
      code_ps[p].delete();
      strobe_ps[p].delete();
      strobe_sample[p].delete();
      strobe_forced[p].delete();
      strobe_code[p].delete();
      strobe_codes[p].delete();
    end
  endfunction

  // Give each AFE instance its pair from its hierarchical name
  function automatic int register_afe(string name);
    int pair;
    pair = afe_count & 1;
    if (name.len() >= 6 && name.substr(name.len() - 6, name.len() - 1) == "u_afe0")
      pair = 0;
    else if (name.len() >= 6 && name.substr(name.len() - 6, name.len() - 1) == "u_afe1")
      pair = 1;
    afe_name[pair] = name;
    afe_count++;
    return pair;
  endfunction

  // Start conversions at start_ps, then every period_ps, count of them (-1 for no end)
  function automatic void start_conversions(longint start_ps, longint period_ps, int count);
    conv_start_ps = start_ps;
    conv_period_ps = period_ps;
    conv_limit = count;
    conv_epoch++;
    conv_on = 1;
  endfunction

  // Stop the timebase and sample_clk
  function automatic void stop_conversions();
    conv_on = 0;
    conv_epoch++;
    stop_sample_clk();
  endfunction

  // Time of conversion number index of the running timebase
  function automatic longint conversion_ps(int index);
    return conv_start_ps + longint'(index) * conv_period_ps;
  endfunction

  // Drive sample_clk with a rising edge at start_ps, then every period_ps, count of them (-1 for no end)
  function automatic void start_sample_clk(longint start_ps, longint period_ps, int count);
    sample_clk_start_ps = start_ps;
    sample_clk_period_ps = period_ps;
    sample_clk_limit = count;
    sample_clk_epoch++;
    sample_clk_on = 1;
  endfunction

  function automatic void stop_sample_clk();
    sample_clk_on = 0;
    sample_clk_epoch++;
  endfunction

  // Time of rising edge number index of sample_clk
  function automatic longint sample_clk_edge_ps(int index);
    return sample_clk_start_ps + longint'(index) * sample_clk_period_ps;
  endfunction

  // Sample of one pair from the codes it and the other pair have received
  function automatic int channel_sample(int pair);
    return sample_after(pair, code_log[pair].size(), code_log[1 - pair].size());
  endfunction

  // Sample of one pair after its first sent codes and the other pair's first other_sent
  function automatic int sample_after(int pair, int sent, int other_sent);
    int other;
    longint sum;
    longint value;
    other = 1 - pair;
    sum = 0;
    for (int k = 0; k < ECHO_TAPS; k++)
      if (sent - 1 - k >= 0)
        sum += echo_tap[pair][k] * longint'(level(code_log[pair][sent - 1 - k]));
    for (int k = 0; k < CROSS_TAPS; k++)
      if (other_sent - 1 - k >= 0)
        sum += cross_tap[pair][k] * longint'(level(code_log[other][other_sent - 1 - k]));
    value = (sum >>> shift) + longint'(dc[pair]) + longint'(offset[pair]);
    if (noise[pair].size() > 0)
      value += longint'(noise[pair][sent % noise[pair].size()]);
    return sat16(value);
  endfunction

  // Record a code taken at tx_strobe against the latest strobe
  function automatic void record_code(int pair, int code, longint time_ps);
    int last;
    code_log[pair].push_back(code);
    code_ps[pair].push_back(time_ps);
    last = strobe_ps[pair].size() - 1;
    if (last >= 0) begin
      if (strobe_codes[pair][last] == 0)
        strobe_code[pair][last] = code;
      strobe_codes[pair][last]++;
    end
  endfunction

  function automatic void record_strobe(int pair, longint time_ps, int sample, bit forced);
    strobe_ps[pair].push_back(time_ps);
    strobe_sample[pair].push_back(sample);
    strobe_forced[pair].push_back(forced);
    strobe_code[pair].push_back(-1);
    strobe_codes[pair].push_back(0);
  endfunction

endpackage
