// Column update checks

module lu_update_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       held_end,
  input logic [1:0] held_valid
);

  // Hold the checks off until the first reset edge, because a random start
  // state can show the partition's reset released before any register has
  // been reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that the last write of the column is a real one
  always @(posedge clk) begin
    if (reset_seen & rst_n & held_end) begin
      last_write: assert (held_valid[1])
        else $error("lu_update_checks: the column ends on an empty write slot");
    end
  end

endmodule
