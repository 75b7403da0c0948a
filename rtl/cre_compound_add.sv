// Kogge-Stone compound adder giving a + b and a + b + 1 from one prefix tree.
module cre_compound_add #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             sum_carry,
  output logic [WIDTH-1:0] sum_plus_one,
  output logic             sum_plus_one_carry
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] bit_generate;

  // The tree nodes are kept because the mapper, which sees no input delays,
  // folds the tree into a ripple carry wherever a path looks short to it.
  (* keep *) logic [WIDTH-1:0] group_propagate [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH:0]   carry;               // carry into each bit, carry in 0
  logic [WIDTH:0]   carry_plus_one;      // carry into each bit, carry in 1

  // BIT SIGNALS
  assign bit_propagate = a ^ b;
  assign bit_generate = a & b;
  assign group_propagate[0] = bit_propagate;
  assign group_generate[0] = bit_generate;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (index >= SPAN) begin : g_merge
        assign group_generate[level+1][index] = group_generate[level][index] | (group_propagate[level][index] & group_generate[level][index-SPAN]);
        assign group_propagate[level+1][index] = group_propagate[level][index] & group_propagate[level][index-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][index] = group_generate[level][index];
        assign group_propagate[level+1][index] = group_propagate[level][index];
      end
    end
  end

  // CARRIES AND SUMS
  assign carry = {group_generate[LEVELS], 1'b0};
  assign carry_plus_one = {group_generate[LEVELS] | group_propagate[LEVELS], 1'b1};
  assign sum = bit_propagate ^ carry[WIDTH-1:0];
  assign sum_carry = carry[WIDTH];
  assign sum_plus_one = bit_propagate ^ carry_plus_one[WIDTH-1:0];
  assign sum_plus_one_carry = carry_plus_one[WIDTH];

endmodule
