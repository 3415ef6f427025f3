// Two-operand adder on one carry chain, so synthesis keeps binary adder trees instead of carry-save trees.
module ofu_carry_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] y
);

`ifdef SYNTHESIS
  localparam int CELLS = (WIDTH + 1) / 2;

  logic [2*CELLS-1:0] a_wide, b_wide, sum;
  logic [CELLS:0]     carry;

  assign a_wide   = (2*CELLS)'(a);
  assign b_wide   = (2*CELLS)'(b);
  assign carry[0] = 1'b0;

  // Upper half of the LUT is the propagate a ^ b, lower half the generate a, selected by D tied high.
  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    CCU2C #(
      .INIT0     (16'h66AA),
      .INIT1     (16'h66AA),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) slice (
      .CIN  (carry[c]),
      .A0   (a_wide[2*c]),   .B0 (b_wide[2*c]),   .C0 (1'b0), .D0 (1'b1),
      .A1   (a_wide[2*c+1]), .B1 (b_wide[2*c+1]), .C1 (1'b0), .D1 (1'b1),
      .S0   (sum[2*c]),
      .S1   (sum[2*c+1]),
      .COUT (carry[c+1])
    );
  end

  assign y = sum[WIDTH-1:0];
`else
  assign y = a + b;
`endif

endmodule

// Adder of a and one of two operands on one carry chain, the select folded into the chain's LUTs.
module ofu_select_add #(
  parameter int WIDTH = 16
) (
  input  logic             select,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,   // taken when select is high
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] y
);

`ifdef SYNTHESIS
  localparam int CELLS = (WIDTH + 1) / 2;

  logic [2*CELLS-1:0] a_wide, b_wide, c_wide, sum;
  logic [CELLS:0]     carry;

  assign a_wide   = (2*CELLS)'(a);
  assign b_wide   = (2*CELLS)'(b);
  assign c_wide   = (2*CELLS)'(c);
  assign carry[0] = 1'b0;

  // The LUT gives the propagate a ^ (select ? b : c). Its C = D = 0 quarter is a, which is also the
  // generate, because a bit position whose propagate is 0 adds a to an equal bit.
  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    CCU2C #(
      .INIT0     (16'h596A),
      .INIT1     (16'h596A),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) slice (
      .CIN  (carry[k]),
      .A0   (a_wide[2*k]),   .B0 (select), .C0 (b_wide[2*k]),   .D0 (c_wide[2*k]),
      .A1   (a_wide[2*k+1]), .B1 (select), .C1 (b_wide[2*k+1]), .D1 (c_wide[2*k+1]),
      .S0   (sum[2*k]),
      .S1   (sum[2*k+1]),
      .COUT (carry[k+1])
    );
  end

  assign y = sum[WIDTH-1:0];
`else
  assign y = a + (select ? b : c);
`endif

endmodule
