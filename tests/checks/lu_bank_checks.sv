// Bank partition checks

module lu_bank_checks
  import aksu_pkg::*;
(
  input logic             clk,
  input logic             rst_n_q,
  input logic [WORDS-1:0] update_read_hit,
  input logic [WORDS-1:0] update_write_hit,
  input logic [WORDS-1:0] primary_hit,
  input logic [WORDS-1:0] secondary_hit,
  input logic [WORDS-1:0] write_hit
);

  // Hold the checks off until the first reset edge, because a random start
  // state can show the registered reset released before any register has
  // been reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n_q === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check for two requests on one macro
  for (genvar macro = 0; macro < WORDS; macro++) begin : g_macro
    always @(posedge clk) begin
      if (reset_seen & rst_n_q) begin
        single_request: assert (32'(update_read_hit[macro]) + 32'(update_write_hit[macro]) + 32'(primary_hit[macro])
                                + 32'(secondary_hit[macro]) + 32'(write_hit[macro]) <= 1)
          else $error("lu_bank_checks: macro %0d has requests %b (update read, update write, primary, secondary, write)", macro,
                      {update_read_hit[macro], update_write_hit[macro], primary_hit[macro], secondary_hit[macro], write_hit[macro]});
      end
    end
  end

endmodule
