// Event counter of 32 bits with a copy latched at every snapshot.
module ofu_snapshot_counter (
  input  logic        clk,
  input  logic        clear,             // power-on only
  input  logic        count,             // one cycle per event
  input  logic        snapshot,          // one cycle, the latch tick
  output logic [31:0] latched
);

  // The event and the snapshot are registered alike, so an event on the snapshot tick itself
  // is counted after the latch and shows in the next snapshot.
  logic        count_registered;
  logic        snapshot_registered;
  logic [31:0] running;

  always_ff @(posedge clk) begin
    count_registered    <= count;
    snapshot_registered <= snapshot;

    if (clear) begin
      running <= '0;
      latched <= '0;
    end else begin
      if (count_registered)    running <= running + 1'b1;
      if (snapshot_registered) latched <= running;
    end
  end

endmodule
