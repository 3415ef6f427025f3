// CRC-8 of the 76 data bits of an input frame, bit 75 first.
module ofu_link_crc8
  import ofu_pkg::*;
(
  input  logic [75:0] data,
  output logic [7:0]  crc
);

  // Register contribution of each data bit, and of the initial value with all data zero.
  function automatic logic [7:0] divide(input logic [7:0] start, input logic [75:0] message);
    logic [7:0] remainder;
    remainder = start;
    for (int i = 75; i >= 0; i--)
      remainder = {remainder[6:0], 1'b0} ^ ((remainder[7] ^ message[i]) ? CRC8_POLY : 8'h00);
    return remainder;
  endfunction

  function automatic logic [75:0] mask(input int position);
    logic [75:0] taps;
    logic [7:0]  remainder;
    for (int i = 0; i < 76; i++) begin
      remainder = divide(8'h00, 76'(1) << i);
      taps[i] = remainder[position];
    end
    return taps;
  endfunction

  localparam logic [7:0] OFFSET = divide(CRC8_INIT, '0);

  for (genvar j = 0; j < 8; j++) begin : bits
    localparam logic [75:0] TAPS = mask(j);
    assign crc[j] = OFFSET[j] ^ (^(data & TAPS));
  end

endmodule
