// Unload entry FIFO

module luf_unload_fifo #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic         empty,
  output logic [127:0] pop_data
);

  localparam int PW = $clog2(DEPTH);

  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [PW:0]   count;
  logic          empty_q;
  logic [127:0]  entry [DEPTH];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      empty_q <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      case ({push, pop})
        2'b10: begin
          count <= count + 1'b1;
          empty_q <= 1'b0;
        end
        2'b01: begin
          count <= count - 1'b1;
          empty_q <= (count == (PW+1)'(1));
        end
        default: begin
          count <= count;
        end
      endcase
    end
  end

  assign empty = empty_q;
  assign pop_data = entry[read_ptr];

  // Entry storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    aksu_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_ptr == PW'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [127:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

endmodule
