// Sum of the lane CRC parts against the CRC check of the whole frame.
module crc_parts #(
  parameter int CHECK_SHIFT = 0
) (
  input  logic [83:0] frame,
  output logic [7:0]  whole,
  output logic [7:0]  summed
);

  // WHOLE FRAME
  logic [7:0] frame_crc;

  ofu_link_crc8 whole_crc (.data(frame[75:0]), .crc(frame_crc));

  assign whole = frame_crc ^ frame[83:76];

  // LANE PARTS
  // Each lane word is placed at its frame bits as in ofu_link_lane, and lane 6 adds the received
  // CRC bits. CHECK_SHIFT moves those bits down for the check on a wrong sum.
  logic [6:0][7:0] part;

  for (genvar lane = 0; lane < 7; lane++) begin : lanes
    logic [83:0] placed;
    logic [7:0]  lane_crc;

    assign placed = 84'(frame[12 * lane +: 12]) << (12 * lane);

    ofu_link_crc8 part_crc (.data(placed[75:0]), .crc(lane_crc));

    assign part[lane] = lane_crc ^ (placed[83:76] >> (lane == 6 ? CHECK_SHIFT : 0));
  end

  always_comb begin
    summed = '0;
    for (int lane = 0; lane < 7; lane++) summed ^= part[lane];
  end

endmodule
