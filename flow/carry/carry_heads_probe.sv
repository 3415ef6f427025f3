// Adders of every kind the design maps to carry chains, for the check of the chain-head mapping.
module carry_heads_probe (
  input  logic        [11:0] a, b,
  input  logic signed [7:0]  weight,
  input  logic        [1:0]  operand,
  output logic        [11:0] sum, difference, increment, engine_sum,
  output logic        [9:0]  engine_pair,
  output logic               less, equal_or_more
);

  assign sum           = a + b;
  assign difference    = a - b;
  assign increment     = a + 12'd1;
  assign less          = a < b;
  assign equal_or_more = $signed(a) >= $signed(b);

  ofu_carry_add #(.WIDTH(12)) add (.a(a), .b(b), .y(engine_sum));
  ofu_row_pair_add row_pair (.weight(weight), .operand(operand), .sum(engine_pair));

endmodule
