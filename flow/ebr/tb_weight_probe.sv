// Random writes on the host clock and reads on the trigger clock, RTL against netlist.
`timescale 1ps/1ps

module tb_weight_probe;

  localparam int READS = 200000;

  logic        clk_write = 1'b0;
  logic        clk_read = 1'b0;
  logic        write = 1'b0;
  logic [6:0]  write_address = '0;
  logic [35:0] write_data = '0;
  logic [6:0]  read_address = '0;
  logic [35:0] rtl_word, gate_word;

  weight_probe rtl (
    .clk_write, .write, .write_address, .write_data, .clk_read, .read_address, .word (rtl_word)
  );

  weight_probe_gate gate (
    .clk_write, .write, .write_address, .write_data, .clk_read, .read_address, .word (gate_word)
  );

  // CLOCKS
  // 125 and 160 MHz with an offset that keeps the two edges apart.
  always #4000 clk_write = !clk_write;

  initial begin
    #100;
    forever #3125 clk_read = !clk_read;
  end

  // STIMULUS
  // Most addresses stay in a small window, so that reads often follow a write closely.
  function automatic logic [6:0] pick_address();
    return ($urandom % 4 == 0) ? 7'($urandom) : 7'(8 + $urandom % 6);
  endfunction

  function automatic logic [35:0] pick_data();
    case ($urandom % 6)
      0:       return '0;
      1:       return '1;
      2:       return 36'h5_5555_5555;
      default: return {4'($urandom), 32'($urandom)};
    endcase
  endfunction

  // Every address is written once before the random traffic starts.
  int filled = 0;

  always @(posedge clk_write) begin
    if (filled < 128) begin
      write         <= 1'b1;
      write_address <= 7'(filled);
      filled        <= filled + 1;
    end else begin
      write         <= ($urandom % 3) != 0;
      write_address <= pick_address();
    end
    write_data <= pick_data();
  end

  // COMPARISON
  // The words start to be compared once every address has been written.
  int reads = 0;
  int compared = 0;
  int errors = 0;

  always @(posedge clk_read) begin
    read_address <= pick_address();
    reads <= reads + 1;
    #1000;
    if (reads > 400) begin
      compared++;
      if (rtl_word !== gate_word) begin
        errors++;
        if (errors <= 5) $display("ERROR read %0d: RTL %h netlist %h", reads, rtl_word, gate_word);
      end
    end
    if (reads == READS) begin
      $display("compared %0d reads, %0d differ", compared, errors);
      if (errors == 0) $display("PASS");
      else $display("FAIL");
      $finish;
    end
  end

endmodule
