// Temperature readout into a register, a cell kind without timing.
module unknown_cell (
  input  logic       clk,
  input  logic       start,
  output logic [7:0] temperature
);
  logic [7:0] reading;

  DTR u_readout (
    .STARTPULSE(start),
    .DTROUT7(reading[7]),
    .DTROUT6(reading[6]),
    .DTROUT5(reading[5]),
    .DTROUT4(reading[4]),
    .DTROUT3(reading[3]),
    .DTROUT2(reading[2]),
    .DTROUT1(reading[1]),
    .DTROUT0(reading[0])
  );

  always_ff @(posedge clk)
    temperature <= reading;
endmodule
