// Registered copies of a synchronized reset, each asserted with the reset it follows.
module ofu_reset_copies #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in,         // any domain, the input of the synchronizer
  input  logic              reset_synced,     // the synchronizer's output
  output logic [COPIES-1:0] reset_out
);

  // Each copy is a scalar in a kept process, because Yosys merges equal flops otherwise
  // (flow/replicas.py checks the netlist). A copy is set without a clock edge, like the
  // synchronizer, and its release is an ordinary clk path from the synchronizer's last stage.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic stage = 1'b1;

    (* keep *) always_ff @(posedge clk or posedge reset_in) begin
      if (reset_in) stage <= 1'b1;
      else          stage <= reset_synced;
    end

    assign reset_out[k] = stage;
  end

endmodule
