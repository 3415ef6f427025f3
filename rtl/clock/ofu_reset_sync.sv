// Reset synchronizer with asynchronous assertion and synchronous release.
module ofu_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_in,                      // any domain
  output logic reset_out                      // released on a clk edge
);

  // The chain asserts without a clock edge, so a domain whose clock has stopped
  // is already in reset on the first edge after the clock returns.
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) chain <= '1;
    else          chain <= chain << 1;
  end

  assign reset_out = chain[STAGES-1];

endmodule
