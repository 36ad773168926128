// Unload stream control

module luf_unload_path #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         active,
  output logic         done,

  // Bank read credits
  input  logic         issue,
  output logic         credit,

  // Entries from the crossbar
  input  logic         entry_valid,
  input  logic [127:0] entry_data,

  // Stream buffer write, registered in the buffers
  output logic         write,
  output logic         write_buffer,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,

  // Stream buffer read
  output logic         read,
  output logic         read_buffer,
  output logic [7:0]   read_addr,
  input  logic [127:0] read_data,

  // Unload stream
  input  logic         ul_ready,
  output logic         ul_valid,
  output logic [127:0] ul_data
);

  localparam int CW = $clog2(DEPTH + 1);

  // Credits count the FIFO entries not yet reserved by a bank read
  logic [CW-1:0] credits;
  logic          fifo_empty;
  logic          pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CW'(DEPTH);
    end else begin
      case ({issue, pop})
        2'b10: credits <= credits - 1'b1;
        2'b01: credits <= credits + 1'b1;
        default: credits <= credits;
      endcase
    end
  end

  assign credit = (credits != '0);

  luf_unload_fifo #(
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(entry_valid),
    .push_data(entry_data),
    .pop(pop),
    .empty(fifo_empty),
    .pop_data(write_data)
  );

  // Buffer fill and drain state
  logic       fill_buffer;
  logic [7:0] fill_count;
  logic [1:0] full;
  logic       drain_active;
  logic       drain_buffer;
  logic       drain_next;
  logic [7:0] drain_count;
  logic       drain_at_end;
  logic       fill_at_end;
  logic       room;
  logic       drain_last;
  logic       drain_begin;
  logic       fill_wrap;
  logic [7:0] fill_count_plus;
  logic       writable;

  // Output queue: three skid entries behind the stream register
  logic [1:0]   skid_count;
  logic [1:0]   skid_write;
  logic [1:0]   skid_read;
  logic [127:0] skid [3];
  logic         in_flight;
  logic         queue_pop;
  logic         head_load;
  logic [12:0]  beats;
  logic         ul_valid_q;

  // A read needs a free skid entry when its data arrives, whatever the
  // stream does in between
  assign room = !skid_count[1] | (!skid_count[0] & !in_flight);
  assign read = drain_active & room;
  assign read_buffer = drain_buffer;
  assign read_addr = drain_count;
  assign drain_last = read & drain_at_end;
  assign drain_begin = full[drain_next] & (!drain_active | drain_last);

  // The buffer being drained may take a write when its last read is in
  // this cycle, because the write reaches it one edge later
  assign writable = !full[fill_buffer] | (drain_last & (drain_buffer == fill_buffer));
  assign pop = active & !fifo_empty & writable;
  assign fill_wrap = pop & fill_at_end;
  assign fill_count_plus = fill_count + 8'd1;

  // Entries arrive in bank order and are written in stream order
  assign write = pop;
  assign write_buffer = fill_buffer;
  assign write_addr = {fill_count[7:4], fill_count[1:0], fill_count[3:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fill_buffer <= 1'b0;
      fill_count <= 8'd0;
      full <= 2'b00;
      drain_active <= 1'b0;
      drain_buffer <= 1'b0;
      drain_next <= 1'b0;
      drain_count <= 8'd0;
      drain_at_end <= 1'b0;
      fill_at_end <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      fill_buffer <= 1'b0;
      fill_count <= 8'd0;
      full <= 2'b00;
      drain_active <= 1'b0;
      drain_next <= 1'b0;
      drain_count <= 8'd0;
      drain_at_end <= 1'b0;
      fill_at_end <= 1'b0;
      done <= 1'b0;
    end else begin
      // Counts and their last-entry flags
      if (pop) begin
        fill_count <= fill_count_plus;
        fill_at_end <= (fill_count == 8'd254);
      end
      if (fill_wrap) begin
        fill_buffer <= !fill_buffer;
      end
      for (int x = 0; x < 2; x++) begin
        if (fill_wrap && (fill_buffer == 1'(x))) begin
          full[x] <= 1'b1;
        end else if (drain_last && (drain_buffer == 1'(x))) begin
          full[x] <= 1'b0;
        end
      end
      if (drain_begin) begin
        drain_active <= 1'b1;
        drain_buffer <= drain_next;
        drain_next <= !drain_next;
        drain_count <= 8'd0;
        drain_at_end <= 1'b0;
      end else if (read) begin
        drain_count <= drain_count + 8'd1;
        drain_at_end <= (drain_count == 8'd254);
        if (drain_last) begin
          drain_active <= 1'b0;
        end
      end

      // End the phase when the last beat is taken
      done <= 1'b0;
      if (queue_pop && (beats == 13'd4095)) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // The stream register takes the oldest skid entry when it is empty or
  // being taken. The pop needs no reset term, because the registers that it
  // steers are reset or hold data only.
  assign queue_pop = ul_valid_q & ul_ready;
  assign head_load = (queue_pop | !ul_valid_q) & (skid_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      skid_count <= 2'd0;
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      ul_valid_q <= 1'b0;
      beats <= 13'd0;
    end else begin
      in_flight <= read;
      skid_count <= skid_count + 2'(in_flight) - 2'(head_load);
      if (in_flight) begin
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end
      if (head_load) begin
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end
      ul_valid_q <= head_load | (ul_valid_q & !ul_ready);
      if (start) begin
        beats <= 13'd0;
      end else if (queue_pop) begin
        beats <= beats + 13'd1;
      end
    end
  end

  assign ul_valid = ul_valid_q & rst_n;

  // Skid entries, written on registered state alone
  for (genvar i = 0; i < 3; i++) begin : g_skid
    logic         skid_clk;
    logic [127:0] value;

    aksu_clock_gate u_gate (
      .clk(clk),
      .enable(in_flight && (skid_write == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      value <= read_data;
    end

    assign skid[i] = value;
  end

  // Stream register
  logic head_clk;

  aksu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    ul_data <= skid[skid_read];
  end

endmodule
