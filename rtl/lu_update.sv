// Column update engine

module lu_update
  import aksu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [3:0]             column,
  input  logic [7:0]             first_row,
  input  logic                   zero_pivot,
  input  logic [31:0]            recip,
  input  logic [WORDS-1:0][63:0] pivot_word,
  output logic [1:0]             read_valid,
  output logic [1:0][1:0]        read_index,
  output logic [1:0][7:0]        read_row,
  input  logic [1:0][63:0]       read_data,
  output logic [1:0]             write_valid,
  output logic [1:0][1:0]        write_index,
  output logic [1:0][7:0]        write_row,
  output logic [1:0][63:0]       write_data,
  output logic                   cand_valid,
  output logic [31:0]            cand_value,
  output logic [7:0]             cand_row,
  output logic                   busy,
  output logic                   done
);

  // Count edges from the lanes' sample to the result capture
  localparam int CAPTURE = FMA_LATENCY + 1;

  // Longest row period, at column 0
  localparam int LONGEST = (COLS + LANES - 1) / LANES;

  // Pick the distance from a macro's read to its write for a row. It must
  // not be a multiple of any row period, or a write would meet the read of
  // a later row on the same macro, so it is the first prime above the
  // longest period that the pipeline can reach.
  function automatic int write_distance();
    int distance;
    bit prime;
    distance = 0;
    for (int candidate = 40; candidate >= CAPTURE + 5; candidate--) begin
      prime = 1'b1;
      for (int divisor = 2; divisor < candidate; divisor++) begin
        if (candidate % divisor == 0) begin
          prime = 1'b0;
        end
      end
      if (prime && candidate > LONGEST) begin
        distance = candidate;
      end
    end
    return distance;
  endfunction

  localparam int DISTANCE = write_distance();

  // Stages after the write assembly register
  localparam int WRITE_DELAY = DISTANCE - CAPTURE - 4;

  // Size the row queues beyond the lookahead. With one lane the queued word
  // is read a step after the scale row's word replaces it, so it needs a
  // spare slot.
  localparam int QUEUE_BITS = (LANES == 1) ? 3 : 2;
  localparam int QUEUE = 1 << QUEUE_BITS;

  localparam logic [31:0] SIGN = 32'h8000_0000;

  // Check the lane count and the pipeline depths
  initial begin
    assert (LANES >= 1 && LANES <= 3);
    assert (FMA_LATENCY <= 6);
    assert (DISTANCE > 0 && WRITE_DELAY >= 1);
  end

  // Look up the last step of a row and how many rows the scale runs ahead
  function automatic logic [3:0] row_step_end(input logic [3:0] column_index);
    int period;
    period = (COLS - int'(column_index) + LANES - 1) / LANES;
    if (period < 2) begin
      period = 2;
    end
    return 4'(period - 1);
  endfunction

  function automatic logic [2:0] lookahead_rows(input logic [3:0] step_end);
    logic [2:0] rows;
    rows = 3'd1;
    for (int period = 2; period <= COLS; period++) begin
      if (int'(step_end) == period - 1) begin
        rows = 3'(CAPTURE / period + 1);
      end
    end
    return rows;
  endfunction

  // Place the words of one step. The lanes of step s take columns base to
  // base + LANES - 1, with base = k + LANES * s, and the step reads every
  // word whose low column lies in that range. Step 0 also reads word k div 2
  // of the scale row. A step holds at most two words, one of each parity,
  // and offset gives the lane of the word's low column plus one (0 for the
  // stored column k - 1).
  typedef struct packed {
    logic       present;
    logic       leading;
    logic [2:0] word;
    logic [1:0] offset;
  } word_slot_t;

  typedef struct packed {
    word_slot_t [1:0] slot;
    logic             word_seven;
  } step_words_t;

  function automatic step_words_t step_words(input logic [4:0] base, input logic leading, input logic [3:0] column_index);
    logic [4:0] first_word;
    logic [4:0] last_word;
    logic [4:0] last_raw;
    logic       single;
    logic       pair;
    logic [4:0] low_column;
    step_words_t words;
    first_word = leading ? {2'b00, column_index[3:1]} : 5'((base + 5'd1) >> 1);
    last_raw = 5'((base + 5'(LANES - 1)) >> 1);
    last_word = (last_raw > 5'd7) ? 5'd7 : last_raw;
    single = first_word <= last_word;
    pair = last_word > first_word;
    words = '0;
    for (int parity = 0; parity < 2; parity++) begin
      if (first_word[0] == parity[0]) begin
        low_column = {first_word[3:0], 1'b0};
        words.slot[parity].present = single;
        words.slot[parity].leading = leading;
        words.slot[parity].word = first_word[2:0];
      end else begin
        low_column = {last_word[3:0], 1'b0};
        words.slot[parity].present = pair;
        words.slot[parity].leading = 1'b0;
        words.slot[parity].word = last_word[2:0];
      end
      words.slot[parity].offset = 2'(low_column + 5'd1 - base);
    end
    words.word_seven = single & (last_word == 5'd7);
    return words;
  endfunction

  // Latch the column setup
  logic [3:0] start_step_end;

  assign start_step_end = row_step_end(column);

  logic [3:0] column_index;
  logic       column_odd;
  logic       column_last;
  logic       column_zero;
  logic [3:0] column_step_end;
  logic [2:0] column_lookahead;

  always_ff @(posedge clk) begin
    if (start) begin
      column_index <= column;
      column_odd <= column[0];
      column_last <= column == 4'd15;
      column_zero <= zero_pivot;
      column_step_end <= start_step_end;
      column_lookahead <= lookahead_rows(start_step_end);
    end
  end

  // Count steps, scale rows and update rows
  logic       running;
  logic [3:0] step;
  logic [4:0] step_base;
  logic [8:0] scale_row;
  logic [2:0] lookahead_left;
  logic [7:0] update_row;
  logic       step_end;
  logic       final_row;
  logic       step_final;

  assign step_end = step == column_step_end;
  assign final_row = column_last ? scale_row == 9'd255 : (lookahead_left == 3'd0) & (update_row == 8'd255);
  assign step_final = step_end & final_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running & step_final) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 4'd0;
      step_base <= {1'b0, column};
      scale_row <= {1'b0, first_row};
      lookahead_left <= lookahead_rows(start_step_end);
      update_row <= first_row;
    end else if (running) begin
      if (step_end) begin
        step <= 4'd0;
        step_base <= {1'b0, column_index};
        scale_row <= scale_row + 9'd1;
        if (lookahead_left != 3'd0) begin
          lookahead_left <= lookahead_left - 3'd1;
        end else begin
          update_row <= update_row + 8'd1;
        end
      end else begin
        step <= step + 4'd1;
        step_base <= step_base + 5'(LANES);
      end
    end
  end

  // Decode the step
  logic        step_leading;
  logic        step_scale;
  logic        step_update;
  logic        step_last;
  step_words_t step_slots;

  assign step_leading = step == 4'd0;
  assign step_scale = running & step_leading & ~scale_row[8];
  assign step_update = running & ~column_last & (lookahead_left == 3'd0);
  assign step_slots = step_words(step_base, step_leading, column_index);
  assign step_last = running & final_row & step_slots.word_seven;

  // Request the step's reads, one for each parity. The request is
  // registered because the SRAM control registers sit by the macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        read_valid[parity] <= step_slots.slot[parity].present & (step_slots.slot[parity].leading ? step_scale : step_update);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      read_index[parity] <= step_slots.slot[parity].word[2:1];
      read_row[parity] <= step_slots.slot[parity].leading ? scale_row[7:0] : update_row;
    end
  end

  // Load the pivot word of each step word beside its read data register.
  // It loads even where the row is missing, because the queued column k + 1
  // still takes its U from the pivot word of the scale read.
  logic [1:0]       pivot_pending [3];
  logic [1:0][1:0]  pivot_index [2];
  logic [1:0][63:0] pivot_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        pivot_pending[stage] <= 2'b00;
      end
    end else begin
      pivot_pending[0] <= {step_slots.slot[1].present & running, step_slots.slot[0].present & running};
      pivot_pending[1] <= pivot_pending[0];
      pivot_pending[2] <= pivot_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    pivot_index[0] <= read_index;
    pivot_index[1] <= pivot_index[0];
    for (int parity = 0; parity < 2; parity++) begin
      if (pivot_pending[2][parity]) begin
        pivot_pair[parity] <= pivot_word[{pivot_index[1][parity], parity[0]}];
      end
    end
  end

  // Carry the step tags to the lanes and on to the result capture
  typedef struct packed {
    logic       leading;
    logic       scale;
    logic       update;
    logic       last;
    logic [4:0] base;
    logic [7:0] row;
  } step_tag_t;

  step_tag_t read_tag [4];
  step_tag_t lane_tag [CAPTURE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        read_tag[stage] <= '0;
      end
      for (int stage = 0; stage < CAPTURE; stage++) begin
        lane_tag[stage] <= '0;
      end
    end else begin
      read_tag[0] <= '{leading: step_leading, scale: step_scale, update: step_update, last: step_last, base: step_base, row: scale_row[7:0]};
      for (int stage = 1; stage < 4; stage++) begin
        read_tag[stage] <= read_tag[stage - 1];
      end
      lane_tag[0] <= read_tag[3];
      for (int stage = 1; stage < CAPTURE; stage++) begin
        lane_tag[stage] <= lane_tag[stage - 1];
      end
    end
  end

  // Queue the scale rows' words and their L by local row
  logic [63:0] word_queue [QUEUE];
  logic [31:0] l_queue [QUEUE];

  // Decode each lane's column a cycle ahead of the operand select
  logic [4:0] next_column;

  assign next_column = {1'b0, column_index} + 5'd1;

  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0]       issue_queued;
  logic [LANES-1:0][1:0]  issue_quarter;
  logic [QUEUE_BITS-1:0]  issue_update_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == 0 && read_tag[2].leading) begin
          issue_valid[lane] <= read_tag[2].scale;
        end else begin
          issue_valid[lane] <= read_tag[2].update & (read_tag[2].base + 5'(lane) <= 5'd15);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_queued[lane] <= ~column_odd & (read_tag[2].base + 5'(lane) == next_column);
      issue_quarter[lane] <= 2'(read_tag[2].base + 5'(lane));
    end
    issue_update_slot <= read_tag[2].row[QUEUE_BITS-1:0] - QUEUE_BITS'(column_lookahead);
  end

  // Select the lane operands. The two read data registers hold the step's
  // words by parity, so column c sits in quarter c mod 4 of the pair.
  step_tag_t              issue_tag;
  logic [QUEUE_BITS-1:0]  issue_scale_slot;
  logic [31:0]            issue_minus_l;
  logic [63:0]            issue_word;
  logic [3:0][31:0]       issue_values;
  logic [3:0][31:0]       issue_pivots;

  assign issue_tag = read_tag[3];
  assign issue_scale_slot = issue_tag.row[QUEUE_BITS-1:0];
  assign issue_minus_l = l_queue[issue_update_slot] ^ SIGN;
  assign issue_word = word_queue[issue_update_slot];
  assign issue_values = read_data;
  assign issue_pivots = pivot_pair;

  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_c;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][31:0] lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic        lane_scale;
    logic [31:0] lane_value;
    logic [31:0] lane_pivot;

    assign lane_scale = (lane == 0) & issue_tag.leading;
    assign lane_value = issue_values[issue_quarter[lane]];
    assign lane_pivot = issue_pivots[issue_quarter[lane]];

    // Scale column k on lane 0 in step 0, and take column k + 1 of an even
    // column from the queue, since its word was read as a scale row
    assign lane_a[lane] = lane_scale ? lane_value : issue_minus_l;
    assign lane_b[lane] = lane_scale ? recip : lane_pivot;
    assign lane_c[lane] = lane_scale ? SIGN : (issue_queued[lane] ? issue_word[63:32] : lane_value);
  end

  always_ff @(posedge clk) begin
    if (issue_tag.leading & issue_tag.scale) begin
      word_queue[issue_scale_slot] <= read_data[column_index[1]];
    end
  end

  // Instantiate the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lu_fma u_fma (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(issue_valid[lane]),
      .in_a(lane_a[lane]),
      .in_b(lane_b[lane]),
      .in_c(lane_c[lane]),
      .out_valid(lane_out_valid[lane]),
      .out_result(lane_result[lane])
    );
  end

  // Capture the results
  step_tag_t             capture_tag;
  logic [QUEUE_BITS-1:0] capture_scale_slot;
  logic [QUEUE_BITS-1:0] capture_update_slot;
  logic [7:0]            capture_update_row;
  logic [63:0]           capture_stored;
  logic [31:0]           capture_l;
  logic                  capture_scale;
  logic [4:0]            capture_candidate_column;

  assign capture_tag = lane_tag[CAPTURE - 1];
  assign capture_scale_slot = capture_tag.row[QUEUE_BITS-1:0];
  assign capture_update_slot = capture_scale_slot - QUEUE_BITS'(column_lookahead);
  assign capture_update_row = capture_tag.row - {5'd0, column_lookahead};
  assign capture_stored = word_queue[capture_scale_slot];
  assign capture_scale = capture_tag.leading & lane_out_valid[0];
  assign capture_candidate_column = capture_tag.base + 5'(1 % LANES);

  // Take L as stored after a zero pivot
  always_comb begin
    if (!column_zero) begin
      capture_l = lane_result[0];
    end else if (column_odd) begin
      capture_l = capture_stored[63:32];
    end else begin
      capture_l = capture_stored[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_scale) begin
      l_queue[capture_scale_slot] <= capture_l;
    end
  end

  // Offer column k + 1 to the candidate
  assign cand_valid = ~column_last & lane_out_valid[1 % LANES] & (capture_candidate_column == next_column);
  assign cand_value = lane_result[1 % LANES];
  assign cand_row = capture_update_row;

  // Hold the results for one cycle, so that a word whose high column comes
  // from the next step can be joined with it. In step 0 the lane 0 result
  // is the scale row's L, and an even column writes the update row's own L
  // in its place, read now because a lookahead of QUEUE rows replaces it
  // at this edge.
  logic [LANES-1:0][31:0] held_result;
  logic [31:0]            held_stored;

  always_ff @(posedge clk) begin
    if (!capture_tag.leading) begin
      held_result[0] <= lane_result[0];
    end else if (column_odd) begin
      held_result[0] <= capture_l;
    end else begin
      held_result[0] <= l_queue[capture_update_slot];
    end
    for (int lane = 1; lane < LANES; lane++) begin
      held_result[lane] <= lane_result[lane];
    end
    held_stored <= capture_stored[31:0];
  end

  // Place the step's writes: the same words as its reads, into the update
  // row except the scale row's word of an odd column
  step_words_t capture_slots;

  assign capture_slots = step_words(capture_tag.base, capture_tag.leading, column_index);

  logic [1:0]      held_valid;
  logic [1:0][1:0] held_index;
  logic [1:0][7:0] held_row;
  logic [1:0][1:0] held_offset;
  logic            held_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 2'b00;
      held_end <= 1'b0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        held_valid[parity] <= capture_slots.slot[parity].present & ((capture_slots.slot[parity].leading & column_odd) ? capture_tag.scale : capture_tag.update);
      end
      held_end <= capture_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      held_index[parity] <= capture_slots.slot[parity].word[2:1];
      held_row[parity] <= (capture_slots.slot[parity].leading & column_odd) ? capture_tag.row : capture_update_row;
      held_offset[parity] <= capture_slots.slot[parity].offset;
    end
  end

  // Join each word from the held results, the stored column and the next
  // step's lane 0
  logic [LANES:0][31:0] join_high;
  logic [LANES:0][31:0] join_low;

  always_comb begin
    join_low[0] = held_stored;
    for (int lane = 0; lane < LANES; lane++) begin
      join_high[lane] = held_result[lane];
      join_low[lane + 1] = held_result[lane];
    end
    join_high[LANES] = lane_result[0];
  end

  // Delay the writes
  logic [1:0]       write_flag [WRITE_DELAY];
  logic             write_end [WRITE_DELAY];
  logic [1:0][1:0]  write_word [WRITE_DELAY];
  logic [1:0][7:0]  write_line [WRITE_DELAY];
  logic [1:0][63:0] write_value [WRITE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < WRITE_DELAY; stage++) begin
        write_flag[stage] <= 2'b00;
        write_end[stage] <= 1'b0;
      end
    end else begin
      write_flag[0] <= held_valid;
      write_end[0] <= held_end;
      for (int stage = 1; stage < WRITE_DELAY; stage++) begin
        write_flag[stage] <= write_flag[stage - 1];
        write_end[stage] <= write_end[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_word[0] <= held_index;
    write_line[0] <= held_row;
    for (int parity = 0; parity < 2; parity++) begin
      write_value[0][parity] <= {join_high[held_offset[parity]], join_low[held_offset[parity]]};
    end
    for (int stage = 1; stage < WRITE_DELAY; stage++) begin
      write_word[stage] <= write_word[stage - 1];
      write_line[stage] <= write_line[stage - 1];
      write_value[stage] <= write_value[stage - 1];
    end
  end

  assign write_valid = write_flag[WRITE_DELAY - 1];
  assign write_index = write_word[WRITE_DELAY - 1];
  assign write_row = write_line[WRITE_DELAY - 1];
  assign write_data = write_value[WRITE_DELAY - 1];

  // Finish once the bank has taken the last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= write_end[WRITE_DELAY - 1];
    end
  end

  // Stay busy from the start to the last write
  logic finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
    end else if (running & step_final) begin
      finishing <= 1'b1;
    end else if (write_end[WRITE_DELAY - 1]) begin
      finishing <= 1'b0;
    end
  end

  assign busy = running | finishing | done;

endmodule
