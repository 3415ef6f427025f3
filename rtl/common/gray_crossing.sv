// Gray-coded crossing of a counter or pointer that moves by at most one per source cycle.
module gray_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             clk_source,
  input  logic [WIDTH-1:0] source_value,       // binary, registered in the source domain
  input  logic             clk_destination,
  output logic [WIDTH-1:0] destination_value   // binary, two destination cycles behind
);

  // SOURCE
  // The Gray register is the only flop that drives the crossing, so every bit reaches the
  // first synchronizer flop within one source period.
  logic [WIDTH-1:0] source_gray = '0;

  always_ff @(posedge clk_source) source_gray <= source_value ^ (source_value >> 1);

  // DESTINATION
  logic [WIDTH-1:0] destination_gray;

  sync_level #(.WIDTH(WIDTH)) u_sync (
    .clk (clk_destination),
    .d   (source_gray),
    .q   (destination_gray)
  );

  always_comb begin
    destination_value[WIDTH-1] = destination_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) destination_value[i] = destination_value[i+1] ^ destination_gray[i];
  end

endmodule
