// FP32 fused multiply-add lane

module lu_fma
  import aksu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);

  // The addend starts in bits 73:50 of the adder window and shifts right,
  // the product fills bits 47:0, and bit 74 holds the sign of a difference.
  // The biased exponent of bit 73 is carried along as exp_base.
  localparam int WIDTH = 75;
  localparam int MAX_SHIFT = 74;
  localparam logic signed [9:0] SHIFT_LIMIT = 10'sd74;

  // Pipeline the valid bit
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // Capture the operands
  logic [31:0] s0_a;
  logic [31:0] s0_b;
  logic [31:0] s0_c;

  always_ff @(posedge clk) begin
    s0_a <= in_a;
    s0_b <= in_b;
    s0_c <= in_c;
  end

  // Unpack the operands
  logic       a_sign;
  logic       b_sign;
  logic       c_sign;
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [7:0] c_exp;
  logic       a_zero;
  logic       b_zero;
  logic       c_zero;
  logic       a_inf;
  logic       b_inf;
  logic       c_inf;
  logic       a_nan;
  logic       b_nan;
  logic       c_nan;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_mant;

  assign a_sign = s0_a[31];
  assign b_sign = s0_b[31];
  assign c_sign = s0_c[31];
  assign a_exp = s0_a[30:23];
  assign b_exp = s0_b[30:23];
  assign c_exp = s0_c[30:23];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign c_zero = (c_exp == 8'd0);
  assign a_inf = (a_exp == 8'hFF) && (s0_a[22:0] == 23'd0);
  assign b_inf = (b_exp == 8'hFF) && (s0_b[22:0] == 23'd0);
  assign c_inf = (c_exp == 8'hFF) && (s0_c[22:0] == 23'd0);
  assign a_nan = (a_exp == 8'hFF) && (s0_a[22:0] != 23'd0);
  assign b_nan = (b_exp == 8'hFF) && (s0_b[22:0] != 23'd0);
  assign c_nan = (c_exp == 8'hFF) && (s0_c[22:0] != 23'd0);

  // Clear subnormal fractions along with the hidden bit
  assign a_mant = a_zero ? 24'd0 : {1'b1, s0_a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, s0_b[22:0]};
  assign c_mant = c_zero ? 24'd0 : {1'b1, s0_c[22:0]};

  // Form the product in two halves
  logic [35:0] product_low;
  logic [35:0] product_high;

  assign product_low = a_mant * b_mant[11:0];
  assign product_high = a_mant * b_mant[23:12];

  // Align the addend against the product
  logic              product_sign;
  logic              product_zero;
  logic              subtract;
  logic signed [9:0] product_exp;
  logic signed [9:0] addend_exp;
  logic signed [9:0] shift_raw;
  logic        [6:0] shift;
  logic signed [9:0] exp_base;

  assign product_sign = a_sign ^ b_sign;
  assign product_zero = a_zero || b_zero;
  assign subtract = product_sign ^ c_sign;
  assign product_exp = $signed({2'b00, a_exp}) + $signed({2'b00, b_exp}) - 10'sd100;
  assign addend_exp = $signed({2'b00, c_exp});
  assign shift_raw = product_exp - addend_exp;

  // Hold an addend far above the product at the top of the window. The
  // product then only sets sticky bits, and the exponent follows the addend.
  always_comb begin
    if (product_zero) begin
      shift = 7'd0;
      exp_base = addend_exp;
    end else if (c_zero) begin
      shift = 7'(MAX_SHIFT);
      exp_base = product_exp;
    end else if (shift_raw < 10'sd0) begin
      shift = 7'd0;
      exp_base = addend_exp;
    end else if (shift_raw > SHIFT_LIMIT) begin
      shift = 7'(MAX_SHIFT);
      exp_base = product_exp;
    end else begin
      shift = shift_raw[6:0];
      exp_base = product_exp;
    end
  end

  // Decide special results
  logic product_inf;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign product_inf = a_inf || b_inf;
  assign special_nan = a_nan || b_nan || c_nan || (a_inf && b_zero) || (a_zero && b_inf) || (product_inf && c_inf && subtract);
  assign special_inf = product_inf || c_inf;
  assign special_sign = product_inf ? product_sign : c_sign;

  // Register stage 1
  logic [35:0]       s1_product_low;
  logic [35:0]       s1_product_high;
  logic [23:0]       s1_c_mant;
  logic [6:0]        s1_shift;
  logic signed [9:0] s1_exp_base;
  logic              s1_product_sign;
  logic              s1_subtract;
  logic              s1_special_nan;
  logic              s1_special_inf;
  logic              s1_special_sign;

  always_ff @(posedge clk) begin
    s1_product_low <= product_low;
    s1_product_high <= product_high;
    s1_c_mant <= c_mant;
    s1_shift <= shift;
    s1_exp_base <= exp_base;
    s1_product_sign <= product_sign;
    s1_subtract <= subtract;
    s1_special_nan <= special_nan;
    s1_special_inf <= special_inf;
    s1_special_sign <= special_sign;
  end

  // Join the product halves
  logic [47:0] product;

  assign product = {s1_product_high, 12'd0} + {12'd0, s1_product_low};

  // Shift the addend and collect the bits that fall out of the window
  logic [MAX_SHIFT+23:0] c_field;
  logic [MAX_SHIFT-1:0]  c_aligned;
  logic                  c_sticky;
  logic [WIDTH-1:0]      addend;
  logic                  carry_in;

  assign c_field = {s1_c_mant, {MAX_SHIFT{1'b0}}} >> s1_shift;
  assign c_aligned = c_field[MAX_SHIFT+23:24];
  assign c_sticky = |c_field[23:0];
  assign addend = s1_subtract ? ~{1'b0, c_aligned} : {1'b0, c_aligned};

  // The ones' complement needs its +1 only where no addend bit fell out. With
  // lost bits the true difference lies between the sum and the sum plus one.
  assign carry_in = s1_subtract && !c_sticky;

  // Register stage 2
  logic [47:0]       s2_product;
  logic [WIDTH-1:0]  s2_addend;
  logic              s2_carry_in;
  logic              s2_c_sticky;
  logic signed [9:0] s2_exp_base;
  logic              s2_product_sign;
  logic              s2_subtract;
  logic              s2_special_nan;
  logic              s2_special_inf;
  logic              s2_special_sign;

  always_ff @(posedge clk) begin
    s2_product <= product;
    s2_addend <= addend;
    s2_carry_in <= carry_in;
    s2_c_sticky <= c_sticky;
    s2_exp_base <= s1_exp_base;
    s2_product_sign <= s1_product_sign;
    s2_subtract <= s1_subtract;
    s2_special_nan <= s1_special_nan;
    s2_special_inf <= s1_special_inf;
    s2_special_sign <= s1_special_sign;
  end

  // Add with and without the carry
  logic [WIDTH-1:0] sum_plain;
  logic [WIDTH-1:0] sum_carry;
  logic [WIDTH-1:0] sum;
  logic             negative;
  logic [WIDTH-2:0] magnitude;

  assign sum_plain = {{(WIDTH-48){1'b0}}, s2_product} + s2_addend;
  assign sum_carry = {{(WIDTH-48){1'b0}}, s2_product} + s2_addend + WIDTH'(1);
  assign sum = s2_carry_in ? sum_carry : sum_plain;

  // Negate a negative difference as the complement of the sum without carry
  assign negative = sum[WIDTH-1];
  assign magnitude = negative ? ~sum_plain[WIDTH-2:0] : sum[WIDTH-2:0];

  // Register stage 3
  logic [WIDTH-2:0]  s3_magnitude;
  logic              s3_c_sticky;
  logic              s3_sign;
  logic              s3_zero_sign;
  logic signed [9:0] s3_exp_base;
  logic              s3_special_nan;
  logic              s3_special_inf;
  logic              s3_special_sign;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_c_sticky <= s2_c_sticky;
    s3_sign <= s2_product_sign ^ negative;
    s3_zero_sign <= s2_product_sign && !s2_subtract;
    s3_exp_base <= s2_exp_base;
    s3_special_nan <= s2_special_nan;
    s3_special_inf <= s2_special_inf;
    s3_special_sign <= s2_special_sign;
  end

  // Count leading zeros
  logic [6:0] lead_zeros;

  always_comb begin
    lead_zeros = 7'(WIDTH - 1);
    for (int i = 0; i < WIDTH - 1; i++) begin
      if (s3_magnitude[i]) begin
        lead_zeros = 7'(WIDTH - 2 - i);
      end
    end
  end

  // Normalize and keep the rounding bits
  logic [WIDTH-2:0]  normalized;
  logic              sum_zero;
  logic signed [9:0] exp_normal;

  assign normalized = s3_magnitude << lead_zeros;
  assign sum_zero = (s3_magnitude == '0);
  assign exp_normal = s3_exp_base - $signed({3'b000, lead_zeros});

  // Register stage 4
  logic [22:0]       s4_fraction;
  logic              s4_round;
  logic              s4_sticky;
  logic              s4_sum_zero;
  logic signed [9:0] s4_exp;
  logic              s4_sign;
  logic              s4_zero_sign;
  logic              s4_special_nan;
  logic              s4_special_inf;
  logic              s4_special_sign;

  always_ff @(posedge clk) begin
    s4_fraction <= normalized[WIDTH-3:WIDTH-25];
    s4_round <= normalized[WIDTH-26];
    s4_sticky <= (|normalized[WIDTH-27:0]) || s3_c_sticky;
    s4_sum_zero <= sum_zero;
    s4_exp <= exp_normal;
    s4_sign <= s3_sign;
    s4_zero_sign <= s3_zero_sign;
    s4_special_nan <= s3_special_nan;
    s4_special_inf <= s3_special_inf;
    s4_special_sign <= s3_special_sign;
  end

  // Round to nearest even
  logic              round_up;
  logic [23:0]       fraction_rounded;
  logic signed [9:0] exp_rounded;
  logic              underflow;
  logic              overflow;
  logic [31:0]       result;

  assign round_up = s4_round && (s4_sticky || s4_fraction[0]);
  assign fraction_rounded = {1'b0, s4_fraction} + 24'(round_up);
  assign exp_rounded = s4_exp + $signed({9'd0, fraction_rounded[23]});
  assign underflow = (exp_rounded <= 10'sd0);
  assign overflow = (exp_rounded >= 10'sd255);

  // Pack the result
  always_comb begin
    if (s4_special_nan) begin
      result = 32'h7FC0_0000;
    end else if (s4_special_inf) begin
      result = {s4_special_sign, 8'hFF, 23'd0};
    end else if (s4_sum_zero) begin
      result = {s4_zero_sign, 31'd0};
    end else if (underflow) begin
      result = {s4_sign, 31'd0};
    end else if (overflow) begin
      result = {s4_sign, 8'hFF, 23'd0};
    end else begin
      result = {s4_sign, exp_rounded[7:0], fraction_rounded[22:0]};
    end
  end

  // Register the result
  logic [31:0] s5_result;

  always_ff @(posedge clk) begin
    s5_result <= result;
  end

  assign out_valid = s5_valid;
  assign out_result = s5_result;

endmodule
