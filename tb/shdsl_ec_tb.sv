// Echo canceler chip testbench

`timescale 1ns/1ps

module shdsl_ec_tb;

  import shdsl_ec_bench_pkg::bench;

  localparam real HOST_NS = 20.0;
  localparam real DRIVE_NS = 3.0;
  localparam real SAMPLE_NS = 1.0;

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
  real core_ns;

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

  // Static pins
  initial begin
    rst_n = 1'b0;
    scan_in = 4'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  // Converter clock, low unless a run starts it. The inout pin is driven
  // through a net, because Verilator 5.046 passed only the first change of a
  // variable connected to it straight.
  assign sample_clk = sample_clk_drive;

  initial begin : converter_clock
    int epoch;
    int index;
    longint due;
    longint now;
    realtime now_ns;
    sample_clk_drive = 1'b0;
    forever begin
      if (!afe_channel_pkg::sample_clk_on) begin
        #50;
        continue;
      end
      epoch = afe_channel_pkg::sample_clk_epoch;
      index = 0;
      while (afe_channel_pkg::sample_clk_on && afe_channel_pkg::sample_clk_epoch == epoch) begin
        if (afe_channel_pkg::sample_clk_limit >= 0 && index >= afe_channel_pkg::sample_clk_limit) begin
          #50;
          continue;
        end

        // Read the time through a variable, because afe_channel_pkg::now_ps()
        // gives whole ns in Verilator 5.046 and the edges need picoseconds.
        due = afe_channel_pkg::sample_clk_edge_ps(index);
        now_ns = $realtime;
        now = longint'(now_ns * 1000.0);
        if (due > now) begin
          if (due - now > 50000)
            #50;
          else
            #((due - now) / 1000.0);
          continue;
        end

        // Drive one period, high for the first half
        sample_clk_drive = 1'b1;
        #(afe_channel_pkg::sample_clk_period_ps / 2000.0);
        sample_clk_drive = 1'b0;
        index++;
      end
    end
  end

  // Core clock at the period given to the run
  initial begin
    core_ns = 7.518;
    void'($value$plusargs("period_ns=%f", core_ns));
    core_clk = 1'b0;
    forever begin
      #(core_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  // Host clock runs on its own, offset from the core clock
  initial begin
    host_clk = 1'b0;
    #3.3;
    forever begin
      #(HOST_NS / 2.0);
      host_clk = !host_clk;
    end
  end

  always @(posedge host_clk)
    -> shdsl_ec_bench_pkg::host_edge;

  always @(posedge core_clk)
    -> shdsl_ec_bench_pkg::core_edge;

  always @(shdsl_ec_bench_pkg::reset_changed) begin
    rst_n = bench::rst_level;
    test_mode = bench::test_level;
  end

  // Input stream, changed after each edge
  initial begin
    host_in_valid = 1'b0;
    host_in_sop = 1'b0;
    host_in_data = 8'h00;
    forever begin
      @(posedge host_clk);
      #(DRIVE_NS);
      bench::drive_slot();
      host_in_valid = bench::drive_valid;
      host_in_sop = bench::drive_sop;
      host_in_data = bench::drive_data;
    end
  end

  // Output stream and irq, sampled after each edge
  initial begin
    forever begin
      @(posedge host_clk);
      #(SAMPLE_NS);
      bench::monitor_slot(rst_n, host_out_valid, host_out_sop, host_out_data, irq);
    end
  end

  initial
    bench::watchdog();

  initial
    bench::main();

endmodule
