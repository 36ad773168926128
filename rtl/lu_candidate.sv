// Pivot candidate tracker

module lu_candidate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_value,
  input  logic [7:0]  in_row,
  output logic [31:0] best_value,
  output logic [7:0]  best_row
);

  // Magnitude key, zero for a zero or subnormal value
  function automatic logic [30:0] magnitude_key(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      magnitude_key = 31'd0;
    end else begin
      magnitude_key = value[30:0];
    end
  endfunction

  // Sample register
  logic        sample_valid;
  logic [31:0] sample_value;
  logic [7:0]  sample_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    sample_value <= in_value;
    sample_row <= in_row;
  end

  // Keep the larger key, so a later row wins only with a strictly larger one
  logic best_valid;
  logic take;

  assign take = sample_valid & (~best_valid | (magnitude_key(sample_value) > magnitude_key(best_value)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (clear) begin
      best_valid <= 1'b0;
    end else if (take) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_value <= sample_value;
      best_row <= sample_row;
    end
  end

endmodule
