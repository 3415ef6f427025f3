// Behavioral model of the ECP5 TRELLIS_IO pad buffer that Verilator can compile.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  timeunit 1ps;
  timeprecision 1ps;

  initial
    if (DIR != "INPUT" && DIR != "OUTPUT" && DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO model: direction %s not modelled", DIR);

  // The driver is on only while T is low, as in the BB model.
  assign B = (DIR != "INPUT" && T === 1'b0) ? I : 1'bz;
  assign O = (DIR != "OUTPUT") ? B : 1'b0;

endmodule
