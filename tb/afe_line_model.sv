// AFE line front end, behavioural model

`timescale 1ns/1ps

module afe_line (
  input  wire        clk,
  input  wire [4:0]  tx_code,
  input  wire        tx_strobe,
  output wire [15:0] rx_sample,
  output wire        rx_strobe,
  input  wire        sample_clk,
  inout  wire        line_p,
  inout  wire        line_n,
  inout  wire        ref_hi,
  inout  wire        ref_lo,
  inout  wire        ref_cm
);

  int pair;

  // Converter side
  bit conversion_toggle;
  bit clock_toggle;
  int held_sample;
  int forced_requests;

  // Clock side
  bit [2:0] toggle_sync;
  int forced_served;
  int strobes;
  int cycles_since_strobe;
  bit forced_q;
  logic [15:0] sample_q;
  logic strobe_q;
  int resets_seen;

  // Outputs change shortly after the rising edge, well inside the 2.4 ns valid figure
  assign #0.2 rx_sample = sample_q;
  assign #0.2 rx_strobe = strobe_q;

  initial begin
    conversion_toggle = 0;
    clock_toggle = 0;
    held_sample = 0;
    forced_requests = 0;
    toggle_sync = 3'b000;
    forced_served = 0;
    strobes = 0;
    cycles_since_strobe = 0;
    forced_q = 0;
    sample_q = 16'h0000;
    strobe_q = 1'b0;
    resets_seen = afe_channel_pkg::reset_count;
    pair = afe_channel_pkg::register_afe($sformatf("%m"));
  end

  // Take the sample, or hand it to an early strobe
  function automatic bit convert();
    held_sample = afe_channel_pkg::channel_sample(pair);
    if (afe_channel_pkg::early_after >= 0 && afe_channel_pkg::early_after == strobes) begin
      forced_requests++;
      return 0;
    end
    return 1;
  endfunction

  // Convert at each rising edge of sample_clk. The toggle is written
  // nonblocking so that a clk edge in the same time step samples the old
  // value, and both models then strobe in the same cycle.
  always @(posedge sample_clk)
    if (convert())
      clock_toggle <= !clock_toggle;

  // Bench timebase, converting without sample_clk
  initial begin : timebase
    int epoch;
    int index;
    longint due;
    longint now;
    #0.001;
    forever begin
      if (!afe_channel_pkg::conv_on) begin
        #50;
        continue;
      end
      epoch = afe_channel_pkg::conv_epoch;
      index = 0;
      while (afe_channel_pkg::conv_on && afe_channel_pkg::conv_epoch == epoch) begin
        if (afe_channel_pkg::conv_limit >= 0 && index >= afe_channel_pkg::conv_limit) begin
          #50;
          continue;
        end
        due = afe_channel_pkg::conversion_ps(index);
        now = afe_channel_pkg::now_ps();
        if (due > now) begin
          if (due - now > 50000)
            #50;
          else
            #((due - now) / 1000.0);
          continue;
        end

        if (convert())
          conversion_toggle = !conversion_toggle;
        index++;
      end
    end
  end

  // Conversion into clk: two flops and an edge detect
  always @(posedge clk) begin
    bit fire;
    bit forced;
    if (resets_seen != afe_channel_pkg::reset_count) begin
      resets_seen = afe_channel_pkg::reset_count;
      toggle_sync = {3{conversion_toggle ^ clock_toggle}};
      forced_served = forced_requests;
      strobes = 0;
      cycles_since_strobe = 0;
      forced_q = 0;
      sample_q = 16'h0000;
      strobe_q = 1'b0;
    end

    // Log the strobe at the edge where the chip captures it
    if (strobe_q)
      afe_channel_pkg::record_strobe(pair, afe_channel_pkg::now_ps(), int'($signed(sample_q)), forced_q);

    fire = toggle_sync[2] != toggle_sync[1];
    forced = 0;
    if (!fire && forced_requests != forced_served && cycles_since_strobe + 1 == afe_channel_pkg::early_gap) begin
      fire = 1;
      forced = 1;
      forced_served++;
    end
    toggle_sync = {toggle_sync[1:0], conversion_toggle ^ clock_toggle};

    if (fire) begin
      sample_q = held_sample[15:0];
      strobe_q = 1'b1;
      forced_q = forced;
      strobes++;
      cycles_since_strobe = 0;
    end
    else begin
      strobe_q = 1'b0;
      cycles_since_strobe++;
    end
  end

  // Codes, taken at the falling edge after the chip launches them
  always @(negedge clk) begin
    if (tx_strobe === 1'b1) begin
      if ($isunknown(tx_code))
        afe_channel_pkg::record_code(pair, -1, afe_channel_pkg::now_ps());
      else
        afe_channel_pkg::record_code(pair, int'(tx_code), afe_channel_pkg::now_ps());
    end
  end

endmodule
