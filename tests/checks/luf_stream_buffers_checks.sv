// Stream buffer checks

module luf_stream_buffers_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] take_write,
  input logic [1:0] take_read
);

  // Hold the checks off until the first reset edge, because a random start
  // state can show the synchronizer's output released before any register
  // has been reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that a macro never reads and writes in one cycle
  for (genvar x = 0; x < 2; x++) begin : g_buffer
    single_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(take_write[x] && take_read[x]))
      else $error("luf_stream_buffers_checks: buffer %0d read and written in one cycle", x);
  end

endmodule
