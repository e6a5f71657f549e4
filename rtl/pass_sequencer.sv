// Pass sequencer

module pass_sequencer #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic tick,
  input  logic hold,
  input  logic adapt_en,
  input  logic [3:0] step0,
  input  logic [3:0] step1,
  input  logic coef_valid,
  input  logic coef_write,
  input  logic [7:0] coef_word,
  input  logic [3:0] coef_lane,
  input  logic [31:0] coef_wdata,
  output logic coef_ready,
  output logic coef_rvalid,
  output logic [31:0] coef_rdata,
  output logic clear_busy,
  output logic pass_running,
  output logic host_write_pending,
  output logic pass_done,
  output logic [7:0] pass_cycles,
  output logic [7:0] loop_cycles,
  output logic idle_tick,
  output logic history_pass_start,
  output logic [1:0] history_read_first,
  output logic [1:0] history_read_next,
  output logic [1:0] history_write,
  output logic history_clear_write,
  output logic [5:0] history_clear_addr,
  output logic history_advance,
  output logic window_valid,
  output logic window_macro,
  output logic window_first,
  output logic [LANES-1:0] lane_read_en,
  output logic [7:0] lane_read_addr,
  output logic lane_read_pair,
  output logic [LANES-1:0] lane_host_select,
  input  logic [LANES*32-1:0] lane_host_data,
  output logic [LANES-1:0] lane_write_en,
  output logic lane_write_pass,
  output logic [7:0] lane_write_addr,
  output logic [31:0] lane_write_data,
  output logic lane_adapt,
  output logic [3:0] lane_step0,
  output logic [3:0] lane_step1,
  input  logic [2*LANES-1:0] lane_sign_held,
  output logic tree_valid,
  output logic tree_pair,
  output logic tree_first,
  output logic tree_last
);

  // Segment layout in words, padded to whole words
  localparam int ECHO_WORDS = (256 + LANES - 1) / LANES;
  localparam int CROSS_WORDS = (64 + LANES - 1) / LANES;
  localparam int SEGMENT1 = ECHO_WORDS;
  localparam int SEGMENT2 = ECHO_WORDS + CROSS_WORDS;
  localparam int SEGMENT3 = ECHO_WORDS + 2 * CROSS_WORDS;
  localparam int WORDS = 2 * ECHO_WORDS + 2 * CROSS_WORDS;
  localparam int ECHO_LAST_LANES = 256 - (ECHO_WORDS - 1) * LANES;
  localparam int CROSS_LAST_LANES = 64 - (CROSS_WORDS - 1) * LANES;
  localparam int CLEAR_WORDS = 80;
  localparam int HISTORY_WORDS = 64;
  localparam int STAGES = 6;

  typedef struct packed {
    logic valid;
    logic [7:0] word;
    logic pair;
    logic first;
    logic last;
    logic final_word;
  } stage_t;

  logic clearing;
  logic [6:0] clear_count;
  logic start;
  logic issuing;
  logic [7:0] issue_word;
  logic issue;
  logic [7:0] word;
  logic [1:0] segment;
  logic segment_first;
  stage_t issued;
  stage_t [STAGES:1] stage;
  logic [LANES-1:0] write_mask;
  logic banks_busy;
  logic host_made;
  logic host_read;
  logic host_write;
  logic [LANES-1:0] host_lanes;
  logic [4:0] read_track;
  logic [LANES-1:0] read_lanes;
  logic [31:0] gather_next [2];
  logic [31:0] gather_data [2];
  logic pass_active;
  logic [7:0] count;
  logic [7:0] last_read_at;
  logic writeback_done;
  logic [1:0] held;
  logic [1:0] held_all;
  logic all_done;

  function automatic logic [LANES-1:0] lanes_below(int limit);
    logic [LANES-1:0] mask;
    for (int j = 0; j < LANES; j++) begin
      mask[j] = j < limit;
    end
    return mask;
  endfunction

  // Memory clear after every reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= 7'd0;
    end else if (clearing) begin
      clear_count <= clear_count + 7'd1;
      if (clear_count == 7'(CLEAR_WORDS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_busy = clearing;

  // Word issue, one word per cycle from the tick. A tick in the clear or in a
  // canceler reset starts no pass.
  assign start = tick && !clearing && !hold;
  assign idle_tick = tick && (clearing || hold);
  assign issue = start || issuing;
  assign word = start ? 8'd0 : issue_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_word <= 8'd0;
    end else begin
      issuing <= issue && word != 8'(WORDS - 1);
      issue_word <= issue ? word + 8'd1 : 8'd0;
    end
  end

  always_comb begin
    if (word < 8'(SEGMENT1)) begin
      segment = 2'd0;
    end else if (word < 8'(SEGMENT2)) begin
      segment = 2'd1;
    end else if (word < 8'(SEGMENT3)) begin
      segment = 2'd2;
    end else begin
      segment = 2'd3;
    end
  end

  assign segment_first = word == 8'd0 || word == 8'(SEGMENT1) || word == 8'(SEGMENT2) || word == 8'(SEGMENT3);

  assign issued.valid = issue;
  assign issued.word = word;
  assign issued.pair = segment[1];
  assign issued.first = word == 8'd0 || word == 8'(SEGMENT2);
  assign issued.last = word == 8'(SEGMENT2 - 1) || word == 8'(WORDS - 1);
  assign issued.final_word = word == 8'(WORDS - 1);

  // History schedule. Each segment reads one word more than it has, the first
  // three of them ahead of its first window. A macro's symbol write and the
  // prefetch of its next segment go in the gap after its segment.
  assign history_pass_start = start;
  assign history_read_first[0] = (issue && (word == 8'(SEGMENT1 - 1) || word == 8'(SEGMENT3 - 1)))
                               || (clearing && clear_count == 7'(HISTORY_WORDS));
  assign history_read_next[0] = (issue && (word <= 8'(SEGMENT1 - 3)
                                           || word == 8'(SEGMENT1)
                                           || word == 8'(SEGMENT1 + 1)
                                           || (word >= 8'(SEGMENT2) && word <= 8'(SEGMENT3 - 3))
                                           || word == 8'(SEGMENT3)
                                           || word == 8'(SEGMENT3 + 1)))
                              || (clearing && (clear_count == 7'(HISTORY_WORDS + 1) || clear_count == 7'(HISTORY_WORDS + 2)));
  assign history_write[0] = issue && word == 8'(SEGMENT1 - 2);
  assign history_read_first[1] = issue && (word == 8'(SEGMENT1 - 5) || word == 8'(SEGMENT2 - 1));
  assign history_read_next[1] = issue && (word == 8'(SEGMENT1 - 4)
                                          || word == 8'(SEGMENT1 - 3)
                                          || (word >= 8'(SEGMENT1) && word <= 8'(SEGMENT2 - 3))
                                          || word == 8'(SEGMENT2)
                                          || word == 8'(SEGMENT2 + 1)
                                          || (word >= 8'(SEGMENT3) && word <= 8'(WORDS - 3)));
  assign history_write[1] = issue && word == 8'(SEGMENT2 - 2);
  assign history_advance = issue && word == 8'(SEGMENT3 - 2);
  assign history_clear_write = clearing && clear_count < 7'(HISTORY_WORDS);
  assign history_clear_addr = clear_count[5:0];

  // Window controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    window_macro <= segment[0];
    window_first <= segment_first;
  end

  // Pass pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[1] <= issued;
      for (int s = 2; s <= STAGES; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  always_comb begin
    if (stage[3].word == 8'(SEGMENT1 - 1) || stage[3].word == 8'(WORDS - 1)) begin
      write_mask = lanes_below(ECHO_LAST_LANES);
    end else if (stage[3].word == 8'(SEGMENT2 - 1) || stage[3].word == 8'(SEGMENT3 - 1)) begin
      write_mask = lanes_below(CROSS_LAST_LANES);
    end else begin
      write_mask = '1;
    end
  end

  // Host access, only while no pass and no clear uses the banks
  assign banks_busy = issuing || stage[1].valid || stage[2].valid || stage[3].valid || stage[4].valid || stage[5].valid;
  assign coef_ready = coef_valid && !clearing && !banks_busy && !tick;
  assign host_made = coef_ready;
  assign host_read = host_made && !coef_write;
  assign host_write = host_made && coef_write;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      host_lanes[j] = coef_lane == 4'(j);
    end
  end

  // Bank read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_read_en <= '0;
    end else if (issue) begin
      lane_read_en <= '1;
    end else if (host_read) begin
      lane_read_en <= host_lanes;
    end else begin
      lane_read_en <= '0;
    end
  end

  always_ff @(posedge clk) begin
    lane_read_addr <= issue ? word : coef_word;
    lane_read_pair <= segment[1];
  end

  // Bank write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_write_en <= '0;
      lane_write_pass <= 1'b0;
    end else if (stage[3].valid) begin
      lane_write_en <= write_mask;
      lane_write_pass <= 1'b1;
    end else if (clearing) begin
      lane_write_en <= '1;
      lane_write_pass <= 1'b0;
    end else if (host_write) begin
      lane_write_en <= host_lanes;
      lane_write_pass <= 1'b0;
    end else begin
      lane_write_en <= '0;
      lane_write_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3].valid) begin
      lane_write_addr <= stage[3].word;
    end else if (clearing) begin
      lane_write_addr <= {1'b0, clear_count};
    end else begin
      lane_write_addr <= coef_word;
    end
    lane_write_data <= clearing ? 32'd0 : coef_wdata;
  end

  // Host read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_track <= 5'd0;
      coef_rvalid <= 1'b0;
    end else begin
      read_track <= {read_track[3:0], host_read};
      coef_rvalid <= read_track[4];
    end
  end

  always_ff @(posedge clk) begin
    if (host_read) begin
      read_lanes <= host_lanes;
    end
  end

  assign lane_host_select = read_lanes;

  // Gather the read word in two steps, each half of the lanes first, because
  // the banks lie all over the core. Each lane masks its own word, and at most
  // one lane is selected, so the words are ORed.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      gather_next[g] = '0;
      for (int j = g * LANES / 2; j < (g + 1) * LANES / 2; j++) begin
        gather_next[g] = gather_next[g] | lane_host_data[j*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_track[3]) begin
      for (int g = 0; g < 2; g++) begin
        gather_data[g] <= gather_next[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_track[4]) begin
      coef_rdata <= gather_data[0] | gather_data[1];
    end
  end

  // Update settings, fixed for the whole pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_adapt <= 1'b0;
      lane_step0 <= 4'd0;
      lane_step1 <= 4'd0;
    end else if (start) begin
      lane_adapt <= adapt_en;
      lane_step0 <= step0;
      lane_step1 <= step1;
    end
  end

  // Tree tag, aligned with the lane products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= stage[STAGES].valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_pair <= stage[STAGES].pair;
    tree_first <= stage[STAGES].first;
    tree_last <= stage[STAGES].last;
  end

  // Pass and loop counts
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      held_all[p] = &lane_sign_held[p*LANES +: LANES];
    end
  end

  assign all_done = writeback_done && (held | held_all) == 2'b11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      count <= 8'd0;
      last_read_at <= 8'd0;
      writeback_done <= 1'b0;
      held <= 2'b00;
      pass_done <= 1'b0;
      pass_cycles <= 8'd0;
      loop_cycles <= 8'd0;
    end else begin
      pass_done <= 1'b0;
      if (start) begin
        pass_active <= 1'b1;
        count <= 8'd1;
        writeback_done <= 1'b0;
        held <= 2'b00;
      end else if (pass_active) begin
        count <= count + 8'd1;
        if (stage[2].valid && stage[2].final_word) begin
          last_read_at <= count;
        end
        if (stage[5].valid && stage[5].final_word) begin
          writeback_done <= 1'b1;
        end
        held <= held | held_all;
        if (held_all[1] && !held[1]) begin
          loop_cycles <= count - last_read_at;
        end
        if (all_done) begin
          pass_active <= 1'b0;
          pass_done <= 1'b1;
          pass_cycles <= count;
        end
      end
    end
  end

  // Pass from its tick to its last write-back
  assign pass_running = pass_active;

  // Hold the canceler reset until a host write has reached its bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write_pending <= 1'b0;
    end else begin
      host_write_pending <= host_write;
    end
  end

endmodule
