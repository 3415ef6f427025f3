// Four value-and-mask comparators on the selected taps, two ticks from taps to match.
module ofu_trace_compare (
  input  logic            clk,
  input  logic [71:0]     taps,
  input  logic [3:0][71:0] value,
  input  logic [3:0][71:0] mask,
  output logic [3:0]      match
);

  // PER THREE BITS
  // A tap bit with its value and mask bits fills three LUT inputs, so pieces of three bits map
  // to chains of LUT4 that take one bit each. Pieces of the nine-bit groups cost more LUTs.
  logic [3:0][23:0] piece_match;

  for (genvar c = 0; c < 4; c++) begin : comparator
    for (genvar p = 0; p < 24; p++) begin : piece
      always_ff @(posedge clk)
        piece_match[c][p] <= ((taps[3*p +: 3] ^ value[c][3*p +: 3]) & mask[c][3*p +: 3]) == 3'd0;
    end

    always_ff @(posedge clk) match[c] <= &piece_match[c];
  end

endmodule
