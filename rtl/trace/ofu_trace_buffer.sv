// Trace buffer of 2,048 entries, written on clk_sys and read on clk_host.
module ofu_trace_buffer (
  input  logic        clk_write,
  input  logic        write,
  input  logic [10:0] write_address,
  input  logic [86:0] write_data,
  input  logic        clk_read,
  input  logic [10:0] read_address,
  output logic [86:0] read_data                  // entry at read_address of the previous cycle
);

  // Ten EBR of 2,048 x 9 bits hold the 87 bits. They hold zero after configuration.
  (* ram_style = "block" *) logic [86:0] entries [2048];

  initial for (int i = 0; i < 2048; i++) entries[i] = '0;

  always_ff @(posedge clk_write) begin
    if (write) entries[write_address] <= write_data;
  end

  always_ff @(posedge clk_read) read_data <= entries[read_address];

endmodule
