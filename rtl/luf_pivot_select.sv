// Four-way pivot select

module luf_pivot_select (
  input  logic             clk,
  input  logic [3:0]       cand_valid,
  input  logic [3:0][31:0] cand_value,
  input  logic [3:0][7:0]  cand_row,
  input  logic             compare,
  input  logic [3:0]       column,
  output logic [9:0]       pivot_row,
  output logic [31:0]      pivot_value,
  output logic             pivot_zero,
  output logic             pivot_is_column,
  output logic [3:0]       pivot_bank,
  output logic             pivot_in_column_bank,
  output logic [1:0][7:0]  pair_local
);

  // Magnitude compare as a tree of 4-bit groups, to keep it shallow
  function automatic logic [1:0] order(input logic [30:0] a, input logic [30:0] b);
    logic [7:0] greater;
    logic [7:0] equal;
    logic [3:0] greater_pair;
    logic [3:0] equal_pair;
    logic [1:0] greater_quad;
    logic [1:0] equal_quad;
    logic [31:0] wide_a;
    logic [31:0] wide_b;
    wide_a = {1'b0, a};
    wide_b = {1'b0, b};
    for (int g = 0; g < 8; g++) begin
      greater[g] = wide_a[4 * g +: 4] > wide_b[4 * g +: 4];
      equal[g] = wide_a[4 * g +: 4] == wide_b[4 * g +: 4];
    end
    for (int g = 0; g < 4; g++) begin
      greater_pair[g] = greater[2 * g + 1] | (equal[2 * g + 1] & greater[2 * g]);
      equal_pair[g] = equal[2 * g + 1] & equal[2 * g];
    end
    for (int g = 0; g < 2; g++) begin
      greater_quad[g] = greater_pair[2 * g + 1] | (equal_pair[2 * g + 1] & greater_pair[2 * g]);
      equal_quad[g] = equal_pair[2 * g + 1] & equal_pair[2 * g];
    end
    order[1] = greater_quad[1] | (equal_quad[1] & greater_quad[0]);
    order[0] = equal_quad[1] & equal_quad[0];
  endfunction

  // Candidate capture
  logic [3:0][31:0] held_value;
  logic [3:0][7:0]  held_row;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (cand_valid[b]) begin
        held_value[b] <= cand_value[b];
        held_row[b] <= cand_row[b];
      end
    end
  end

  // Flags of each candidate, found beside the compare
  logic [3:0] zero;
  logic [3:0] is_column;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      zero[b] = (held_value[b][30:23] == 8'd0);
      is_column[b] = ({held_row[b], 2'(b)} == {6'd0, column});
    end
  end

  // First stage: banks 0 and 1, banks 2 and 3. A zero or subnormal value
  // has key 0, so the raw magnitudes are compared beside the zero flags.
  logic [1:0][31:0] pair_value;
  logic [1:0][9:0]  pair_row;
  logic [1:0]       pair_zero;
  logic [1:0]       pair_is_column;
  logic [1:0][3:0]  pair_bank;
  logic [1:0]       pair_in_column_bank;

  for (genvar h = 0; h < 2; h++) begin : g_pair
    localparam int LOW = 2 * h;
    localparam int HIGH = 2 * h + 1;

    logic [1:0] raw_order;
    logic       raw_greater;
    logic       raw_equal;
    logic       key_greater;
    logic       key_equal;
    logic       high_wins;

    assign raw_order = order(held_value[HIGH][30:0], held_value[LOW][30:0]);
    assign raw_greater = raw_order[1];
    assign raw_equal = raw_order[0];
    assign key_greater = !zero[HIGH] & (zero[LOW] | raw_greater);
    assign key_equal = (zero[HIGH] & zero[LOW]) | (!zero[HIGH] & !zero[LOW] & raw_equal);

    // The low bank's row is the lower global row when the local rows are equal
    assign high_wins = key_greater | (key_equal & (held_row[HIGH] < held_row[LOW]));

    always_ff @(posedge clk) begin
      if (compare) begin
        pair_value[h] <= high_wins ? held_value[HIGH] : held_value[LOW];
        pair_row[h] <= high_wins ? {held_row[HIGH], 2'(HIGH)} : {held_row[LOW], 2'(LOW)};
        pair_zero[h] <= zero[LOW] & zero[HIGH];
        pair_is_column[h] <= high_wins ? is_column[HIGH] : is_column[LOW];
        pair_bank[h] <= high_wins ? 4'(1 << HIGH) : 4'(1 << LOW);
        pair_in_column_bank[h] <= high_wins ? (2'(HIGH) == column[1:0]) : (2'(LOW) == column[1:0]);
      end
    end
  end

  // Second stage, registered by the sequencer with the exchange commands
  logic [1:0] raw_order;
  logic       raw_greater;
  logic       raw_equal;
  logic       key_greater;
  logic       key_equal;
  logic       second_wins;

  assign raw_order = order(pair_value[1][30:0], pair_value[0][30:0]);
  assign raw_greater = raw_order[1];
  assign raw_equal = raw_order[0];
  assign key_greater = !pair_zero[1] & (pair_zero[0] | raw_greater);
  assign key_equal = (pair_zero[1] & pair_zero[0]) | (!pair_zero[1] & !pair_zero[0] & raw_equal);
  assign second_wins = key_greater | (key_equal & (pair_row[1] < pair_row[0]));

  assign pivot_row = second_wins ? pair_row[1] : pair_row[0];
  assign pivot_value = second_wins ? pair_value[1] : pair_value[0];
  assign pivot_zero = pair_zero[0] & pair_zero[1];
  assign pivot_is_column = second_wins ? pair_is_column[1] : pair_is_column[0];
  assign pivot_bank = second_wins ? pair_bank[1] : pair_bank[0];
  assign pivot_in_column_bank = second_wins ? pair_in_column_bank[1] : pair_in_column_bank[0];

  // Local row of each pair's winner, the pivot's local row wherever its bank
  // is chosen
  assign pair_local[0] = pair_row[0][9:2];
  assign pair_local[1] = pair_row[1][9:2];

endmodule
