// Synchronizers whose sources sit at the left edge of the die and whose loads sit at the right edge.
module pairs_top #(
  parameter int FILL = 1
) (
  input  logic       clk_source,
  input  logic       clk_destination,
  input  logic [1:0] level_in,
  input  logic       reset_in,
  output logic [1:0] level_out,
  output logic       reset_out,
  output logic       fill_out
);

  // SOURCE DOMAIN
  logic [1:0] level = '0;
  logic       reset_request = 1'b1;

  always_ff @(posedge clk_source) begin
    level         <= level_in;
    reset_request <= reset_in;
  end

  // DESTINATION DOMAIN
  sync_level #(.WIDTH(2)) u_level_sync (
    .clk (clk_destination),
    .d   (level),
    .q   (level_out)
  );

  ofu_reset_sync u_reset_sync (
    .clk       (clk_destination),
    .reset_in  (reset_request),
    .reset_out (reset_out)
  );

  // FILLER
  // A shift register of FILL flops that a test can pack around the second flops.
  logic [FILL:0] fill;

  assign fill[0] = level_out[0];

  always_ff @(posedge clk_destination) fill[FILL:1] <= fill[FILL-1:0];

  assign fill_out = fill[FILL];

endmodule
