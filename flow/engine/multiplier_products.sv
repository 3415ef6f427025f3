// Plain products that Yosys maps to one MULT18X18D each with its own DSP mapping.
module multiplier_product #(
  parameter bit SIGNED = 1'b1
) (
  input  logic [17:0] a,
  input  logic [17:0] b,
  output logic [35:0] y
);

  if (SIGNED) begin : g_signed
    assign y = $signed(a) * $signed(b);
  end else begin : g_unsigned
    assign y = a * b;
  end

endmodule

// The engine product as it was written before the MULT18X18D was instantiated directly.
module multiplier_engine_product (
  input  logic signed [7:0]  weight,
  input  logic        [7:0]  operand,
  output logic signed [15:0] product
);

  logic signed [16:0] full;

  assign full    = weight * $signed({1'b0, operand});
  assign product = full[15:0];

endmodule
