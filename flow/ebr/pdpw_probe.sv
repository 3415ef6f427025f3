// One weight EBR as the pseudo-dual-port primitive, registered on the read side.
module pdpw_probe #(
  parameter REGMODE = "OUTREG"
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
  logic [35:0] word;

  PDPW16KD #(
    .DATA_WIDTH_W (36),
    .DATA_WIDTH_R (36),
    .REGMODE      (REGMODE),
    .RESETMODE    ("SYNC"),
    .GSR          ("AUTO")
  ) block (
    .CLKW (clk_write), .CEW (1'b1), .CSW2 (1'b0), .CSW1 (1'b0), .CSW0 (1'b0),
    .BE3 (write_q), .BE2 (write_q), .BE1 (write_q), .BE0 (write_q),
    .ADW8 (1'b0), .ADW7 (1'b0), .ADW6 (write_address_q[6]), .ADW5 (write_address_q[5]),
    .ADW4 (write_address_q[4]), .ADW3 (write_address_q[3]), .ADW2 (write_address_q[2]),
    .ADW1 (write_address_q[1]), .ADW0 (write_address_q[0]),
    .DI35 (write_data_q[35]), .DI34 (write_data_q[34]), .DI33 (write_data_q[33]),
    .DI32 (write_data_q[32]), .DI31 (write_data_q[31]), .DI30 (write_data_q[30]),
    .DI29 (write_data_q[29]), .DI28 (write_data_q[28]), .DI27 (write_data_q[27]),
    .DI26 (write_data_q[26]), .DI25 (write_data_q[25]), .DI24 (write_data_q[24]),
    .DI23 (write_data_q[23]), .DI22 (write_data_q[22]), .DI21 (write_data_q[21]),
    .DI20 (write_data_q[20]), .DI19 (write_data_q[19]), .DI18 (write_data_q[18]),
    .DI17 (write_data_q[17]), .DI16 (write_data_q[16]), .DI15 (write_data_q[15]),
    .DI14 (write_data_q[14]), .DI13 (write_data_q[13]), .DI12 (write_data_q[12]),
    .DI11 (write_data_q[11]), .DI10 (write_data_q[10]), .DI9 (write_data_q[9]), .DI8 (write_data_q[8]),
    .DI7 (write_data_q[7]), .DI6 (write_data_q[6]), .DI5 (write_data_q[5]), .DI4 (write_data_q[4]),
    .DI3 (write_data_q[3]), .DI2 (write_data_q[2]), .DI1 (write_data_q[1]), .DI0 (write_data_q[0]),
    .CLKR (clk_read), .CER (1'b1), .OCER (1'b1), .RST (1'b0), .CSR2 (1'b0), .CSR1 (1'b0), .CSR0 (1'b0),
    .ADR13 (1'b0), .ADR12 (1'b0), .ADR11 (read_address_q[6]), .ADR10 (read_address_q[5]),
    .ADR9 (read_address_q[4]), .ADR8 (read_address_q[3]), .ADR7 (read_address_q[2]),
    .ADR6 (read_address_q[1]), .ADR5 (read_address_q[0]),
    .ADR4 (1'b0), .ADR3 (1'b0), .ADR2 (1'b0), .ADR1 (1'b0), .ADR0 (1'b0),
    .DO35 (word[35]), .DO34 (word[34]), .DO33 (word[33]), .DO32 (word[32]), .DO31 (word[31]),
    .DO30 (word[30]), .DO29 (word[29]), .DO28 (word[28]), .DO27 (word[27]), .DO26 (word[26]),
    .DO25 (word[25]), .DO24 (word[24]), .DO23 (word[23]), .DO22 (word[22]), .DO21 (word[21]),
    .DO20 (word[20]), .DO19 (word[19]), .DO18 (word[18]),
    .DO17 (word[17]), .DO16 (word[16]), .DO15 (word[15]), .DO14 (word[14]), .DO13 (word[13]),
    .DO12 (word[12]), .DO11 (word[11]), .DO10 (word[10]), .DO9 (word[9]), .DO8 (word[8]),
    .DO7 (word[7]), .DO6 (word[6]), .DO5 (word[5]), .DO4 (word[4]), .DO3 (word[3]), .DO2 (word[2]),
    .DO1 (word[1]), .DO0 (word[0])
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk_read) read_data <= word;

endmodule
