// Random traffic into the block RAM probe and its netlist, compared after every clock edge.
`timescale 1ps/1ps

module tb_dp16kd;

  localparam int CYCLES = 20000;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        write = 1'b0;
  logic        write_pair = 1'b0;
  logic        read_enable = 1'b0;
  logic        read_clear = 1'b0;
  logic [10:0] write_address = '0;
  logic [10:0] read_address = '0;
  logic [53:0] write_data = '0;

  typedef struct packed {
    logic [35:0] weight;
    logic [31:0] buffer;
    logic [53:0] play_host;
    logic [53:0] play_sys;
    logic [53:0] spy;
    logic [17:0] trace;
    logic [8:0]  fifo;
  } outputs_t;

  outputs_t rtl_out, gate_out;

  dp16kd_probe rtl (
    .clk_a, .clk_b, .write, .write_pair, .read_enable, .read_clear, .write_address, .read_address,
    .write_data,
    .weight_data    (rtl_out.weight),
    .buffer_data    (rtl_out.buffer),
    .play_host_data (rtl_out.play_host),
    .play_sys_data  (rtl_out.play_sys),
    .spy_data       (rtl_out.spy),
    .trace_data     (rtl_out.trace),
    .fifo_data      (rtl_out.fifo)
  );

  dp16kd_probe_gate gate (
    .clk_a, .clk_b, .write, .write_pair, .read_enable, .read_clear, .write_address, .read_address,
    .write_data,
    .weight_data    (gate_out.weight),
    .buffer_data    (gate_out.buffer),
    .play_host_data (gate_out.play_host),
    .play_sys_data  (gate_out.play_sys),
    .spy_data       (gate_out.spy),
    .trace_data     (gate_out.trace),
    .fifo_data      (gate_out.fifo)
  );

  // CLOCKS
  // Periods of 10 ns and 14 ns with a 1 ps offset never put the two edges at one instant.
  always #5000 clk_a = !clk_a;

  initial begin
    #1;
    forever #7000 clk_b = !clk_b;
  end

  // STIMULUS
  // Half of the addresses fall in the first 32 words, so that reads find written data.
  function automatic logic [10:0] address();
    return ($urandom % 2) ? 11'($urandom % 32) : 11'($urandom);
  endfunction

  int mismatches = 0;
  int compared = 0;
  int nonzero [7];

  task automatic compare(input string edge_name);
    compared++;
    if (rtl_out.weight != 0) nonzero[0]++;
    if (rtl_out.buffer != 0) nonzero[1]++;
    if (rtl_out.play_host != 0) nonzero[2]++;
    if (rtl_out.play_sys != 0) nonzero[3]++;
    if (rtl_out.spy != 0) nonzero[4]++;
    if (rtl_out.trace != 0) nonzero[5]++;
    if (rtl_out.fifo != 0) nonzero[6]++;
    if (gate_out !== rtl_out) begin
      mismatches++;
      if (mismatches <= 5)
        $display("ERROR [%0t] after %s: RTL %h, netlist %h", $time, edge_name, rtl_out, gate_out);
    end
  endtask

  always @(negedge clk_a) begin
    compare("clk_a");
    write         = ($urandom % 3) == 0;
    write_pair    = ($urandom % 3) == 0;
    read_enable   = ($urandom % 2) == 0;
    read_clear    = ($urandom % 8) == 0;
    write_address = address();
    write_data    = {$urandom, $urandom};
    read_address  = address();
    // The request buffer has no read-during-write rule, so it never reads the row being written.
    if (read_address[8:0] == write_address[8:0]) read_address[0] = !read_address[0];
  end

  always @(negedge clk_b) compare("clk_b");

  initial begin
    for (int i = 0; i < 7; i++) nonzero[i] = 0;
    repeat (CYCLES) @(posedge clk_a);
    $display("compared %0d, mismatches %0d, nonzero reads %0d %0d %0d %0d %0d %0d %0d", compared, mismatches,
             nonzero[0], nonzero[1], nonzero[2], nonzero[3], nonzero[4], nonzero[5], nonzero[6]);
    for (int i = 0; i < 7; i++)
      if (nonzero[i] < CYCLES / 100) begin
        $display("ERROR output %0d read data too rarely to be checked", i);
        mismatches++;
      end
    if (mismatches != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
