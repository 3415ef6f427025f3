// Reset synchronizer with asynchronous assertion and synchronous release.
module ofu_reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1                    // last stages, one per bit of reset_out
) (
  input  logic              clk,
  input  logic              reset_in,         // any domain
  output logic [COPIES-1:0] reset_out         // released on a clk edge
);

  // The chain asserts without a clock edge, so a domain whose clock has stopped
  // is already in reset on the first edge after the clock returns.
  (* async_reg = "true" *) logic [STAGES-2:0] chain = '1;

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) chain <= '1;
    else          chain <= chain << 1;
  end

  // LAST STAGES
  // Each bit of reset_out has a last stage of its own, equal to the others on every edge, so that
  // every unit that takes one is driven by a flop of its own. They are scalars in kept processes,
  // because Yosys merges equal flops otherwise (flow/replicas.py checks the netlist).
  for (genvar k = 0; k < COPIES; k++) begin : g_last
    (* async_reg = "true" *) logic stage = 1'b1;

    (* keep *) always_ff @(posedge clk or posedge reset_in) begin
      if (reset_in) stage <= 1'b1;
      else          stage <= chain[STAGES-2];
    end

    assign reset_out[k] = stage;
  end

endmodule
