// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_WIDTH = 4
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [ADDR_WIDTH:0] wr_level,
  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_en,
  output logic rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_WIDTH:0] wr_pointer;
  logic [ADDR_WIDTH:0] wr_gray;
  logic [ADDR_WIDTH:0] wr_pointer_next;
  logic [ADDR_WIDTH:0] wr_gray_next;
  logic [ADDR_WIDTH:0] rd_gray_seen;
  logic [ADDR_WIDTH:0] rd_pointer_seen;
  logic [ADDR_WIDTH:0] rd_pointer_decoded;
  logic [ADDR_WIDTH:0] wr_used;
  logic wr_ready;
  logic wr_take;

  logic [ADDR_WIDTH:0] rd_pointer;
  logic [ADDR_WIDTH:0] rd_gray;
  logic [ADDR_WIDTH:0] rd_pointer_next;
  logic [ADDR_WIDTH:0] rd_gray_next;
  logic [ADDR_WIDTH:0] wr_gray_seen;
  logic rd_available;
  logic rd_fetch;
  logic rd_take;
  logic [ADDR_WIDTH-1:0] rd_index [2];
  logic [WIDTH-1:0] rd_word [2];

  // Write side, full when the level reaches the depth
  assign wr_take = wr_en && !wr_level[ADDR_WIDTH];
  assign wr_pointer_next = wr_pointer + {{ADDR_WIDTH{1'b0}}, wr_take};
  assign wr_gray_next = wr_pointer_next ^ (wr_pointer_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= wr_gray_next;
      wr_ready <= 1'b1;
    end
  end

  // Store words on the write clock
  always_ff @(posedge wr_clk) begin
    if (wr_take) begin
      storage[wr_pointer[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  // Bring the read pointer over
  sync_bit #(
    .WIDTH(ADDR_WIDTH + 1)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_seen)
  );

  // Decode the seen read pointer for the level
  // The decoded pointer is registered to shorten the path into the writer,
  // which only makes the level one cycle more cautious.
  always_comb begin
    rd_pointer_decoded[ADDR_WIDTH] = rd_gray_seen[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) begin
      rd_pointer_decoded[i] = rd_pointer_decoded[i+1] ^ rd_gray_seen[i];
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_pointer_seen <= '0;
    end else begin
      rd_pointer_seen <= rd_pointer_decoded;
    end
  end

  // Report full in reset and in the first cycle after it, so that no word is taken then
  assign wr_used = wr_pointer - rd_pointer_seen;
  assign wr_level = {wr_used[ADDR_WIDTH] || !wr_ready, wr_used[ADDR_WIDTH-1:0]};

  // Read side
  // The word at the read pointer is moved into an output register, so the
  // storage mux ends on a flop instead of running into the reader's logic.
  assign rd_take = rd_en && rd_valid;
  assign rd_fetch = rd_available && (!rd_valid || rd_take);
  assign rd_pointer_next = rd_pointer + {{ADDR_WIDTH{1'b0}}, rd_fetch};
  assign rd_gray_next = rd_pointer_next ^ (rd_pointer_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      rd_available <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= rd_gray_next;
      rd_available <= rd_gray_next != wr_gray_seen;
      rd_valid <= rd_fetch || (rd_valid && !rd_take);
    end
  end

  // Keep two copies of the read index, one for each half of the storage, to
  // halve the fanout into the storage mux
  (* keep *)
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_index[0] <= '0;
      rd_index[1] <= '0;
    end else begin
      rd_index[0] <= rd_pointer_next[ADDR_WIDTH-1:0];
      rd_index[1] <= rd_pointer_next[ADDR_WIDTH-1:0];
    end
  end

  assign rd_word[0] = storage[{1'b0, rd_index[0][ADDR_WIDTH-2:0]}];
  assign rd_word[1] = storage[{1'b1, rd_index[1][ADDR_WIDTH-2:0]}];

  always_ff @(posedge rd_clk) begin
    if (rd_fetch) begin
      rd_data <= rd_index[0][ADDR_WIDTH-1] ? rd_word[1] : rd_word[0];
    end
  end

  // Bring the write pointer over
  sync_bit #(
    .WIDTH(ADDR_WIDTH + 1)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_seen)
  );

endmodule
