// Input packet engine

module packet_engine #(
  parameter int LANES = 8
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic in_fifo_valid,
  input  logic [7:0] in_fifo_data,
  input  logic in_fifo_sop,
  input  logic in_fifo_lost,
  output logic in_fifo_pop,
  output logic sym_push,
  output logic [4:0] sym_code0,
  output logic [4:0] sym_code1,
  output logic [7:0] reg_addr,
  output logic [15:0] reg_wdata,
  output logic reg_wen,
  output logic reg_read_pending,
  input  logic [15:0] reg_rdata,
  input  logic cancel_pending,
  output logic ev_packet_error,
  output logic ev_in_overflow,
  output logic coef_valid,
  output logic coef_write,
  output logic [7:0] coef_word,
  output logic [3:0] coef_lane,
  output logic [31:0] coef_wdata,
  input  logic coef_ready,
  input  logic coef_rvalid,
  input  logic [31:0] coef_rdata,
  output logic coef_queue_empty,
  output logic reply_valid,
  output logic reply_long,
  output logic [55:0] reply_bytes,
  input  logic reply_ready
);

  localparam logic [2:0] TYPE_SYMBOLS = 3'd1;
  localparam logic [2:0] TYPE_REG_WRITE = 3'd2;
  localparam logic [2:0] TYPE_REG_READ = 3'd3;
  localparam logic [2:0] TYPE_COEF_WRITE = 3'd4;
  localparam logic [2:0] TYPE_COEF_READ = 3'd5;
  localparam logic [7:0] TYPE_REG_DATA = 8'h82;
  localparam logic [7:0] TYPE_COEF_DATA = 8'h83;
  localparam logic [7:0] LANE_LIMIT = 8'(LANES);

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_COLLECT,
    PARSE_DROP
  } parse_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_OUTSTANDING
  } read_state_t;

  logic byte_valid;
  logic [7:0] byte_data;
  logic byte_sop;
  logic byte_lost;
  logic byte_take;

  parse_state_t parse_state;
  logic [2:0] packet_type;
  logic [2:0] byte_index;
  logic [2:0] last_index;
  logic [39:0] fields;
  logic type_known;
  logic last_byte;
  logic engine_busy;
  logic hold;
  logic decode;
  logic lane_error;
  logic truncated;
  logic other_error;
  logic error_backlog;

  read_state_t read_state;
  logic [7:0] read_word;
  logic [3:0] read_lane;

  logic [7:0] queue_word [8];
  logic [3:0] queue_lane [8];
  logic [31:0] queue_data [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic queue_full;
  logic queue_push;
  logic queue_pop;
  logic read_made;

  // Byte register in front of the parser
  assign in_fifo_pop = in_fifo_valid && (!byte_valid || byte_take);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      byte_valid <= 1'b0;
      byte_data <= 8'h00;
      byte_sop <= 1'b0;
      byte_lost <= 1'b0;
    end else if (in_fifo_pop) begin
      byte_valid <= 1'b1;
      byte_data <= in_fifo_data;
      byte_sop <= in_fifo_sop;
      byte_lost <= in_fifo_lost;
    end else if (byte_take) begin
      byte_valid <= 1'b0;
    end
  end

  // Classify the byte
  assign type_known = byte_data >= 8'h01 && byte_data <= 8'h05;
  assign last_byte = parse_state == PARSE_COLLECT && !byte_sop && byte_index == last_index;

  // Stall only on a packet's last byte, where it would be decoded
  assign engine_busy = reply_valid || reg_read_pending || read_state != READ_IDLE || cancel_pending;
  assign hold = engine_busy || (packet_type == TYPE_COEF_WRITE && queue_full);
  assign byte_take = byte_valid && !(last_byte && hold);
  assign decode = byte_take && last_byte;

  // Check the lane field
  always_comb begin
    lane_error = 1'b0;
    if (packet_type == TYPE_COEF_WRITE) begin
      lane_error = fields[31:24] >= LANE_LIMIT;
    end else if (packet_type == TYPE_COEF_READ) begin
      lane_error = byte_data >= LANE_LIMIT;
    end
  end

  // Parser state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      parse_state <= PARSE_IDLE;
      packet_type <= 3'd0;
      byte_index <= 3'd0;
      last_index <= 3'd0;
      fields <= '0;
    end else if (byte_take && byte_sop) begin
      if (type_known) begin
        parse_state <= PARSE_COLLECT;
      end else begin
        parse_state <= PARSE_DROP;
      end
      packet_type <= byte_data[2:0];
      byte_index <= 3'd1;
      case (byte_data[2:0])
        TYPE_SYMBOLS: last_index <= 3'd2;
        TYPE_REG_WRITE: last_index <= 3'd3;
        TYPE_REG_READ: last_index <= 3'd1;
        TYPE_COEF_WRITE: last_index <= 3'd6;
        TYPE_COEF_READ: last_index <= 3'd2;
        default: last_index <= 3'd0;
      endcase
    end else if (byte_take) begin
      if (last_byte) begin
        parse_state <= PARSE_IDLE;
      end else if (parse_state == PARSE_IDLE) begin
        parse_state <= PARSE_DROP;
      end
      byte_index <= byte_index + 3'd1;
      fields <= {fields[31:0], byte_data};
    end
  end

  // Count dropped packets and runs of bytes
  assign truncated = byte_take && byte_sop && parse_state == PARSE_COLLECT;
  assign other_error = (byte_take && byte_sop && !type_known)
                     || (byte_take && !byte_sop && parse_state == PARSE_IDLE)
                     || (decode && lane_error);

  // A start byte can end one packet early and carry an unknown type, which is two
  // drops in one cycle, so the second is reported in the next cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_packet_error <= 1'b0;
      error_backlog <= 1'b0;
      ev_in_overflow <= 1'b0;
    end else begin
      ev_packet_error <= truncated || other_error || error_backlog;
      error_backlog <= (truncated && other_error) || (error_backlog && (truncated || other_error));
      ev_in_overflow <= byte_take && byte_lost;
    end
  end

  // Symbols to the transmit FIFO
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_push <= 1'b0;
      sym_code0 <= 5'd0;
      sym_code1 <= 5'd0;
    end else begin
      sym_push <= decode && packet_type == TYPE_SYMBOLS;
      if (decode && packet_type == TYPE_SYMBOLS) begin
        sym_code0 <= fields[4:0];
        sym_code1 <= byte_data[4:0];
      end
    end
  end

  // Register writes and reads
  // A write to CONTROL takes effect two cycles after its decode, before the last
  // byte of the next packet can be decoded, because every packet has two bytes at least.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_wen <= 1'b0;
      reg_addr <= 8'h00;
      reg_wdata <= 16'h0000;
      reg_read_pending <= 1'b0;
    end else begin
      reg_wen <= decode && packet_type == TYPE_REG_WRITE;
      reg_read_pending <= decode && packet_type == TYPE_REG_READ;
      if (decode && packet_type == TYPE_REG_WRITE) begin
        reg_addr <= fields[15:8];
        reg_wdata <= {fields[7:0], byte_data};
      end else if (decode && packet_type == TYPE_REG_READ) begin
        reg_addr <= byte_data;
      end
    end
  end

  // Coefficient write queue
  assign queue_full = queue_count[3];
  assign coef_queue_empty = queue_count == 4'd0;
  assign queue_push = decode && packet_type == TYPE_COEF_WRITE && !lane_error;
  assign queue_pop = coef_ready && !coef_queue_empty;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        queue_word[i] <= 8'h00;
        queue_lane[i] <= 4'd0;
        queue_data[i] <= 32'h00000000;
      end
    end else if (queue_push) begin
      queue_word[queue_tail] <= fields[39:32];
      queue_lane[queue_tail] <= fields[27:24];
      queue_data[queue_tail] <= {fields[23:0], byte_data};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  // Coefficient read, made once the queue has drained
  assign read_made = coef_ready && coef_queue_empty && read_state == READ_WAIT;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_state <= READ_IDLE;
      read_word <= 8'h00;
      read_lane <= 4'd0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (decode && packet_type == TYPE_COEF_READ && !lane_error) begin
            read_state <= READ_WAIT;
            read_word <= fields[7:0];
            read_lane <= byte_data[3:0];
          end
        end
        READ_WAIT: begin
          if (read_made) begin
            read_state <= READ_OUTSTANDING;
          end
        end
        default: begin
          if (coef_rvalid) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // Present the queue head, else the read
  assign coef_valid = !coef_queue_empty || read_state == READ_WAIT;
  assign coef_write = !coef_queue_empty;
  assign coef_word = coef_queue_empty ? read_word : queue_word[queue_head];
  assign coef_lane = coef_queue_empty ? read_lane : queue_lane[queue_head];
  assign coef_wdata = queue_data[queue_head];

  // Replies
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reply_valid <= 1'b0;
      reply_long <= 1'b0;
      reply_bytes <= '0;
    end else if (reg_read_pending) begin
      reply_valid <= 1'b1;
      reply_long <= 1'b0;
      reply_bytes <= {TYPE_REG_DATA, reg_addr, reg_rdata, 24'h000000};
    end else if (read_state == READ_OUTSTANDING && coef_rvalid) begin
      reply_valid <= 1'b1;
      reply_long <= 1'b1;
      reply_bytes <= {TYPE_COEF_DATA, read_word, 4'h0, read_lane, coef_rdata};
    end else if (reply_ready) begin
      reply_valid <= 1'b0;
    end
  end

endmodule
