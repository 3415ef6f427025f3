// Latch built from gates, a combinational loop between two registers.
module loop (
  input  logic clk,
  input  logic set,
  input  logic clear,
  output logic held
);
  logic set_q;
  logic clear_q;
  logic state;

  assign state = ~(clear_q | ~(set_q | state));

  always_ff @(posedge clk) begin
    set_q <= set;
    clear_q <= clear;
    held <= state;
  end
endmodule
