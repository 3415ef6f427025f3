// One weight EBR, 128 words of 36 bits, written on the host clock and read on the trigger clock.
module ofu_weight_ram #(
  parameter        INIT_DIR = "",
  parameter int    INDEX    = 0
) (
  input  logic        clk_write,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        clk_read,
  input  logic [6:0]  read_address,
  output logic [35:0] read_data
);

  (* ram_style = "block" *) logic [35:0] words [128];

  initial begin
    if (INIT_DIR != "") $readmemh($sformatf("%s/ebr_%0d%0d.hex", INIT_DIR, INDEX / 10, INDEX % 10), words);
  end

  always_ff @(posedge clk_write) begin
    if (write) words[write_address] <= write_data;
  end

  always_ff @(posedge clk_read) begin
    read_data <= words[read_address];
  end

endmodule
