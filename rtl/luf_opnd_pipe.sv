// Operand bus pipeline

module luf_opnd_pipe (
  input  logic         clk,
  input  logic [527:0] opnd_in,
  output logic [527:0] opnd_out
);

  logic [527:0] stage1;
  logic [527:0] stage2;

  // Pass the bus through both stages, with no reset
  always_ff @(posedge clk) begin
    stage1 <= opnd_in;
    stage2 <= stage1;
  end

  assign opnd_out = stage2;

endmodule
