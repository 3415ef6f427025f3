// Monitoring counter with a copy latched on the snapshot tick.
module ofu_readout_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_power,
  input  logic                 snapshot,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          latched
);

  logic [31:0] running;

  // The latch takes the value before this tick's step, so an event on the snapshot tick
  // is in the next snapshot.
  always_ff @(posedge clk) begin
    if (rst_power) begin
      running <= '0;
      latched <= '0;
    end else begin
      running <= running + 32'(step);
      if (snapshot) latched <= running;
    end
  end

endmodule
