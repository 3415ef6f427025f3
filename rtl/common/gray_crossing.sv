// Gray-coded crossing of a counter or pointer that moves by at most one per source cycle.
module gray_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             clk_source,
  input  logic [WIDTH-1:0] source_value,       // binary, registered in the source domain
  input  logic             clk_destination,
  output logic [WIDTH-1:0] destination_value = '0  // binary, five destination cycles behind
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

  // DECODE
  // Each binary bit is the XOR of the Gray bits from its own upwards. The XOR is split at
  // nibble boundaries with a register between the two halves, so a 32-bit counter decodes in
  // two LUT levels per tick instead of a chain that synthesis would otherwise share between bits.
  localparam int GROUPS = (WIDTH + 3) / 4;

  logic [4*GROUPS-1:0] gray_padded;
  logic [WIDTH-1:0]    nibble_prefix = '0;
  logic [GROUPS-1:0]   group_parity = '0;

  assign gray_padded = {{(4 * GROUPS - WIDTH){1'b0}}, destination_gray};

  always_ff @(posedge clk_destination) begin
    for (int i = 0; i < WIDTH; i++) nibble_prefix[i] <= ^(gray_padded[4 * (i / 4) +: 4] >> (i % 4));
    for (int g = 0; g < GROUPS; g++) group_parity[g] <= ^gray_padded[4 * g +: 4];
  end

  logic [GROUPS-1:0] suffix_parity = '0;
  logic [WIDTH-1:0]  nibble_delayed = '0;

  always_ff @(posedge clk_destination) begin
    for (int g = 0; g < GROUPS; g++) suffix_parity[g] <= ^(group_parity >> (g + 1));
    nibble_delayed <= nibble_prefix;
    for (int i = 0; i < WIDTH; i++) destination_value[i] <= nibble_delayed[i] ^ suffix_parity[i / 4];
  end

endmodule
