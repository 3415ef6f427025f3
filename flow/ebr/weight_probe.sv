// One weight memory with the fabric register that the engine layers put behind it.
module weight_probe (
  input  logic        clk_write,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        clk_read,
  input  logic [6:0]  read_address,
  output logic [35:0] word
);

  logic [35:0] read_data;

  ofu_weight_ram memory (
    .clk_write, .write, .write_address, .write_data, .clk_read, .read_address, .read_data
  );

  always_ff @(posedge clk_read) word <= read_data;

endmodule
