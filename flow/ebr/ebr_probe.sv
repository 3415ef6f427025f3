// One weight EBR in the engine's shape, with its output register mode set from the top.
module ebr_probe #(
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter HALVES    = 3         // 1 keeps DOA, 2 keeps DOB, 3 both
) (
  input  logic        clk_write,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        clk_read,
  input  logic [6:0]  read_address,
  output logic [35:0] read_data
);

  // INPUT REGISTERS
  logic        write_q;
  logic [6:0]  write_address_q, read_address_q;
  logic [35:0] write_data_q;

  always_ff @(posedge clk_write) begin
    write_q         <= write;
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  always_ff @(posedge clk_read) read_address_q <= read_address;

  // BLOCK
  // Pins as the Yosys map of a 36-bit write and 36-bit read port, except OCEA, which is tied high.
  logic [35:0] word;

  DP16KD #(
    .DATA_WIDTH_A (36),
    .DATA_WIDTH_B (36),
    .REGMODE_A    (REGMODE_A),
    .REGMODE_B    (REGMODE_B),
    .RESETMODE    ("SYNC"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .GSR          ("AUTO")
  ) block (
    .CLKA (clk_write), .CEA (1'b1), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13 (1'b0), .ADA12 (1'b0), .ADA11 (write_address_q[6]), .ADA10 (write_address_q[5]),
    .ADA9 (write_address_q[4]), .ADA8 (write_address_q[3]), .ADA7 (write_address_q[2]),
    .ADA6 (write_address_q[1]), .ADA5 (write_address_q[0]),
    .ADA4 (1'b0), .ADA3 (write_q), .ADA2 (write_q), .ADA1 (write_q), .ADA0 (write_q),
    .DIA17 (write_data_q[17]), .DIA16 (write_data_q[16]), .DIA15 (write_data_q[15]), .DIA14 (write_data_q[14]),
    .DIA13 (write_data_q[13]), .DIA12 (write_data_q[12]), .DIA11 (write_data_q[11]), .DIA10 (write_data_q[10]),
    .DIA9 (write_data_q[9]), .DIA8 (write_data_q[8]), .DIA7 (write_data_q[7]), .DIA6 (write_data_q[6]),
    .DIA5 (write_data_q[5]), .DIA4 (write_data_q[4]), .DIA3 (write_data_q[3]), .DIA2 (write_data_q[2]),
    .DIA1 (write_data_q[1]), .DIA0 (write_data_q[0]),
    .DIB17 (write_data_q[35]), .DIB16 (write_data_q[34]), .DIB15 (write_data_q[33]), .DIB14 (write_data_q[32]),
    .DIB13 (write_data_q[31]), .DIB12 (write_data_q[30]), .DIB11 (write_data_q[29]), .DIB10 (write_data_q[28]),
    .DIB9 (write_data_q[27]), .DIB8 (write_data_q[26]), .DIB7 (write_data_q[25]), .DIB6 (write_data_q[24]),
    .DIB5 (write_data_q[23]), .DIB4 (write_data_q[22]), .DIB3 (write_data_q[21]), .DIB2 (write_data_q[20]),
    .DIB1 (write_data_q[19]), .DIB0 (write_data_q[18]),
    .CLKB (clk_read), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13 (1'b0), .ADB12 (1'b0), .ADB11 (read_address_q[6]), .ADB10 (read_address_q[5]),
    .ADB9 (read_address_q[4]), .ADB8 (read_address_q[3]), .ADB7 (read_address_q[2]),
    .ADB6 (read_address_q[1]), .ADB5 (read_address_q[0]),
    .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
    .DOA17 (word[17]), .DOA16 (word[16]), .DOA15 (word[15]), .DOA14 (word[14]), .DOA13 (word[13]),
    .DOA12 (word[12]), .DOA11 (word[11]), .DOA10 (word[10]), .DOA9 (word[9]), .DOA8 (word[8]),
    .DOA7 (word[7]), .DOA6 (word[6]), .DOA5 (word[5]), .DOA4 (word[4]), .DOA3 (word[3]),
    .DOA2 (word[2]), .DOA1 (word[1]), .DOA0 (word[0]),
    .DOB17 (word[35]), .DOB16 (word[34]), .DOB15 (word[33]), .DOB14 (word[32]), .DOB13 (word[31]),
    .DOB12 (word[30]), .DOB11 (word[29]), .DOB10 (word[28]), .DOB9 (word[27]), .DOB8 (word[26]),
    .DOB7 (word[25]), .DOB6 (word[24]), .DOB5 (word[23]), .DOB4 (word[22]), .DOB3 (word[21]),
    .DOB2 (word[20]), .DOB1 (word[19]), .DOB0 (word[18])
  );

  // OUTPUT REGISTER
  // A half left out has no load, so the timing report shows the clock-to-out of the other.
  always_ff @(posedge clk_read) begin
    read_data[17:0]  <= HALVES[0] ? word[17:0] : '0;
    read_data[35:18] <= HALVES[1] ? word[35:18] : '0;
  end

endmodule
