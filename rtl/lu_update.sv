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
  output logic                   read_valid,
  output logic [2:0]             read_macro,
  output logic [7:0]             read_row,
  input  logic [63:0]            read_word,
  output logic                   write_valid,
  output logic [2:0]             write_macro,
  output logic [7:0]             write_row,
  output logic [63:0]            write_data,
  output logic                   cand_valid,
  output logic [31:0]            cand_value,
  output logic [7:0]             cand_row,
  output logic                   busy,
  output logic                   done
);

  // Count edges from the lanes' sample to the result capture
  localparam int CAPTURE = FMA_LATENCY + 1;

  // A slot reads its macro 3 edges before the lanes sample and writes it
  // CAPTURE + WRITE_DELAY edges after, 11 or 13 edges in all. Neither is a
  // multiple of a row period from 2 to 8, so a write never meets a read of
  // the same macro.
  localparam int WRITE_DELAY = (CAPTURE <= 7) ? 8 - CAPTURE : 10 - CAPTURE;

  // Size the queues for four rows of lookahead
  localparam int QUEUE = 4;

  localparam logic [31:0] SIGN = 32'h8000_0000;

  // Check the lane count and the queue depth. The row schedule gives lane 0
  // the low column of a word and lane 1 the high one.
  initial begin
    assert (LANES == 2);
    assert (FMA_LATENCY <= 6);
  end

  // Look up how many rows the scale runs ahead
  function automatic logic [2:0] lookahead_rows(input logic [3:0] period);
    case (period)
      4'd2: lookahead_rows = 3'((CAPTURE + 2) / 2);
      4'd3: lookahead_rows = 3'((CAPTURE + 3) / 3);
      4'd4: lookahead_rows = 3'((CAPTURE + 4) / 4);
      4'd5: lookahead_rows = 3'((CAPTURE + 5) / 5);
      4'd6: lookahead_rows = 3'((CAPTURE + 6) / 6);
      4'd7: lookahead_rows = 3'((CAPTURE + 7) / 7);
      default: lookahead_rows = 3'((CAPTURE + 8) / 8);
    endcase
  endfunction

  // Latch the column setup
  logic [3:0] start_words;
  logic [3:0] start_period;

  assign start_words = 4'd8 - {1'b0, column[3:1]};
  assign start_period = (start_words < 4'd2) ? 4'd2 : start_words;

  logic [2:0] column_word;
  logic       column_odd;
  logic       column_last;
  logic       column_zero;
  logic [3:0] column_words;
  logic [2:0] column_step_end;
  logic [2:0] column_lookahead;

  always_ff @(posedge clk) begin
    if (start) begin
      column_word <= column[3:1];
      column_odd <= column[0];
      column_last <= column == 4'd15;
      column_zero <= zero_pivot;
      column_words <= start_words;
      column_step_end <= 3'(start_period - 4'd1);
      column_lookahead <= lookahead_rows(start_period);
    end
  end

  // Count steps, scale rows and update rows
  logic       running;
  logic [2:0] step;
  logic [8:0] scale_row;
  logic [2:0] lookahead_left;
  logic [7:0] update_row;
  logic       slot_end;
  logic       slot_final;

  assign slot_end = step == column_step_end;
  assign slot_final = slot_end & (column_last ? scale_row == 9'd255 : (lookahead_left == 3'd0) & (update_row == 8'd255));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running & slot_final) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 3'd0;
      scale_row <= {1'b0, first_row};
      lookahead_left <= lookahead_rows(start_period);
      update_row <= first_row;
    end else if (running) begin
      if (slot_end) begin
        step <= 3'd0;
        scale_row <= scale_row + 9'd1;
        if (lookahead_left != 3'd0) begin
          lookahead_left <= lookahead_left - 3'd1;
        end else begin
          update_row <= update_row + 8'd1;
        end
      end else begin
        step <= step + 3'd1;
      end
    end
  end

  // Decode the slot of this cycle
  logic slot_scale;
  logic slot_update;
  logic slot_last;

  assign slot_scale = running & (step == 3'd0) & ~scale_row[8];
  assign slot_update = running & ~column_last & (lookahead_left == 3'd0) & ({1'b0, step} < column_words);
  assign slot_last = column_last ? slot_scale & (scale_row[7:0] == 8'd255) : slot_update & (update_row == 8'd255) & ({1'b0, step} == column_words - 4'd1);

  // Request the scale row's first word in step 0 and the update row's
  // other words after it. The request is registered because the SRAM
  // control registers sit by the macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= slot_scale | (slot_update & (step != 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= column_word + step;
    read_row <= (step == 3'd0) ? scale_row[7:0] : update_row;
  end

  // Carry the slot tags to the result capture. Beside the lanes only the
  // last flag travels, and the lanes' own valid marks their results.
  typedef struct packed {
    logic scale;
    logic update;
    logic last;
  } slot_flags_t;

  typedef struct packed {
    logic [2:0] step;
    logic [7:0] row;
  } slot_place_t;

  slot_flags_t read_flags [4];
  slot_place_t read_place [4];
  logic        lane_last [CAPTURE];
  slot_place_t lane_place [CAPTURE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        read_flags[stage] <= '0;
      end
      for (int stage = 0; stage < CAPTURE; stage++) begin
        lane_last[stage] <= 1'b0;
      end
    end else begin
      read_flags[0] <= '{scale: slot_scale, update: slot_update, last: slot_last};
      read_flags[1] <= read_flags[0];
      read_flags[2] <= read_flags[1];
      read_flags[3] <= read_flags[2];
      lane_last[0] <= read_flags[3].last;
      for (int stage = 1; stage < CAPTURE; stage++) begin
        lane_last[stage] <= lane_last[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_place[0] <= '{step: step, row: scale_row[7:0]};
    read_place[1] <= read_place[0];
    read_place[2] <= read_place[1];
    read_place[3] <= read_place[2];
    lane_place[0] <= read_place[3];
    for (int stage = 1; stage < CAPTURE; stage++) begin
      lane_place[stage] <= lane_place[stage - 1];
    end
  end

  // Queue the scale rows' first words and their L by local row
  logic [63:0] word_queue [QUEUE];
  logic [31:0] l_queue [QUEUE];

  // Select the lane operands
  slot_flags_t issue_flags;
  slot_place_t issue_place;
  logic        issue_first;
  logic [2:0]  issue_word;
  logic [1:0]  issue_scale_slot;
  logic [1:0]  issue_update_slot;
  logic [31:0] issue_minus_l;
  logic [63:0] issue_pivot;
  logic [31:0] issue_scale_input;

  assign issue_flags = read_flags[3];
  assign issue_place = read_place[3];
  assign issue_first = issue_place.step == 3'd0;
  assign issue_word = column_word + issue_place.step;
  assign issue_scale_slot = issue_place.row[1:0];
  assign issue_update_slot = issue_place.row[1:0] - column_lookahead[1:0];
  assign issue_minus_l = l_queue[issue_update_slot] ^ SIGN;
  assign issue_pivot = pivot_word[issue_word];
  assign issue_scale_input = column_odd ? read_word[63:32] : read_word[31:0];

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_c;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][31:0] lane_result;

  // Scale in step 0 on lane 0, then update the low column
  assign lane_valid[0] = issue_first ? issue_flags.scale : issue_flags.update;
  assign lane_a[0] = issue_first ? issue_scale_input : issue_minus_l;
  assign lane_b[0] = issue_first ? recip : issue_pivot[31:0];
  assign lane_c[0] = issue_first ? SIGN : read_word[31:0];

  // Update the high column on lane 1, in step 0 only for column k + 1
  assign lane_valid[1] = issue_flags.update & (~issue_first | ~column_odd);
  assign lane_a[1] = issue_minus_l;
  assign lane_b[1] = issue_pivot[63:32];
  assign lane_c[1] = issue_first ? word_queue[issue_update_slot][63:32] : read_word[63:32];

  always_ff @(posedge clk) begin
    if (issue_first & issue_flags.scale) begin
      word_queue[issue_scale_slot] <= read_word;
    end
  end

  // Instantiate the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lu_fma u_fma (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(lane_valid[lane]),
      .in_a(lane_a[lane]),
      .in_b(lane_b[lane]),
      .in_c(lane_c[lane]),
      .out_valid(lane_out_valid[lane]),
      .out_result(lane_result[lane])
    );
  end

  // Capture the results
  slot_place_t capture_place;
  logic        capture_last;
  logic        capture_first;
  logic        capture_scale;
  logic [1:0]  capture_scale_slot;
  logic [1:0]  capture_update_slot;
  logic [7:0]  capture_update_row;
  logic [63:0] capture_stored;
  logic [31:0] capture_l;

  assign capture_place = lane_place[CAPTURE - 1];
  assign capture_last = lane_last[CAPTURE - 1];
  assign capture_first = capture_place.step == 3'd0;
  assign capture_scale = capture_first & lane_out_valid[0];
  assign capture_scale_slot = capture_place.row[1:0];
  assign capture_update_slot = capture_place.row[1:0] - column_lookahead[1:0];
  assign capture_update_row = capture_place.row - {5'd0, column_lookahead};
  assign capture_stored = word_queue[capture_scale_slot];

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

  // Form the word to write. For an odd column the first word holds column
  // k - 1 and L, both known when the scale returns, so it is written then,
  // for the scale row.
  logic        result_valid;
  logic [7:0]  result_row;
  logic [63:0] result_data;

  always_comb begin
    if (capture_first & column_odd) begin
      result_valid = lane_out_valid[0];
      result_row = capture_place.row;
      result_data = {capture_l, capture_stored[31:0]};
    end else if (capture_first) begin
      result_valid = lane_out_valid[1];
      result_row = capture_update_row;
      result_data = {lane_result[1], l_queue[capture_update_slot]};
    end else begin
      result_valid = lane_out_valid[0];
      result_row = capture_update_row;
      result_data = {lane_result[1], lane_result[0]};
    end
  end

  // Offer column k + 1 to the candidate
  assign cand_valid = ~column_last & (column_odd ? (capture_place.step == 3'd1) & lane_out_valid[0] : capture_first & lane_out_valid[1]);
  assign cand_value = column_odd ? lane_result[0] : lane_result[1];
  assign cand_row = capture_update_row;

  // Delay the writes
  logic        write_flag [WRITE_DELAY];
  logic        write_end [WRITE_DELAY];
  logic [2:0]  write_word [WRITE_DELAY];
  logic [7:0]  write_line [WRITE_DELAY];
  logic [63:0] write_value [WRITE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < WRITE_DELAY; stage++) begin
        write_flag[stage] <= 1'b0;
        write_end[stage] <= 1'b0;
      end
    end else begin
      write_flag[0] <= result_valid;
      write_end[0] <= result_valid & capture_last;
      for (int stage = 1; stage < WRITE_DELAY; stage++) begin
        write_flag[stage] <= write_flag[stage - 1];
        write_end[stage] <= write_end[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_word[0] <= column_word + capture_place.step;
    write_line[0] <= result_row;
    write_value[0] <= result_data;
    for (int stage = 1; stage < WRITE_DELAY; stage++) begin
      write_word[stage] <= write_word[stage - 1];
      write_line[stage] <= write_line[stage - 1];
      write_value[stage] <= write_value[stage - 1];
    end
  end

  assign write_valid = write_flag[WRITE_DELAY - 1];
  assign write_macro = write_word[WRITE_DELAY - 1];
  assign write_row = write_line[WRITE_DELAY - 1];
  assign write_data = write_value[WRITE_DELAY - 1];

  // Finish once the bank has taken the last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= write_flag[WRITE_DELAY - 1] & write_end[WRITE_DELAY - 1];
    end
  end

  // Stay busy from the start to the last write
  logic finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
    end else if (running & slot_final) begin
      finishing <= 1'b1;
    end else if (write_flag[WRITE_DELAY - 1] & write_end[WRITE_DELAY - 1]) begin
      finishing <= 1'b0;
    end
  end

  assign busy = running | finishing | done;

  // Check that the last slot comes back from a lane
  always_ff @(posedge clk) begin
    if (rst_n & capture_last) begin
      assert (lane_out_valid[0] | lane_out_valid[1]);
    end
  end

endmodule
