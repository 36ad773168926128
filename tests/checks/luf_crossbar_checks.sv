// Crossbar checks

module luf_crossbar_checks (
  input logic            clk,
  input logic            rst_n,
  input logic [3:0]      xout_valid,
  input logic [3:0][3:0] select,
  input logic [3:0]      collect_valid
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

  // Complete one entry a cycle at most
  collect_one: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> $onehot0(collect_valid))
    else $error("luf_crossbar_checks: collect_valid %b has more than one bit set", $sampled(collect_valid));

  // Check that every bank word arrives at its capture edge
  for (genvar o = 0; o < 4; o++) begin : g_output
    for (genvar b = 0; b < 4; b++) begin : g_bank
      word_arrives: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen && select[o][b] |-> xout_valid[b])
        else $error("luf_crossbar_checks: output %0d selects bank %0d without a word", o, b);
    end
  end

endmodule
