// Residual and DC offset

module residual #(
  parameter int SUM_WIDTH = 41
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic tick,
  input  logic [15:0] afe0_rx_sample,
  input  logic afe0_rx_strobe,
  input  logic [15:0] afe1_rx_sample,
  input  logic afe1_rx_strobe,
  input  logic [SUM_WIDTH-1:0] sum,
  input  logic sum_valid,
  input  logic sum_pair,
  input  logic sum_first,
  input  logic sum_last,
  input  logic idle_tick,
  input  logic tx_idle,
  input  logic tx_empty,
  input  logic dc_en,
  input  logic [3:0] dcstep0,
  input  logic [3:0] dcstep1,
  output logic [1:0] sign0,
  output logic [1:0] sign1,
  output logic [1:0] sign_new,
  output logic res_valid,
  output logic [7:0] res_flags,
  output logic [15:0] res_e0,
  output logic [15:0] res_e1,
  output logic [31:0] dc0,
  output logic [31:0] dc1
);

  localparam logic [6:0] IDLE_DELAY = 7'd89;

  logic [15:0] sample0;
  logic [15:0] sample1;
  logic dc_en_q;
  logic [15:0] dc_increment [2];
  logic signed [16:0] dc_high [2];
  logic [15:0] dc_low [2];
  logic signed [32:0] start0;
  logic signed [32:0] start1;
  logic signed [47:0] accumulator;
  logic signed [47:0] base;
  logic residual_valid;
  logic residual_pair;
  logic negative;
  logic zero;
  logic positive;
  logic [15:0] truncated;
  logic [15:0] e0;
  logic positive0;
  logic zero0;
  logic [1:0] dc_sign [2];
  logic signed [32:0] dc_sum [2];
  logic [31:0] dc [2];
  logic idle_wait;
  logic [6:0] idle_count;
  logic idle_empty;
  logic idle_due;

  // Samples, each held from its own AFE's strobe
  always_ff @(posedge clk) begin
    if (afe0_rx_strobe) begin
      sample0 <= afe0_rx_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (afe1_rx_strobe) begin
      sample1 <= afe1_rx_sample;
    end
  end

  // Split d ahead of the tick, so that 2^16 y - d needs only a 17-bit subtract.
  // The low half is -d mod 2^16, and the high half borrows when it is nonzero.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      dc_high[p] <= 17'(signed'(dc[p][31:16])) + 17'(dc[p][15:0] != 16'd0);
      dc_low[p] <= -dc[p][15:0];
    end
  end

  // At the tick, start each pair from 2^16 y - d and keep the DC steps
  always_ff @(posedge clk) begin
    if (tick) begin
      start0 <= {17'(signed'(sample0)) - dc_high[0], dc_low[0]};
      start1 <= {17'(signed'(sample1)) - dc_high[1], dc_low[1]};
      dc_increment[0] <= 16'd1 << dcstep0;
      dc_increment[1] <= 16'd1 << dcstep1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_en_q <= 1'b0;
    end else if (tick) begin
      dc_en_q <= dc_en;
    end
  end

  // Subtract the tree sums, so the accumulator ends on the residual w
  assign base = sum_first ? 48'(sum_pair ? start1 : start0) : accumulator;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      accumulator <= base - 48'(signed'(sum));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    residual_pair <= sum_pair;
  end

  // Sign and the truncated residual
  assign negative = accumulator[47];
  assign zero = accumulator == 48'sd0;
  assign positive = !negative && !zero;

  always_comb begin
    if (accumulator[47:31] == {17{accumulator[47]}}) begin
      truncated = accumulator[31:16];
    end else begin
      truncated = {accumulator[47], {15{!accumulator[47]}}};
    end
  end

  // Bit 1 of a sign is nonzero, bit 0 negative
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign0 <= 2'b00;
      sign1 <= 2'b00;
      sign_new <= 2'b00;
    end else begin
      sign_new <= 2'b00;
      if (residual_valid && !residual_pair) begin
        sign0 <= {!zero, negative};
        sign_new[0] <= 1'b1;
      end
      if (residual_valid && residual_pair) begin
        sign1 <= {!zero, negative};
        sign_new[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (residual_valid && !residual_pair) begin
      e0 <= truncated;
      positive0 <= positive;
      zero0 <= zero;
    end
  end

  // Give the packet of a tick without a pass in the cycle in which a pass gives
  // its own, 90 cycles after the tick. Residual packets then stay a tick apart,
  // as the output FIFO's room for one residual packet beside a reply assumes.
  // These flops and the packet's valid flag are on the chip reset, so a tick in
  // a canceler reset still gives its packet.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      idle_wait <= 1'b0;
      idle_count <= 7'd0;
      idle_empty <= 1'b0;
    end else if (idle_tick) begin
      idle_wait <= 1'b1;
      idle_count <= 7'd1;
      idle_empty <= tx_empty;
    end else if (idle_wait) begin
      idle_count <= idle_count + 7'd1;
      if (idle_due) begin
        idle_wait <= 1'b0;
      end
    end
  end

  assign idle_due = idle_wait && idle_count == IDLE_DELAY;

  // Residual packet fields
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= idle_due || (residual_valid && residual_pair);
    end
  end

  always_ff @(posedge clk) begin
    if (idle_due) begin
      res_flags <= {6'd0, idle_empty, 1'b0};
      res_e0 <= 16'd0;
      res_e1 <= 16'd0;
    end else if (residual_valid && residual_pair) begin
      res_flags <= {2'b00, zero, zero0, positive, positive0, tx_idle, 1'b1};
      res_e0 <= e0;
      res_e1 <= truncated;
    end
  end

  // DC offset step after each residual
  assign dc_sign[0] = sign0;
  assign dc_sign[1] = sign1;

  for (genvar p = 0; p < 2; p++) begin : g_dc
    logic signed [32:0] raised;
    logic signed [32:0] lowered;

    assign raised = 33'(signed'(dc[p])) + 33'(dc_increment[p]);
    assign lowered = 33'(signed'(dc[p])) - 33'(dc_increment[p]);
    assign dc_sum[p] = dc_sign[p][0] ? lowered : raised;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dc[p] <= 32'd0;
      end else if (sign_new[p] && dc_en_q && dc_sign[p][1]) begin
        if (dc_sum[p][32] != dc_sum[p][31]) begin
          dc[p] <= {dc_sum[p][32], {31{!dc_sum[p][32]}}};
        end else begin
          dc[p] <= dc_sum[p][31:0];
        end
      end
    end
  end

  assign dc0 = dc[0];
  assign dc1 = dc[1];

endmodule
