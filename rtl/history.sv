// Transmit history

module history #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [5:0] sym_level0,
  input  logic [5:0] sym_level1,
  input  logic pass_start,
  input  logic [1:0] read_first,
  input  logic [1:0] read_next,
  input  logic [1:0] write_symbol,
  input  logic clear_write,
  input  logic [5:0] clear_addr,
  input  logic advance,
  input  logic window_valid,
  input  logic window_macro,
  input  logic window_first,
  output logic [(LANES+1)*6-1:0] window
);

  localparam int SW = 64 / LANES;
  localparam int USED = LANES * SW;

  logic [5:0] head_word;
  logic [3:0] head_slot;
  logic [3:0] offset;
  logic [SW-1:0] level [2];
  logic [LANES-1:0] head_mask;

  logic [1:0] mem_en;
  logic [1:0] write_en;
  logic [1:0] read_en;
  logic [5:0] addr [2];
  logic [SW-1:0] write_symbol_data [2];
  logic [LANES-1:0] write_slots [2];
  logic [5:0] read_ptr [2];
  logic [3:0] first_delay [2];
  logic [63:0] ram_data [2];
  logic [63:0] write_data [2];
  logic [63:0] write_mask [2];
  logic [63:0] hold0 [2];
  logic [63:0] hold1 [2];

  logic [USED-1:0] newer;
  logic [USED-1:0] older;
  logic [2*USED-1:0] pair_words;
  logic [(LANES+1)*6-1:0] window_next;

  assign level[0] = SW'($signed(sym_level0));
  assign level[1] = SW'($signed(sym_level1));

  // Head of the circular buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= 6'd0;
      head_slot <= 4'd0;
    end else if (advance) begin
      if (head_slot == 4'(LANES - 1)) begin
        head_slot <= 4'd0;
        head_word <= head_word + 6'd1;
      end else begin
        head_slot <= head_slot + 4'd1;
      end
    end
  end

  // Keep the pass's offset, because the head moves during the pass.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      offset <= head_slot;
    end
  end

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      head_mask[s] = head_slot == 4'(s);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_port
    // Macro controls
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_en[h] <= 1'b0;
        write_en[h] <= 1'b0;
        read_en[h] <= 1'b0;
        first_delay[h] <= 4'd0;
      end else begin
        mem_en[h] <= read_first[h] || read_next[h] || write_symbol[h] || clear_write;
        write_en[h] <= write_symbol[h] || clear_write;
        read_en[h] <= read_first[h] || read_next[h];
        first_delay[h] <= {first_delay[h][2:0], read_first[h]};
      end
    end

    // Reset the read pointer. Synthesis merges its load and decrement into
    // logic that holds an unknown pointer through the first load in gate
    // simulation.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_ptr[h] <= 6'd0;
      end else if (read_first[h]) begin
        read_ptr[h] <= head_word - 6'd1;
      end else if (read_next[h]) begin
        read_ptr[h] <= read_ptr[h] - 6'd1;
      end
    end

    // Address and data
    always_ff @(posedge clk) begin
      if (read_first[h]) begin
        addr[h] <= head_word;
      end else if (read_next[h]) begin
        addr[h] <= read_ptr[h];
      end else if (write_symbol[h]) begin
        addr[h] <= head_word;
      end else if (clear_write) begin
        addr[h] <= clear_addr;
      end
      write_symbol_data[h] <= clear_write ? '0 : level[h];
      write_slots[h] <= clear_write ? '1 : head_mask;
    end

    // Spread the symbol over every slot and let the mask pick one
    always_comb begin
      write_data[h] = '0;
      write_mask[h] = '0;
      for (int s = 0; s < LANES; s++) begin
        write_data[h][s*SW +: SW] = write_symbol_data[h];
        write_mask[h][s*SW +: SW] = {SW{write_slots[h][s]}};
      end
    end

    // Funnel words
    always_ff @(posedge clk) begin
      if (first_delay[h][2]) begin
        hold0[h] <= ram_data[h];
      end
      if (first_delay[h][3] || (window_valid && window_macro == 1'(h) && !window_first)) begin
        hold1[h] <= ram_data[h];
      end
    end
  end

  history_ram u_ram0 (
    .clk(clk),
    .mem_en(mem_en[0]),
    .write_en(write_en[0]),
    .read_en(read_en[0]),
    .addr(addr[0]),
    .write_data(write_data[0]),
    .write_mask(write_mask[0]),
    .read_data(ram_data[0])
  );

  history_ram u_ram1 (
    .clk(clk),
    .mem_en(mem_en[1]),
    .write_en(write_en[1]),
    .read_en(read_en[1]),
    .addr(addr[1]),
    .write_data(write_data[1]),
    .write_mask(write_mask[1]),
    .read_data(ram_data[1])
  );

  // Window of LANES + 1 levels, newest first. The first window of a segment
  // takes the two prefetched words, and the newest symbol is bypassed in.
  // Levels fit in six bits, so the upper bits of a stored symbol are not read.
  assign newer = window_first ? hold0[window_macro][USED-1:0] : hold1[window_macro][USED-1:0];
  assign older = window_first ? hold1[window_macro][USED-1:0] : ram_data[window_macro][USED-1:0];
  assign pair_words = {newer, older};

  always_comb begin
    for (int j = 0; j <= LANES; j++) begin
      window_next[j*6 +: 6] = '0;
      for (int o = 0; o < LANES; o++) begin
        if (offset == 4'(o)) begin
          window_next[j*6 +: 6] = pair_words[(LANES + o - j)*SW +: 6];
        end
      end
    end
    if (window_first) begin
      window_next[5:0] = window_macro ? sym_level1 : sym_level0;
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

endmodule
