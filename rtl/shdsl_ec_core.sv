// Echo canceler core

module shdsl_ec_core #(
  parameter int LANES = 8
) (
  input  logic core_clk,
  input  logic host_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic [7:0] host_in_data,
  input  logic host_in_valid,
  input  logic host_in_sop,
  output logic [7:0] host_out_data,
  output logic host_out_valid,
  output logic host_out_sop,
  output logic irq,
  output logic [4:0] afe0_tx_code,
  output logic afe0_tx_strobe,
  input  logic [15:0] afe0_rx_sample,
  input  logic afe0_rx_strobe,
  output logic [4:0] afe1_tx_code,
  output logic afe1_tx_strobe,
  input  logic [15:0] afe1_rx_sample,
  input  logic afe1_rx_strobe
);

  localparam int PRODUCT_WIDTH = 38;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(LANES);

  // Resets
  logic core_rst_n;
  logic host_rst_n;
  logic cancel_rst_n;
  logic cancel_start;
  logic cancel_hold;
  logic strobe_enable;

  // Input FIFO
  logic in_fifo_pop;
  logic in_fifo_valid;
  logic [7:0] in_fifo_data;
  logic in_fifo_sop;
  logic in_fifo_lost;

  // Packet engine to transmit
  logic sym_push;
  logic [4:0] sym_code0;
  logic [4:0] sym_code1;

  // Coefficient port
  logic coef_valid;
  logic coef_write;
  logic [7:0] coef_word;
  logic [3:0] coef_lane;
  logic [31:0] coef_wdata;
  logic coef_ready;
  logic coef_rvalid;
  logic [31:0] coef_rdata;
  logic coef_queue_empty;

  // Registers
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic reg_wen;
  logic reg_read_pending;
  logic [15:0] reg_rdata;
  logic cancel_pending;
  logic ev_packet_error;
  logic ev_in_overflow;
  logic adapt_en;
  logic dc_en;
  logic [3:0] step0;
  logic [3:0] step1;
  logic [3:0] dcstep0;
  logic [3:0] dcstep1;
  logic irq_level;

  // Replies
  logic reply_valid;
  logic reply_long;
  logic [55:0] reply_bytes;
  logic reply_ready;

  // Canceler status and events
  logic res_valid;
  logic [7:0] res_flags;
  logic [15:0] res_e0;
  logic [15:0] res_e1;
  logic pass_running;
  logic host_write_pending;
  logic clear_busy;
  logic pass_done;
  logic [7:0] pass_cycles;
  logic [7:0] loop_cycles;
  logic [4:0] tx_level;
  logic ev_gap;
  logic ev_tx_overflow;
  logic ev_tx_underrun;
  logic ev_out_overflow;
  logic [31:0] dc0;
  logic [31:0] dc1;

  // Canceler internals
  logic tick;
  logic idle_tick;
  logic tx_idle;
  logic tx_empty;
  logic [5:0] sym_level0;
  logic [5:0] sym_level1;
  logic history_pass_start;
  logic [1:0] history_read_first;
  logic [1:0] history_read_next;
  logic [1:0] history_write;
  logic history_clear_write;
  logic [5:0] history_clear_addr;
  logic history_advance;
  logic window_valid;
  logic window_macro;
  logic window_first;
  logic [(LANES+1)*6-1:0] window;
  logic [LANES-1:0] lane_read_en;
  logic [7:0] lane_read_addr;
  logic lane_read_pair;
  logic [LANES-1:0] lane_host_select;
  logic [LANES*32-1:0] lane_host_data;
  logic [LANES-1:0] lane_write_en;
  logic lane_write_pass;
  logic [7:0] lane_write_addr;
  logic [31:0] lane_write_data;
  logic lane_adapt;
  logic [3:0] lane_step0;
  logic [3:0] lane_step1;
  logic [2*LANES-1:0] lane_sign_held;
  logic [LANES*PRODUCT_WIDTH-1:0] products;
  logic tree_valid;
  logic tree_pair;
  logic tree_first;
  logic tree_last;
  logic [SUM_WIDTH-1:0] tree_sum;
  logic [3:0] sum_tag;
  logic [1:0] sign0;
  logic [1:0] sign1;
  logic [1:0] sign_new;

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  reset_ctrl u_reset_ctrl (
    .core_clk(core_clk),
    .host_clk(host_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cancel_pending(cancel_pending),
    .pass_running(pass_running),
    .host_write_pending(host_write_pending),
    .coef_queue_empty(coef_queue_empty),
    .clear_busy(clear_busy),
    .core_rst_n(core_rst_n),
    .host_rst_n(host_rst_n),
    .cancel_rst_n(cancel_rst_n),
    .cancel_start(cancel_start),
    .cancel_hold(cancel_hold),
    .strobe_enable(strobe_enable)
  );

  // Host side
  host_rx u_host_rx (
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_sop(host_in_sop),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_fifo_pop(in_fifo_pop),
    .in_fifo_valid(in_fifo_valid),
    .in_fifo_data(in_fifo_data),
    .in_fifo_sop(in_fifo_sop),
    .in_fifo_lost(in_fifo_lost)
  );

  packet_engine #(
    .LANES(LANES)
  ) u_packet_engine (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_fifo_valid(in_fifo_valid),
    .in_fifo_data(in_fifo_data),
    .in_fifo_sop(in_fifo_sop),
    .in_fifo_lost(in_fifo_lost),
    .in_fifo_pop(in_fifo_pop),
    .sym_push(sym_push),
    .sym_code0(sym_code0),
    .sym_code1(sym_code1),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wen(reg_wen),
    .reg_read_pending(reg_read_pending),
    .reg_rdata(reg_rdata),
    .cancel_pending(cancel_pending),
    .ev_packet_error(ev_packet_error),
    .ev_in_overflow(ev_in_overflow),
    .coef_valid(coef_valid),
    .coef_write(coef_write),
    .coef_word(coef_word),
    .coef_lane(coef_lane),
    .coef_wdata(coef_wdata),
    .coef_ready(coef_ready),
    .coef_rvalid(coef_rvalid),
    .coef_rdata(coef_rdata),
    .coef_queue_empty(coef_queue_empty),
    .reply_valid(reply_valid),
    .reply_long(reply_long),
    .reply_bytes(reply_bytes),
    .reply_ready(reply_ready)
  );

  reg_file #(
    .LANES(LANES)
  ) u_reg_file (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wen(reg_wen),
    .reg_ren(reg_read_pending),
    .reg_rdata(reg_rdata),
    .cancel_pending(cancel_pending),
    .cancel_start(cancel_start),
    .cancel_hold(cancel_hold),
    .clear_busy(clear_busy),
    .pass_running(pass_running),
    .tx_level(tx_level),
    .pass_done(pass_done),
    .pass_cycles(pass_cycles),
    .loop_cycles(loop_cycles),
    .ev_gap(ev_gap),
    .ev_tx_overflow(ev_tx_overflow),
    .ev_tx_underrun(ev_tx_underrun),
    .ev_in_overflow(ev_in_overflow),
    .ev_out_overflow(ev_out_overflow),
    .ev_packet_error(ev_packet_error),
    .dc0(dc0),
    .dc1(dc1),
    .adapt_en(adapt_en),
    .dc_en(dc_en),
    .step0(step0),
    .step1(step1),
    .dcstep0(dcstep0),
    .dcstep1(dcstep1),
    .irq_level(irq_level)
  );

  host_tx u_host_tx (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .res_valid(res_valid),
    .res_flags(res_flags),
    .res_e0(res_e0),
    .res_e1(res_e1),
    .ev_out_overflow(ev_out_overflow),
    .reply_valid(reply_valid),
    .reply_long(reply_long),
    .reply_bytes(reply_bytes),
    .reply_ready(reply_ready),
    .irq_level(irq_level),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_sop(host_out_sop),
    .irq(irq)
  );

  // Canceler
  transmit u_transmit (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .strobe_enable(strobe_enable),
    .sym_push(sym_push),
    .sym_code0(sym_code0),
    .sym_code1(sym_code1),
    .afe0_rx_strobe(afe0_rx_strobe),
    .afe0_tx_code(afe0_tx_code),
    .afe0_tx_strobe(afe0_tx_strobe),
    .afe1_tx_code(afe1_tx_code),
    .afe1_tx_strobe(afe1_tx_strobe),
    .tick(tick),
    .sym_level0(sym_level0),
    .sym_level1(sym_level1),
    .tx_idle(tx_idle),
    .tx_empty(tx_empty),
    .tx_level(tx_level),
    .ev_gap(ev_gap),
    .ev_tx_overflow(ev_tx_overflow),
    .ev_tx_underrun(ev_tx_underrun)
  );

  history #(
    .LANES(LANES)
  ) u_history (
    .clk(core_clk),
    .rst_n(cancel_rst_n),
    .sym_level0(sym_level0),
    .sym_level1(sym_level1),
    .pass_start(history_pass_start),
    .read_first(history_read_first),
    .read_next(history_read_next),
    .write_symbol(history_write),
    .clear_write(history_clear_write),
    .clear_addr(history_clear_addr),
    .advance(history_advance),
    .window_valid(window_valid),
    .window_macro(window_macro),
    .window_first(window_first),
    .window(window)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [1:0] sign_held;

    lane u_lane (
      .clk(core_clk),
      .rst_n(cancel_rst_n),
      .read_en(lane_read_en[j]),
      .read_addr(lane_read_addr),
      .read_pair(lane_read_pair),
      .host_select(lane_host_select[j]),
      .host_data(lane_host_data[j*32 +: 32]),
      .symbol(window[j*6 +: 6]),
      .symbol_prev(window[(j+1)*6 +: 6]),
      .adapt(lane_adapt),
      .step0(lane_step0),
      .step1(lane_step1),
      .sign0(sign0),
      .sign1(sign1),
      .sign_new(sign_new),
      .sign_held(sign_held),
      .write_en(lane_write_en[j]),
      .write_pass(lane_write_pass),
      .write_addr(lane_write_addr),
      .write_data(lane_write_data),
      .product(products[j*PRODUCT_WIDTH +: PRODUCT_WIDTH])
    );

    assign lane_sign_held[j] = sign_held[0];
    assign lane_sign_held[LANES+j] = sign_held[1];
  end

  adder_tree #(
    .LANES(LANES),
    .WIDTH(PRODUCT_WIDTH),
    .TAG_WIDTH(4)
  ) u_tree (
    .clk(core_clk),
    .rst_n(cancel_rst_n),
    .products(products),
    .tag_in({tree_valid, tree_pair, tree_first, tree_last}),
    .sum(tree_sum),
    .tag_out(sum_tag)
  );

  residual #(
    .SUM_WIDTH(SUM_WIDTH)
  ) u_residual (
    .clk(core_clk),
    .rst_n(cancel_rst_n),
    .core_rst_n(core_rst_n),
    .tick(tick),
    .afe0_rx_sample(afe0_rx_sample),
    .afe0_rx_strobe(afe0_rx_strobe),
    .afe1_rx_sample(afe1_rx_sample),
    .afe1_rx_strobe(afe1_rx_strobe),
    .sum(tree_sum),
    .sum_valid(sum_tag[3]),
    .sum_pair(sum_tag[2]),
    .sum_first(sum_tag[1]),
    .sum_last(sum_tag[0]),
    .idle_tick(idle_tick),
    .tx_idle(tx_idle),
    .tx_empty(tx_empty),
    .dc_en(dc_en),
    .dcstep0(dcstep0),
    .dcstep1(dcstep1),
    .sign0(sign0),
    .sign1(sign1),
    .sign_new(sign_new),
    .res_valid(res_valid),
    .res_flags(res_flags),
    .res_e0(res_e0),
    .res_e1(res_e1),
    .dc0(dc0),
    .dc1(dc1)
  );

  pass_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(core_clk),
    .rst_n(cancel_rst_n),
    .tick(tick),
    .hold(cancel_hold),
    .adapt_en(adapt_en),
    .step0(step0),
    .step1(step1),
    .coef_valid(coef_valid),
    .coef_write(coef_write),
    .coef_word(coef_word),
    .coef_lane(coef_lane),
    .coef_wdata(coef_wdata),
    .coef_ready(coef_ready),
    .coef_rvalid(coef_rvalid),
    .coef_rdata(coef_rdata),
    .clear_busy(clear_busy),
    .pass_running(pass_running),
    .host_write_pending(host_write_pending),
    .pass_done(pass_done),
    .pass_cycles(pass_cycles),
    .loop_cycles(loop_cycles),
    .idle_tick(idle_tick),
    .history_pass_start(history_pass_start),
    .history_read_first(history_read_first),
    .history_read_next(history_read_next),
    .history_write(history_write),
    .history_clear_write(history_clear_write),
    .history_clear_addr(history_clear_addr),
    .history_advance(history_advance),
    .window_valid(window_valid),
    .window_macro(window_macro),
    .window_first(window_first),
    .lane_read_en(lane_read_en),
    .lane_read_addr(lane_read_addr),
    .lane_read_pair(lane_read_pair),
    .lane_host_select(lane_host_select),
    .lane_host_data(lane_host_data),
    .lane_write_en(lane_write_en),
    .lane_write_pass(lane_write_pass),
    .lane_write_addr(lane_write_addr),
    .lane_write_data(lane_write_data),
    .lane_adapt(lane_adapt),
    .lane_step0(lane_step0),
    .lane_step1(lane_step1),
    .lane_sign_held(lane_sign_held),
    .tree_valid(tree_valid),
    .tree_pair(tree_pair),
    .tree_first(tree_first),
    .tree_last(tree_last)
  );

endmodule
