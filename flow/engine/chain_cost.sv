// Sixty-four separate 12-bit adders, each on its own carry chain, for the packing cost of a chain.
module chain_cost #(parameter int N = 64) (input logic clk, input logic [N-1:0][11:0] a, b, output logic [N-1:0][11:0] y);
  logic [N-1:0][11:0] s;
  for (genvar i = 0; i < N; i++) begin : g
    ofu_carry_add #(.WIDTH(12)) u (.a(a[i]), .b(b[i]), .y(s[i]));
  end
  always_ff @(posedge clk) y <= s;
endmodule
