// Canceler lane

module lane (
  input  logic clk,
  input  logic rst_n,
  input  logic read_en,
  input  logic [7:0] read_addr,
  input  logic read_pair,
  input  logic host_select,
  output logic [31:0] host_data,
  input  logic [5:0] symbol,
  input  logic [5:0] symbol_prev,
  input  logic adapt,
  input  logic [3:0] step0,
  input  logic [3:0] step1,
  input  logic [1:0] sign0,
  input  logic [1:0] sign1,
  input  logic [1:0] sign_new,
  output logic [1:0] sign_held,
  input  logic write_en,
  input  logic write_pass,
  input  logic [7:0] write_addr,
  input  logic [31:0] write_data,
  output logic [37:0] product
);

  logic [31:0] read_data;
  logic bank_read_en;
  logic [7:0] bank_read_addr;
  logic bank_write_en;
  logic [7:0] bank_write_addr;
  logic [31:0] bank_write_data;
  logic [31:0] multiplicand;
  logic pair_read;
  logic pair_update;
  logic [5:0] symbol_q;
  logic [5:0] symbol_prev_q;
  logic [5:0] symbol_late;
  logic [5:0] multiplier_low;
  logic [5:0] multiplier_high;
  logic host_select_q;
  logic signed [21:0] product_low;
  logic signed [21:0] product_high;
  logic [1:0] sign0_q;
  logic [1:0] sign1_q;
  logic adapt_q;
  logic [3:0] step0_q;
  logic [3:0] step1_q;
  logic [1:0] sign;
  logic [3:0] step;
  logic signed [6:0] scaled_symbol;
  logic signed [21:0] term;
  logic signed [21:0] term_q;
  logic signed [32:0] sum;
  logic [31:0] updated;

  // Bank ports, driven from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_en <= 1'b0;
      bank_write_en <= 1'b0;
    end else begin
      bank_read_en <= read_en;
      bank_write_en <= write_en;
    end
  end

  // Keep every lane's own copy of the broadcast registers, so that each bank
  // and multiplier is driven from beside it. Merged, one register drove all
  // eight banks across the core.
  (* keep *)
  always_ff @(posedge clk) begin
    bank_read_addr <= read_addr;
    bank_write_addr <= write_addr;
  end

  // Host read word, masked at the lane so that no select crosses the core
  (* keep *)
  always_ff @(posedge clk) begin
    host_select_q <= host_select;
  end

  assign host_data = host_select_q ? read_data : 32'd0;

  coef_bank u_bank (
    .clk(clk),
    .read_en(bank_read_en),
    .read_addr(bank_read_addr),
    .read_data(read_data),
    .write_en(bank_write_en),
    .write_addr(bank_write_addr),
    .write_data(bank_write_data)
  );

  // Sign and step registers at the lane
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign0_q <= 2'b00;
      sign1_q <= 2'b00;
      sign_held <= 2'b00;
    end else begin
      sign0_q <= sign0;
      sign1_q <= sign1;
      sign_held <= sign_new;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    adapt_q <= adapt;
    step0_q <= step0;
    step1_q <= step1;
  end

  // Align the window with the bank read
  (* keep *)
  always_ff @(posedge clk) begin
    pair_read <= read_pair;
    pair_update <= pair_read;
    symbol_q <= symbol;
    symbol_prev_q <= symbol_prev;
    symbol_late <= symbol_q;
  end

  // Step term, sign(e) * x(n-1-k) * 2^STEP. Bit 1 of a sign is nonzero, bit 0 negative.
  assign sign = pair_update ? sign1_q : sign0_q;
  assign step = pair_update ? step1_q : step0_q;
  assign scaled_symbol = sign[0] ? -7'(signed'(symbol_prev_q)) : 7'(signed'(symbol_prev_q));
  assign term = 22'(scaled_symbol) <<< step;

  always_ff @(posedge clk) begin
    term_q <= (adapt_q && sign[1]) ? term : 22'sd0;
  end

  // Update with saturation
  assign sum = 33'(signed'(read_data)) + 33'(term_q);
  assign updated = (sum[32] != sum[31]) ? {sum[32], {31{!sum[32]}}} : sum[31:0];

  // Keep the write-back data apart from the multiplicand below. Merged on
  // their common input, one register drove the bank's data pins and the
  // multipliers, and the bank's pins missed hold.
  (* keep *)
  always_ff @(posedge clk) begin
    bank_write_data <= write_pass ? updated : write_data;
  end

  // Multiplicand and a symbol copy for each half word, in registers of their
  // own beside the multipliers, because the bank's data pins spread over
  // 680 um. Padded lanes take a zero symbol.
  (* keep *)
  always_ff @(posedge clk) begin
    multiplicand <= write_pass ? updated : write_data;
    multiplier_low <= (write_pass && write_en) ? symbol_late : 6'd0;
    multiplier_high <= (write_pass && write_en) ? symbol_late : 6'd0;
  end

  // Multiply each half word beside its own bits. The halves are added on the
  // way to the adder tree, because the outer lanes lie up to 1 mm from it.
  always_ff @(posedge clk) begin
    product_low <= 22'(signed'({1'b0, multiplicand[15:0]}) * signed'(multiplier_low));
    product_high <= 22'(signed'(multiplicand[31:16]) * signed'(multiplier_high));
  end

  always_ff @(posedge clk) begin
    product <= {product_high, 16'd0} + 38'(product_low);
  end

endmodule
