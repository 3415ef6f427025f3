// Relational compares are reshaped before synth_ecp5. alumacc builds $gt and $le from the
// difference and a zero test of its sum bits, while $lt and $ge need only the carry out, so the
// first two have their operands swapped. A compare against a constant becomes a bit-by-bit
// chain of gates that ABC packs into lookup tables instead of a carry chain.

// OPERAND SWAP
module \$gt (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  \$lt #(
    .A_SIGNED (B_SIGNED),
    .B_SIGNED (A_SIGNED),
    .A_WIDTH  (B_WIDTH),
    .B_WIDTH  (A_WIDTH),
    .Y_WIDTH  (Y_WIDTH)
  ) _TECHMAP_REPLACE_ (
    .A (B),
    .B (A),
    .Y (Y)
  );
endmodule

module \$le (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  \$ge #(
    .A_SIGNED (B_SIGNED),
    .B_SIGNED (A_SIGNED),
    .A_WIDTH  (B_WIDTH),
    .B_WIDTH  (A_WIDTH),
    .Y_WIDTH  (Y_WIDTH)
  ) _TECHMAP_REPLACE_ (
    .A (B),
    .B (A),
    .Y (Y)
  );
endmodule

// CONSTANT OPERAND
// Both operands are extended to the wider width as the cell defines it (sign extension only
// when both are signed), and a signed compare has both sign bits inverted so that the chain
// below compares unsigned. Operands with undefined constant bits are left to synth_ecp5.
(* techmap_celltype = "$lt $ge" *)
module compare_constant (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  parameter _TECHMAP_CELLTYPE_ = "";
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTVAL_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTVAL_B_ = 0;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  localparam SIGNED = A_SIGNED && B_SIGNED;
  localparam WIDTH = A_WIDTH > B_WIDTH ? A_WIDTH : B_WIDTH;
  localparam A_CONSTANT = (&_TECHMAP_CONSTMSK_A_) && ((^_TECHMAP_CONSTVAL_A_) !== 1'bx);
  localparam B_CONSTANT = (&_TECHMAP_CONSTMSK_B_) && ((^_TECHMAP_CONSTVAL_B_) !== 1'bx);

  wire _TECHMAP_FAIL_ = !A_CONSTANT && !B_CONSTANT;

  // The chain gives x >= K, or x > K when STRICT, where x is the variable side.
  //   $lt with A constant: K < x is x > K
  //   $lt with B constant: x < K is the inverse of x >= K
  //   $ge with A constant: K >= x is the inverse of x > K
  //   $ge with B constant: x >= K
  localparam LESS   = _TECHMAP_CELLTYPE_ == "$lt";
  localparam STRICT = A_CONSTANT;
  localparam INVERT = LESS != A_CONSTANT;

  function [WIDTH-1:0] extend_constant;
    input [WIDTH-1:0] value;
    input integer width;
    integer index;
    begin
      extend_constant = value;
      for (index = width; index < WIDTH; index = index + 1)
        extend_constant[index] = SIGNED ? value[width-1] : 1'b0;
      if (SIGNED)
        extend_constant[WIDTH-1] = !extend_constant[WIDTH-1];
    end
  endfunction

  localparam [WIDTH-1:0] K = A_CONSTANT ? extend_constant(_TECHMAP_CONSTVAL_A_, A_WIDTH)
                                        : extend_constant(_TECHMAP_CONSTVAL_B_, B_WIDTH);

  // VARIABLE OPERAND, EXTENDED
  wire [WIDTH-1:0] extended;
  wire [WIDTH-1:0] x;

  generate
    if (A_CONSTANT && SIGNED)
      assign extended = $signed(B);
    else if (A_CONSTANT)
      assign extended = B;
    else if (SIGNED)
      assign extended = $signed(A);
    else
      assign extended = A;
  endgenerate

  localparam [WIDTH-1:0] SIGN_FLIP = SIGNED ? {WIDTH{1'b1}} ^ ({WIDTH{1'b1}} >> 1) : {WIDTH{1'b0}};

  assign x = extended ^ SIGN_FLIP;

  // CHAIN FROM THE LOW BIT UP
  // chain[i] tells whether x[i-1:0] is at least (or above) K[i-1:0].
  wire [WIDTH:0] chain;
  assign chain[0] = !STRICT;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : step
      if (K[bit_index])
        assign chain[bit_index+1] = x[bit_index] & chain[bit_index];
      else
        assign chain[bit_index+1] = x[bit_index] | chain[bit_index];
    end
  endgenerate

  assign Y = chain[WIDTH] ^ INVERT;
endmodule
