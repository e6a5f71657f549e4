// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_DELAY_NS = 5.0;
  localparam real STROBE_NS = 30.0;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;
  localparam int PROGRESS_CYCLES = 250;

  logic clock;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [7:0] host_in_data;
  logic host_in_valid;
  logic host_in_sop;

  wire [7:0] host_out_data;
  wire host_out_valid;
  wire host_out_sop;
  wire irq;
  wire [3:0] scan_out;
  wire line0_p;
  wire line0_n;
  wire ref0_hi;
  wire ref0_lo;
  wire ref0_cm;
  wire line1_p;
  wire line1_n;
  wire ref1_hi;
  wire ref1_lo;
  wire ref1_cm;
  wire sample_clk;

  // The tester drives both clock pads from one waveform
  shdsl_ec_chip dut (
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_sop(host_in_sop),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_sop(host_out_sop),
    .irq(irq),
    .core_clk(clock),
    .host_clk(clock),
    .rst_n(rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .line0_p(line0_p),
    .line0_n(line0_n),
    .ref0_hi(ref0_hi),
    .ref0_lo(ref0_lo),
    .ref0_cm(ref0_cm),
    .line1_p(line1_p),
    .line1_n(line1_n),
    .ref1_hi(ref1_hi),
    .ref1_lo(ref1_lo),
    .ref1_cm(ref1_cm),
    .sample_clk(sample_clk)
  );

  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int first_wrong [CHAINS];
  int wrong_cycle [CHAINS];
  logic wrong_q [CHAINS];
  logic wrong_expected [CHAINS];
  logic [CHAINS-1:0] pattern [$];
  int failures = 0;
  int cycles;

  // Stages of the chain list
  `include "scan_stages.svh"

  // Count a failure
  task automatic fail(input string message);
    failures++;
    $display("[%0t] FAIL %s", $time, message);
  endtask

  // Clock at 25 MHz
  initial begin
    clock = 1'b0;
    forever #(PERIOD_NS / 2) clock = !clock;
  end

  initial begin
    int longest;
    logic [15:0] lfsr [CHAINS];
    logic [CHAINS-1:0] bits;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("no length for chain %0d (+length%0d=N)", chain, chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      $display("chain %0d: %0d flops expected", chain, length[chain]);
    end
    cycles = longest + CHECK_CYCLES;

    // Make a pseudo-random pattern for each chain
    // A repeating pattern would also pass a chain that is a whole number of
    // repeats too long or too short.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 + 16'h1111 * chain;
      errors[chain] = 0;
      checked[chain] = 0;
      first_wrong[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      pattern.push_back(bits);
    end

    // Reset in test mode with scan enabled
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 4'b0000;
    host_in_data = 8'h00;
    host_in_valid = 1'b0;
    host_in_sop = 1'b0;
    repeat (RESET_CYCLES) @(posedge clock);
    #(INPUT_DELAY_NS);
    rst_n = 1'b1;
    repeat (2) @(posedge clock);

    // Shift each pattern through its chain
    // The scan flops have no reset, so nothing is judged until the pattern has
    // filled the chain, and an unknown bit counts as a mismatch. Once full,
    // every stage is compared as well, which finds a wrong link without
    // shifting the whole chain out.
    $display("shifting %0d cycles, checking scan_out and all %0d stages in the last %0d", cycles, STAGES, CHECK_CYCLES);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(INPUT_DELAY_NS);
      scan_in = pattern[cycle];
      #(STROBE_NS - INPUT_DELAY_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        strobe(chain, cycle);
      if (cycle >= cycles - CHECK_CYCLES)
        check_stages(cycle);
      if ((cycle + 1) % PROGRESS_CYCLES == 0)
        $display("cycle %0d of %0d: mismatches %0d %0d %0d %0d", cycle + 1, cycles, errors[0], errors[1], errors[2], errors[3]);
      @(posedge clock);
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked at scan_out, %0d mismatches, %0s", chain, length[chain], checked[chain], errors[chain],
               first_wrong[chain] < 0 ? "stages in order" : "stages out of order");
      if (checked[chain] < CHECK_CYCLES)
        fail($sformatf("chain %0d: only %0d bits checked", chain, checked[chain]));
      if (errors[chain] > 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong at scan_out", chain, errors[chain], checked[chain]));
      if (first_wrong[chain] >= 0)
        fail($sformatf("chain %0d position %0d (%s): Q %b at cycle %0d, expected %b; the link into it is broken or the chain list is out of order",
                       chain, stage_position[first_wrong[chain]], stage_name[first_wrong[chain]], wrong_q[chain], wrong_cycle[chain], wrong_expected[chain]));
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d %0s)", failures, failures == 1 ? "failure" : "failures");
    $finish;
  end

  // Compare scan_out with the bit shifted in one chain length earlier
  task automatic strobe(input int chain, input int cycle);
    logic [CHAINS-1:0] sent;
    if (cycle < length[chain])
      return;
    sent = pattern[cycle - length[chain]];
    checked[chain]++;
    if (scan_out[chain] !== sent[chain]) begin
      errors[chain]++;
      if (errors[chain] == 1)
        fail($sformatf("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], sent[chain]));
    end
  endtask

  // Compare every stage with the bit it must hold, keeping the first wrong one of each chain
  task automatic check_stages(input int cycle);
    sample_stages();
    for (int stage = 0; stage < STAGES; stage++) begin
      int chain;
      int sent;
      logic [CHAINS-1:0] bits;
      chain = stage_chain[stage];
      sent = cycle - stage_lag[stage];
      if (sent < 0)
        continue;
      bits = pattern[sent];
      if (stage_q[stage] !== bits[chain] && (first_wrong[chain] < 0 || stage < first_wrong[chain])) begin
        first_wrong[chain] = stage;
        wrong_cycle[chain] = cycle;
        wrong_q[chain] = stage_q[stage];
        wrong_expected[chain] = bits[chain];
      end
    end
  endtask

endmodule
