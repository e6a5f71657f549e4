// AFE behavioural model in a user's simulation
//
// The chip is built with the AFE model of the sign-off and driven only at its
// pins: both clocks, rst_n, the input stream and sample_clk. Nothing in the
// model's package is called or set. After the reset and the memory clear, ten
// SYMBOLS packets are queued, and sample_clk runs for 20 periods of 702.2 ns
// (the full symbol rate). Each rising edge of sample_clk must give a strobe at
// each AFE 0.2 ns after the third rising clk edge later than it, high for one
// cycle with rx_sample at 0 (the default line), and one RESIDUAL packet: 20
// in all, the first ten with symbols and the last ten idle.

`timescale 1ns/1ps

module afe_model_tb;

  localparam real CORE_NS = 7.518;
  localparam real HOST_NS = 20.0;
  localparam real DRIVE_NS = 3.0;
  localparam real SAMPLE_NS = 1.0;
  localparam longint SAMPLE_CLK_PS = 702200;
  localparam int PERIODS = 20;
  localparam int SYMBOLS = 10;

  // Chip pins
  logic core_clk;
  logic host_clk;
  logic rst_n;
  logic [7:0] host_in_data;
  logic host_in_valid;
  logic host_in_sop;
  wire [7:0] host_out_data;
  wire host_out_valid;
  wire host_out_sop;
  wire irq;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic scan_en;
  logic test_mode;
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
  logic sample_clk_drive;

  shdsl_ec_chip dut (
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_sop(host_in_sop),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_sop(host_out_sop),
    .irq(irq),
    .core_clk(core_clk),
    .host_clk(host_clk),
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

  // The inout pin is driven through a net, as in the project's bench
  assign sample_clk = sample_clk_drive;

  int failures = 0;

  function automatic void fail(string message);
    $display("FAIL: %s", message);
    failures++;
  endfunction

  function automatic longint now_ps();
    realtime t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_NS / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    host_clk = 1'b0;
    #3.3;
    forever begin
      #(HOST_NS / 2.0);
      host_clk = !host_clk;
    end
  end

  // Input stream: one queued byte in each host cycle, changed after the edge
  byte unsigned in_data [$];
  bit in_sop [$];

  task automatic send(byte unsigned bytes []);
    for (int i = 0; i < bytes.size(); i++) begin
      in_data.push_back(bytes[i]);
      in_sop.push_back(i == 0);
    end
  endtask

  initial begin
    host_in_valid = 1'b0;
    host_in_sop = 1'b0;
    host_in_data = 8'h00;
    forever begin
      @(posedge host_clk);
      #(DRIVE_NS);
      if (in_data.size() > 0) begin
        host_in_valid = 1'b1;
        host_in_sop = in_sop.pop_front();
        host_in_data = in_data.pop_front();
      end
      else begin
        host_in_valid = 1'b0;
        host_in_sop = 1'b0;
        host_in_data = 8'h00;
      end
    end
  end

  // Output stream: packets decoded at each host edge
  byte unsigned packet [$];
  int packet_length;
  int reg_replies [$];
  int residual_seq [$];
  int residual_flags [$];
  int residual_e0 [$];
  int residual_e1 [$];
  longint residual_ps [$];
  int other_packets = 0;

  function automatic int length_of(byte unsigned kind);
    case (kind)
      8'h81: return 7;
      8'h82: return 4;
      8'h83: return 7;
      default: return 0;
    endcase
  endfunction

  initial begin
    packet_length = 0;
    forever begin
      @(posedge host_clk);
      #(SAMPLE_NS);
      if (rst_n === 1'b1 && host_out_valid === 1'b1) begin
        if (host_out_sop === 1'b1) begin
          if (packet.size() != 0)
            fail($sformatf("output packet of type 0x%02x cut after %0d bytes", packet[0], packet.size()));
          packet.delete();
          packet_length = length_of(host_out_data);
          if (packet_length == 0)
            fail($sformatf("output packet of unknown type 0x%02x", host_out_data));
        end
        else if (packet.size() == 0)
          fail("output byte outside a packet");
        packet.push_back(host_out_data);
        if (packet_length != 0 && packet.size() == packet_length) begin
          case (packet[0])
            8'h81: begin
              residual_seq.push_back(packet[1]);
              residual_flags.push_back(packet[2]);
              residual_e0.push_back(int'($signed({packet[3], packet[4]})));
              residual_e1.push_back(int'($signed({packet[5], packet[6]})));
              residual_ps.push_back(now_ps());
            end
            8'h82: reg_replies.push_back({packet[2], packet[3]});
            default: other_packets++;
          endcase
          packet.delete();
          packet_length = 0;
        end
      end
    end
  end

  task automatic reg_read(byte unsigned address, output int value);
    int wanted;
    longint start;
    wanted = reg_replies.size() + 1;
    send('{8'h03, address});
    start = now_ps();
    while (reg_replies.size() < wanted && now_ps() - start < 20000000)
      @(posedge host_clk);
    if (reg_replies.size() < wanted) begin
      fail($sformatf("no reply to a read of register 0x%02x", address));
      value = -1;
    end
    else
      value = reg_replies[wanted - 1];
  endtask

  task automatic check_reg(string name, byte unsigned address, int wanted);
    int value;
    reg_read(address, value);
    if (value != wanted)
      fail($sformatf("%s reads 0x%04x, expected 0x%04x", name, value, wanted));
    else
      $display("CHECK %s = 0x%04x", name, value);
  endtask

  // Strobes of each AFE, against the third rising clk edge after each rising
  // edge of sample_clk. A clk edge at the same instant as the sample_clk edge
  // is not later than it.
  longint sample_edges [$];
  longint expected_ps [2][$];
  longint strobe_rise_ps [2][$];
  longint strobe_fall_ps [2][$];
  int strobe_sample [2][$];
  longint edge_count [2][$];

  always @(posedge sample_clk)
    if (rst_n === 1'b1) begin
      sample_edges.push_back(now_ps());
      for (int p = 0; p < 2; p++)
        edge_count[p].push_back(0);
    end

  task automatic count_clk(int p, longint t);
    for (int i = 0; i < sample_edges.size(); i++)
      if (sample_edges[i] < t && edge_count[p][i] < 3) begin
        edge_count[p][i]++;
        if (edge_count[p][i] == 3)
          expected_ps[p].push_back(t + 200);
      end
  endtask

  always @(posedge dut.u_afe0.clk)
    count_clk(0, now_ps());

  always @(posedge dut.u_afe1.clk)
    count_clk(1, now_ps());

  always @(posedge dut.u_afe0.rx_strobe) begin
    strobe_rise_ps[0].push_back(now_ps());
    #0.1;
    strobe_sample[0].push_back(int'($signed(dut.u_afe0.rx_sample)));
  end

  always @(posedge dut.u_afe1.rx_strobe) begin
    strobe_rise_ps[1].push_back(now_ps());
    #0.1;
    strobe_sample[1].push_back(int'($signed(dut.u_afe1.rx_sample)));
  end

  always @(negedge dut.u_afe0.rx_strobe)
    strobe_fall_ps[0].push_back(now_ps());

  always @(negedge dut.u_afe1.rx_strobe)
    strobe_fall_ps[1].push_back(now_ps());

  // Judge the strobes of one AFE
  task automatic check_strobes(int p);
    int ok;
    ok = 0;
    if (strobe_rise_ps[p].size() != PERIODS)
      fail($sformatf("AFE %0d raised rx_strobe %0d times for %0d sample_clk periods", p, strobe_rise_ps[p].size(), PERIODS));
    if (expected_ps[p].size() != PERIODS)
      fail($sformatf("AFE %0d: %0d sample_clk edges were followed by three clk edges, expected %0d", p, expected_ps[p].size(), PERIODS));
    for (int i = 0; i < strobe_rise_ps[p].size() && i < expected_ps[p].size(); i++) begin
      if (strobe_rise_ps[p][i] != expected_ps[p][i])
        fail($sformatf("AFE %0d strobe %0d rose at %0d ps, expected %0d ps (sample_clk edge at %0d ps)",
                       p, i, strobe_rise_ps[p][i], expected_ps[p][i], sample_edges[i]));
      else if (i >= strobe_fall_ps[p].size() || strobe_fall_ps[p][i] - strobe_rise_ps[p][i] != longint'(CORE_NS * 1000.0))
        fail($sformatf("AFE %0d strobe %0d was not high for one clk cycle", p, i));
      else if (strobe_sample[p][i] != 0)
        fail($sformatf("AFE %0d strobe %0d carried rx_sample %0d, expected 0 on the default line", p, i, strobe_sample[p][i]));
      else
        ok++;
    end
    $display("CHECK AFE %0d: %0d of %0d strobes 0.2 ns after the third clk edge, one cycle long, rx_sample 0", p, ok, PERIODS);
  endtask

  // Judge the RESIDUAL packets
  task automatic check_residuals();
    int ok;
    int want_flags;
    ok = 0;
    if (residual_seq.size() != PERIODS)
      fail($sformatf("%0d RESIDUAL packets for %0d sample_clk periods", residual_seq.size(), PERIODS));
    for (int i = 0; i < residual_seq.size(); i++) begin
      // PASS and both ZERO flags on the default line, IDLE once the symbols are used
      want_flags = 8'h31 | (i >= SYMBOLS ? 8'h02 : 8'h00);
      if (residual_seq[i] != (i & 255))
        fail($sformatf("RESIDUAL packet %0d has sequence %0d", i, residual_seq[i]));
      else if (residual_flags[i] != want_flags)
        fail($sformatf("RESIDUAL packet %0d has flags 0x%02x, expected 0x%02x", i, residual_flags[i], want_flags));
      else if (residual_e0[i] != 0 || residual_e1[i] != 0)
        fail($sformatf("RESIDUAL packet %0d has e0 %0d and e1 %0d, expected 0", i, residual_e0[i], residual_e1[i]));
      else if (i < sample_edges.size() && residual_ps[i] < sample_edges[i])
        fail($sformatf("RESIDUAL packet %0d came before its sample_clk edge", i));
      else
        ok++;
    end
    $display("CHECK %0d of %0d RESIDUAL packets, in sequence, first %0d with symbols", ok, PERIODS, SYMBOLS);
  endtask

  // Watchdog
  initial begin
    #80000;
    fail("watchdog: the run did not end within 80 us");
    $display("AFE MODEL FAIL");
    $finish;
  end

  initial begin : main
    int status;
    longint start;
    longint first_edge;
    rst_n = 1'b0;
    scan_in = 4'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    sample_clk_drive = 1'b0;

    // Reset with both clocks running, then the memory clear
    #250;
    rst_n = 1'b1;
    #500;
    start = now_ps();
    status = 1;
    while ((status & 1) != 0 && now_ps() - start < 40000000) begin
      reg_read(8'h03, status);
      #500;
    end
    if ((status & 1) != 0)
      fail($sformatf("STATUS.CLEAR still set: 0x%04x", status));

    // Ten symbols queued
    for (int i = 0; i < SYMBOLS; i++)
      send('{8'h01, byte'(i + 3), byte'(28 - i)});
    #1000;
    check_reg("STATUS before sample_clk", 8'h03, SYMBOLS << 8);

    // sample_clk at the pin, high for the first half of each period, its
    // first edge 2.1 ns after a core_clk rising edge
    @(posedge core_clk);
    #2.1;
    first_edge = now_ps();
    for (int i = 0; i < PERIODS; i++) begin
      sample_clk_drive = 1'b1;
      #(SAMPLE_CLK_PS / 2000.0);
      sample_clk_drive = 1'b0;
      #(SAMPLE_CLK_PS / 2000.0);
    end
    $display("CHECK sample_clk: %0d periods of %0d ps from %0d ps", PERIODS, SAMPLE_CLK_PS, first_edge);

    // Room for the last packet, then the counters
    #3000;
    check_reg("STATUS after sample_clk", 8'h03, 16'h0000);
    check_reg("TX_UNDERRUNS", 8'h0A, PERIODS - SYMBOLS);
    check_reg("GAP_ERRORS", 8'h08, 16'h0000);
    check_strobes(0);
    check_strobes(1);
    check_residuals();
    if (other_packets != 0)
      fail($sformatf("%0d unexpected output packets", other_packets));

    if (failures == 0)
      $display("AFE MODEL PASS");
    else
      $display("AFE MODEL FAIL");
    $finish;
  end

endmodule
