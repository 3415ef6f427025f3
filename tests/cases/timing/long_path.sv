// Registered sum, compare and difference, whose longest path ends in result.
module long_path (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] limit,
  output logic [15:0] result
);
  logic [15:0] a_q;
  logic [15:0] b_q;
  logic [15:0] limit_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    limit_q <= limit;
    result <= (a_q + b_q > limit_q) ? a_q - b_q : b_q;
  end
endmodule
