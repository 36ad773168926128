// Load stream control

module luf_load_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         active,
  output logic         done,

  // Load stream handshake
  input  logic         ld_valid,
  output logic         ld_ready,

  // Stream buffer write, the beat taken at this edge
  output logic         write,
  output logic         write_buffer,
  output logic [7:0]   write_addr,

  // Stream buffer read
  output logic         read,
  output logic         read_buffer,
  output logic [7:0]   read_addr,
  input  logic [127:0] read_data,

  // Load words for the crossbar
  output logic [3:0]   low_select,
  output logic [63:0]  low_data,
  output logic [7:0]   low_row,
  output logic [2:0]   low_word,
  output logic [3:0]   high_select,
  output logic [63:0]  high_data,
  output logic [7:0]   high_row,
  output logic [2:0]   high_word
);

  // Cycles from the last buffer read to the end of the phase, so that the
  // last word is written into its bank before the next command can arrive
  localparam logic [2:0] END_WAIT = 3'd6;

  logic        ready_q;
  logic        fire;
  logic [12:0] beats;
  logic        fill_buffer;
  logic [7:0]  fill_count;
  logic [1:0]  full;
  logic        drain_active;
  logic        drain_buffer;
  logic        drain_next;
  logic [7:0]  drain_count;
  logic [4:0]  drain_group;
  logic        ending;
  logic [2:0]  end_count;

  assign ld_ready = ready_q & rst_n;
  assign fire = ld_valid & ld_ready;

  assign write = fire;
  assign write_buffer = fill_buffer;
  assign write_addr = fill_count;

  // Next state of the drain
  logic       drain_last;
  logic       drain_begin;
  logic       drain_active_next;
  logic       drain_buffer_next;
  logic [7:0] drain_count_next;
  logic       last_read_next;

  assign drain_last = drain_active & (drain_count == 8'd255);

  // A buffer drains once its last write is done, one cycle after it fills
  assign drain_begin = full[drain_next] & (!drain_active | drain_last);

  assign drain_active_next = drain_begin | (drain_active & !drain_last);
  assign drain_buffer_next = drain_begin ? drain_next : drain_buffer;
  assign drain_count_next = drain_begin ? 8'd0 : drain_count + 8'(drain_active);

  // The read after this edge is the last of its buffer when this one is the
  // last but one, since a drain that begins at this edge starts from 0
  assign last_read_next = drain_active & (drain_count == 8'd254);

  // Next state of the fill, worked out for both outcomes of the handshake
  // so that ld_valid only selects between them
  logic       wrap_on_beat;
  logic [1:0] full_idle;
  logic [1:0] full_beat;
  logic       fill_buffer_beat;
  logic       writable_idle;
  logic       writable_beat;
  logic       ready_idle;
  logic       ready_beat;

  assign wrap_on_beat = (fill_count == 8'd255);

  always_comb begin
    full_idle = full;
    if (drain_last) begin
      full_idle[drain_buffer] = 1'b0;
    end
    full_beat = full_idle;
    if (wrap_on_beat) begin
      full_beat[fill_buffer] = 1'b1;
    end
  end

  assign fill_buffer_beat = fill_buffer ^ wrap_on_beat;

  // A full buffer may take the next beat when its last read is due at the
  // next edge, because the beat reaches the buffer one edge later
  assign writable_idle = !full_idle[fill_buffer] | (last_read_next & (drain_buffer == fill_buffer));
  assign writable_beat = !full_beat[fill_buffer_beat] | (last_read_next & (drain_buffer == fill_buffer_beat));
  assign ready_idle = active & !ending & !beats[12] & writable_idle;
  assign ready_beat = active & !ending & (beats != 13'd4095) & writable_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      ready_q <= 1'b0;
      beats <= 13'd0;
      fill_buffer <= 1'b0;
      fill_count <= 8'd0;
      full <= 2'b00;
      drain_active <= 1'b0;
      drain_buffer <= 1'b0;
      drain_next <= 1'b0;
      drain_count <= 8'd0;
      drain_group <= 5'd0;
      ending <= 1'b0;
      end_count <= 3'd0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      ready_q <= 1'b1;
      beats <= 13'd0;
      fill_buffer <= 1'b0;
      fill_count <= 8'd0;
      full <= 2'b00;
      drain_active <= 1'b0;
      drain_next <= 1'b0;
      drain_count <= 8'd0;
      drain_group <= 5'd0;
      ending <= 1'b0;
      done <= 1'b0;
    end else begin
      if (fire) begin
        ready_q <= ready_beat;
        beats <= beats + 13'd1;
        fill_buffer <= fill_buffer_beat;
        fill_count <= fill_count + 8'd1;
        full <= full_beat;
      end else begin
        ready_q <= ready_idle;
        full <= full_idle;
      end
      drain_active <= drain_active_next;
      drain_buffer <= drain_buffer_next;
      drain_count <= drain_count_next;
      if (drain_begin) begin
        drain_next <= !drain_next;
      end
      if (drain_last) begin
        drain_group <= drain_group + 5'd1;
      end

      // End the phase after the sixteenth buffer has drained
      done <= 1'b0;
      if (drain_last && (drain_group == 5'd15)) begin
        ending <= 1'b1;
        end_count <= END_WAIT;
      end else if (ending && active) begin
        end_count <= end_count - 3'd1;
        if (end_count == 3'd1) begin
          active <= 1'b0;
          ending <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Drain order gives each bank one entry every fourth read: read n takes
  // row 4 * (n / 16) + n % 4, beat (n / 4) % 4 of the buffer
  assign read = drain_active;
  assign read_buffer = drain_buffer;
  assign read_addr = {drain_count[7:4], drain_count[1:0], drain_count[3:2]};

  // Read tags, then the entry in its register and the high word held
  logic       tag_valid;
  logic [1:0] tag_bank;
  logic [7:0] tag_row;
  logic [1:0] tag_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      low_select <= 4'b0000;
      high_select <= 4'b0000;
    end else begin
      tag_valid <= drain_active;
      low_select <= tag_valid ? (4'b0001 << tag_bank) : 4'b0000;
      high_select <= low_select;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_active) begin
      tag_bank <= drain_count[1:0];
      tag_row <= {drain_group[3:0], drain_count[7:4]};
      tag_beat <= drain_count[3:2];
    end
    if (tag_valid) begin
      low_row <= tag_row;
      low_word <= {tag_beat, 1'b0};
    end
    if (|low_select) begin
      high_row <= low_row;
      high_word <= {low_word[2:1], 1'b1};
    end
  end

  logic [127:0] entry;
  logic         entry_clk;
  logic         hold_clk;

  aksu_clock_gate u_entry_gate (
    .clk(clk),
    .enable(tag_valid),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  aksu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(|low_select),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= read_data;
  end

  always_ff @(posedge hold_clk) begin
    high_data <= entry[127:64];
  end

  assign low_data = entry[63:0];

endmodule
