// FP32 pivot reciprocal

module luf_recip
  import aksu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_x,
  output logic        out_valid,
  output logic [31:0] out_recip
);

  // Each iteration gives two radix-4 digits. Seven iterations give 28
  // quotient bits, enough for the mantissa, the round bit and three sticky
  // bits. The leading bit is always 1 and is shifted out of the register.
  localparam int ITERATIONS = 7;

  // Capture the operand
  logic        s0_valid;
  logic [31:0] s0_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_x <= in_x;
  end

  // Decode the operand
  logic        x_sign;
  logic [7:0]  x_exp;
  logic        x_zero;
  logic        x_inf;
  logic        x_nan;
  logic [23:0] x_mant;
  logic [25:0] x_mant_triple;
  logic signed [9:0] x_exp_recip;

  assign x_sign = s0_x[31];
  assign x_exp = s0_x[30:23];
  assign x_zero = (x_exp == 8'd0);
  assign x_inf = (x_exp == 8'hFF) && (s0_x[22:0] == 23'd0);
  assign x_nan = (x_exp == 8'hFF) && (s0_x[22:0] != 23'd0);
  assign x_mant = {1'b1, s0_x[22:0]};
  assign x_mant_triple = {2'b00, x_mant} + {1'b0, x_mant, 1'b0};

  // Take 253 - e as the exponent before rounding, because for a mantissa
  // above 1 the quotient lies between 1/2 and 1.
  assign x_exp_recip = 10'sd253 - $signed({2'b00, x_exp});

  // Count the iterations
  logic       running;
  logic       finishing;
  logic [2:0] iteration;
  logic       out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      iteration <= 3'd0;
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= finishing;
      finishing <= 1'b0;
      if (s0_valid) begin
        running <= 1'b1;
        iteration <= 3'd0;
      end else if (running) begin
        iteration <= iteration + 3'd1;
        if (iteration == 3'(ITERATIONS - 1)) begin
          running <= 1'b0;
          finishing <= 1'b1;
        end
      end
    end
  end

  // Find two digits an iteration
  logic [23:0] divisor;
  logic [25:0] divisor_triple;
  logic [23:0] remainder;
  logic [26:0] quotient;
  logic [1:0]  digit_high;
  logic [1:0]  digit_low;
  logic [23:0] remainder_mid;
  logic [23:0] remainder_next;

  luf_recip_digit u_digit_high (
    .remainder(remainder),
    .divisor(divisor),
    .divisor_triple(divisor_triple),
    .digit(digit_high),
    .remainder_next(remainder_mid)
  );

  luf_recip_digit u_digit_low (
    .remainder(remainder_mid),
    .divisor(divisor),
    .divisor_triple(divisor_triple),
    .digit(digit_low),
    .remainder_next(remainder_next)
  );

  // Load the operand, then iterate
  logic              result_sign;
  logic signed [9:0] result_exp;
  logic              special_nan;
  logic              special_inf;
  logic              special_zero;

  // Let a mantissa of exactly 1 run through the same recurrence. It breaks
  // the bound remainder < divisor and gives all digits 3, which rounding
  // carries up to exactly one, and the exponent carry then gives 254 - e.
  always_ff @(posedge clk) begin
    if (s0_valid) begin
      divisor <= x_mant;
      divisor_triple <= x_mant_triple;
      remainder <= 24'h80_0000;
      quotient <= 27'd0;
      result_sign <= x_sign;
      result_exp <= x_exp_recip;
      special_nan <= x_nan;
      special_inf <= x_zero;
      special_zero <= x_inf;
    end else if (running) begin
      remainder <= remainder_next;
      quotient <= {quotient[22:0], digit_high, digit_low};
    end
  end

  // Round to nearest even
  logic              round_up;
  logic [23:0]       fraction_rounded;
  logic signed [9:0] exp_rounded;
  logic              underflow;
  logic [31:0]       result;

  assign round_up = quotient[3] && ((|quotient[2:0]) || (remainder != 24'd0) || quotient[4]);
  assign fraction_rounded = {1'b0, quotient[26:4]} + 24'(round_up);
  assign exp_rounded = result_exp + $signed({9'd0, fraction_rounded[23]});
  assign underflow = (exp_rounded <= 10'sd0);

  // Pack the result
  always_comb begin
    if (special_nan) begin
      result = 32'h7FC0_0000;
    end else if (special_inf) begin
      result = {result_sign, 8'hFF, 23'd0};
    end else if (special_zero || underflow) begin
      result = {result_sign, 31'd0};
    end else begin
      result = {result_sign, exp_rounded[7:0], fraction_rounded[22:0]};
    end
  end

  // Register the result
  logic [31:0] recip_q;

  always_ff @(posedge clk) begin
    if (finishing) begin
      recip_q <= result;
    end
  end

  assign out_valid = out_valid_q;
  assign out_recip = recip_q;

endmodule
