// Sequencer checks

module luf_sequencer_checks #(
  parameter logic [4:0] EDGE_BROADCAST = 5'd17
) (
  input logic       clk,
  input logic       rst_n,
  input logic       recip_valid,
  input logic       stepping,
  input logic [4:0] step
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

  // Check that the reciprocal is ready by the broadcast edge
  recip_in_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen && recip_valid |-> stepping && (step < EDGE_BROADCAST))
    else $error("luf_sequencer_checks: reciprocal valid at step %0d, stepping %b", $sampled(step), $sampled(stepping));

endmodule
