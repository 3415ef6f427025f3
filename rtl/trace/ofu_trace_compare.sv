// Four value-and-mask comparators on the selected taps, two ticks from taps to match.
module ofu_trace_compare (
  input  logic            clk,
  input  logic [71:0]     taps,
  input  logic [3:0][71:0] value,
  input  logic [3:0][71:0] mask,
  output logic [3:0]      match
);

  // PER GROUP
  logic [3:0][7:0] group_match;

  for (genvar c = 0; c < 4; c++) begin : comparator
    for (genvar g = 0; g < 8; g++) begin : group
      always_ff @(posedge clk)
        group_match[c][g] <= ((taps[9*g +: 9] ^ value[c][9*g +: 9]) & mask[c][9*g +: 9]) == 9'd0;
    end

    always_ff @(posedge clk) match[c] <= &group_match[c];
  end

endmodule
