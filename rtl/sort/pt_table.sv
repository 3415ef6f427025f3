// Unpaired pt table of 128 entries with one write and one asynchronous read port.
module pt_table #(
  parameter TABLE_FILE = ""       // 128 hex lines, empty for the 2*i ramp
) (
  input  logic       clk,
  input  logic       write,
  input  logic [6:0] write_index,
  input  logic [8:0] write_data,
  input  logic [6:0] read_index,
  output logic [8:0] read_data
);

  // Distributed RAM keeps the lookup off the EBR clock-to-output time, which the
  // sort's compare layers cannot absorb in the same tick.
  (* ram_style = "distributed" *) logic [8:0] entries [128];

  // RESET CONTENTS
  // The table is a host setting, so a trigger reset leaves it alone and only
  // configuration loads these values.
  initial begin
    if (TABLE_FILE != "")
      $readmemh(TABLE_FILE, entries);
    else
      for (int i = 0; i < 128; i++) entries[i] = (2 * i > 511) ? 9'd511 : 9'(2 * i);
  end

  always_ff @(posedge clk) begin
    if (write) entries[write_index] <= write_data;
  end

  assign read_data = entries[read_index];

endmodule
