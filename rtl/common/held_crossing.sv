// Crossing of a bus that may jump, by a request and acknowledge handshake with the value held stable.
module held_crossing #(
  parameter int WIDTH = 16
) (
  input  logic             clk_source,
  input  logic [WIDTH-1:0] source_value,       // registered in the source domain
  input  logic             clk_destination,
  output logic [WIDTH-1:0] destination_value = '0
);

  // SOURCE
  // A new value is launched only when the previous one has been acknowledged, so the held
  // register is stable for at least two destination cycles before it is captured.
  logic [WIDTH-1:0] held = '0;
  logic             request = 1'b0;
  logic             acknowledge_seen;

  always_ff @(posedge clk_source) begin
    if (request == acknowledge_seen && held != source_value) begin
      held    <= source_value;
      request <= !request;
    end
  end

  // DESTINATION
  logic request_seen;
  logic acknowledge = 1'b0;

  sync_level u_request_sync (.clk (clk_destination), .d (request), .q (request_seen));

  always_ff @(posedge clk_destination) begin
    if (request_seen != acknowledge) begin
      destination_value <= held;
      acknowledge       <= request_seen;
    end
  end

  sync_level u_acknowledge_sync (.clk (clk_source), .d (acknowledge), .q (acknowledge_seen));

endmodule
