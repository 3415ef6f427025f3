// Unpaired pt table of 128 entries with one write port and one registered read port.
module pt_table #(
  parameter TABLE_FILE = ""       // 128 hex lines, empty for the 2*i ramp
) (
  input  logic       clk,
  input  logic       write,
  input  logic [6:0] write_index,
  input  logic [8:0] write_data,
  input  logic [6:0] read_index,  // taken on the clock edge
  output logic [8:0] read_data,
  output logic       forward,     // read_data is undefined, forward_data holds the entry
  output logic [8:0] forward_data
);

  // The block RAM leaves a read undefined when the write port writes the same
  // entry on that edge, so the memory is marked free of that check and the new
  // entry is forwarded instead.
  (* ram_style = "block", no_rw_check *) logic [8:0] entries [128];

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

  always_ff @(posedge clk) begin
    read_data    <= entries[read_index];
    forward      <= write && write_index == read_index;
    forward_data <= write_data;
  end

endmodule
