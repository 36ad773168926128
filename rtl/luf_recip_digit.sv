// Radix-4 reciprocal digit

module luf_recip_digit (
  input  logic [23:0] remainder,
  input  logic [23:0] divisor,
  input  logic [25:0] divisor_triple,
  output logic [1:0]  digit,
  output logic [23:0] remainder_next
);

  // Try the three multiples of the divisor at once
  logic [26:0] shifted;
  logic [26:0] diff_one;
  logic [26:0] diff_two;
  logic [26:0] diff_three;

  assign shifted = {1'b0, remainder, 2'b00};
  assign diff_one = shifted - {3'b000, divisor};
  assign diff_two = shifted - {2'b00, divisor, 1'b0};
  assign diff_three = shifted - {1'b0, divisor_triple};

  // Keep the largest multiple that leaves no borrow
  always_comb begin
    if (!diff_three[26]) begin
      digit = 2'd3;
      remainder_next = diff_three[23:0];
    end else if (!diff_two[26]) begin
      digit = 2'd2;
      remainder_next = diff_two[23:0];
    end else if (!diff_one[26]) begin
      digit = 2'd1;
      remainder_next = diff_one[23:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[23:0];
    end
  end

endmodule
