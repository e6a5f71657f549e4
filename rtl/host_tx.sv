// Host output stream

module host_tx (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic res_valid,
  input  logic [7:0] res_flags,
  input  logic [15:0] res_e0,
  input  logic [15:0] res_e1,
  output logic ev_out_overflow,
  input  logic reply_valid,
  input  logic reply_long,
  input  logic [55:0] reply_bytes,
  output logic reply_ready,
  input  logic irq_level,
  input  logic host_clk,
  input  logic host_rst_n,
  output logic [7:0] host_out_data,
  output logic host_out_valid,
  output logic host_out_sop,
  output logic irq
);

  localparam logic [7:0] TYPE_RESIDUAL = 8'h81;
  localparam logic [5:0] LEVEL_FOR_RESIDUAL = 6'd25;
  localparam logic [5:0] LEVEL_FOR_SHORT_REPLY = 6'd21;
  localparam logic [5:0] LEVEL_FOR_LONG_REPLY = 6'd18;

  logic res_pending;
  logic [39:0] res_fields;
  logic [7:0] sequence_number;
  logic [2:0] bytes_left;
  logic [55:0] packet;
  logic packet_start;
  logic writer_idle;
  logic res_fits;
  logic reply_fits;
  logic res_start;
  logic res_drop;
  logic fifo_write;
  logic [5:0] fifo_level;
  logic fifo_valid;
  logic [8:0] fifo_word;
  logic irq_seen;

  // Hold the residual fields until the writer is free
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_pending <= 1'b0;
      res_fields <= '0;
    end else if (res_valid) begin
      res_pending <= 1'b1;
      res_fields <= {res_flags, res_e0, res_e1};
    end else if (res_start || res_drop) begin
      res_pending <= 1'b0;
    end
  end

  // Choose the next packet
  assign writer_idle = bytes_left == 3'd0;
  assign res_fits = fifo_level <= LEVEL_FOR_RESIDUAL;
  assign reply_fits = fifo_level <= (reply_long ? LEVEL_FOR_LONG_REPLY : LEVEL_FOR_SHORT_REPLY);
  assign res_start = writer_idle && res_pending && res_fits;
  assign res_drop = writer_idle && res_pending && !res_fits;
  assign reply_ready = writer_idle && !res_pending && reply_valid && reply_fits;

  // Count every residual, written or dropped
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sequence_number <= 8'h00;
    end else if (res_start || res_drop) begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_out_overflow <= 1'b0;
    end else begin
      ev_out_overflow <= res_drop;
    end
  end

  // Shift the packet out one byte per cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bytes_left <= 3'd0;
      packet <= '0;
      packet_start <= 1'b0;
    end else if (res_start) begin
      bytes_left <= 3'd7;
      packet <= {TYPE_RESIDUAL, sequence_number, res_fields};
      packet_start <= 1'b1;
    end else if (reply_ready) begin
      bytes_left <= reply_long ? 3'd7 : 3'd4;
      packet <= reply_bytes;
      packet_start <= 1'b1;
    end else if (!writer_idle) begin
      bytes_left <= bytes_left - 3'd1;
      packet <= {packet[47:0], 8'h00};
      packet_start <= 1'b0;
    end
  end

  assign fifo_write = !writer_idle;

  // Output FIFO, 32 words of {sop, data}
  async_fifo #(
    .WIDTH(9),
    .ADDR_WIDTH(5)
  ) u_out_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_en(fifo_write),
    .wr_data({packet_start, packet[55:48]}),
    .wr_level(fifo_level),
    .rd_clk(host_clk),
    .rd_rst_n(host_rst_n),
    .rd_en(1'b1),
    .rd_valid(fifo_valid),
    .rd_data(fifo_word)
  );

  // Drive the pins from flops
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_out_valid <= 1'b0;
      host_out_sop <= 1'b0;
      host_out_data <= 8'h00;
    end else begin
      host_out_valid <= fifo_valid;
      host_out_sop <= fifo_valid && fifo_word[8];
      if (fifo_valid) begin
        host_out_data <= fifo_word[7:0];
      end
    end
  end

  // Interrupt
  sync_bit u_irq_sync (
    .clk(host_clk),
    .rst_n(host_rst_n),
    .d(irq_level),
    .q(irq_seen)
  );

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

endmodule
