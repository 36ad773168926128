// Unload FIFO checks

module luf_unload_fifo_checks #(
  parameter int DEPTH = 12,
  localparam int PW = $clog2(DEPTH)
) (
  input logic        clk,
  input logic        rst_n,
  input logic        push,
  input logic        pop,
  input logic        empty,
  input logic [PW:0] count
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

  // Check the credits against overflow and underflow
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen && push |-> (count < (PW+1)'(DEPTH)) || pop)
    else $error("luf_unload_fifo_checks: push into a full FIFO, count %0d", $sampled(count));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen && pop |-> !empty)
    else $error("luf_unload_fifo_checks: pop from an empty FIFO");

endmodule
