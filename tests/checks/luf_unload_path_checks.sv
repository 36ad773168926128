// Unload path checks

module luf_unload_path_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       in_flight,
  input logic [1:0] skid_count,
  input logic       head_load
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

  // Check that a read in flight always finds a skid entry
  skid_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen && in_flight |-> (skid_count < 2'd3) || head_load)
    else $error("luf_unload_path_checks: read data arrives at a full skid queue");

endmodule
