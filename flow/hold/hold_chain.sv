// Shift register of 2,048 flops, used to show that the router reports hold on clock skew.
module hold_chain (input logic clk, input logic d, output logic q);
  logic [2047:0] chain;
  always_ff @(posedge clk) chain <= {chain[2046:0], d};
  assign q = chain[2047];
endmodule
