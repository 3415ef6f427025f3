// Behavioral model of the ECP5 DELAYG fixed input delay.
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter TAP_PS    = 25,     // delay of one tap
  parameter BASE_PS   = 0       // delay at tap 0
) (
  input  A,
  output Z
);

  timeunit 1ps;
  timeprecision 1ps;

  // Tap counts of the named modes, as nextpnr-ecp5 sets them.
  localparam int TAPS = DEL_MODE == "SCLK_ZEROHOLD"       ? 59 :
                        DEL_MODE == "SCLK_ALIGNED"        ? 50 :
                        DEL_MODE == "SCLK_CENTERED"       ? 39 :
                        DEL_MODE == "ECLK_ALIGNED"        ? 21 :
                        DEL_MODE == "ECLK_CENTERED"       ? 11 :
                        DEL_MODE == "ECLKBRIDGE_ALIGNED"  ? 39 :
                        DEL_MODE == "ECLKBRIDGE_CENTERED" ? 29 :
                        DEL_MODE == "DQS_CMD_CLK"         ? 9  :
                        DEL_MODE == "DQS_ALIGNED_X2"      ? 6  : DEL_VALUE;

  logic delayed = 1'b0;

  // Every edge is forwarded by its own process, as in the DELAYF model.
  task automatic propagate(input logic value);
    #(BASE_PS + TAPS * TAP_PS);
    delayed = value;
  endtask

  always @(posedge A or negedge A) begin
    fork
      propagate(A);
    join_none
  end

  assign Z = delayed;

endmodule
