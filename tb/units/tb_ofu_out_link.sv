// Testbench of the output link, deserializing the ODDRX2F pins against model frames.
module tb_ofu_out_link #(
  parameter int ORBIT = 60
);
  import ofu_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS
  // clk_sys is clk_edge divided by two, with its rising edge on a rising
  // clk_edge edge as from CLKDIVF. One bit lasts half a clk_edge period.
  localparam int BIT_PS = 2083;
  localparam int SYS_PS = 4 * BIT_PS;

  logic clk_edge = 1'b0;
  logic clk_sys = 1'b0;
  always #(BIT_PS) clk_edge = ~clk_edge;
  always @(posedge clk_edge) clk_sys <= ~clk_sys;

  // The first bit of a frame is on the pins from the second rising clk_sys
  // edge after the edge that samples in_strobe, which is the third tick of
  // the stage as the specification counts it.
  localparam int FIRST_BIT_EDGES = 2;

  // DUT
  logic             rst_sys;
  logic [1:0]       phase;
  logic             in_strobe;
  logic [3:0][31:0] muons;
  logic [11:0]      bunch;
  logic             timing_valid;
  logic             path_valid;
  logic [11:0]      lane_pad;
  logic             sent_strobe;
  logic [143:0]     sent_frame;
  logic [11:0]      sent_bunch;

  ofu_out_link #(.ORBIT(ORBIT)) dut (.*);

  // VECTORS
  typedef struct packed {
    logic [11:0]  bunch;
    logic         timing_valid;
    logic         path_valid;
    logic [127:0] muons;
    logic [143:0] frame;
  } crossing_t;

  crossing_t crossings [$];
  int        errors = 0;

  task automatic read_vectors(input string path);
    int file, code;
    string line;
    logic [11:0]  line_bunch;
    logic         line_timing, line_path;
    logic [127:0] line_muons;
    logic [143:0] line_frame;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL cannot open vector file %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() <= 1) continue;
      code = $sscanf(line, "%h %h %h %h %h", line_bunch, line_timing, line_path, line_muons, line_frame);
      if (code != 5) $fatal(1, "FAIL unparsed line %0d of %s: %s", crossings.size() + 1, path, line);
      crossings.push_back({line_bunch, line_timing, line_path, line_muons, line_frame});
    end
    $fclose(file);
    if (crossings.size() == 0) $fatal(1, "FAIL no vectors in %s", path);
  endtask

  // PIN SAMPLER
  // Each lane is sampled in the middle of every bit, and the sample is stored
  // under the index of the bit's starting clk_edge edge.
  logic [11:0] samples [longint];

  always @(clk_edge) begin
    longint index;
    index = longint'($time) / BIT_PS;
    #(BIT_PS / 2);
    samples[index] = lane_pad;
  end

  // FRAME CHECK
  // Lane l carries frame bits 12l+11 down to 12l, most significant bit first.
  // strobe_times holds the clk_sys edge that samples the strobe of each
  // checked crossing.
  longint strobe_times [int];

  task automatic check_frames();
    foreach (strobe_times[n]) begin
      longint first;
      logic [143:0] frame;
      first = (strobe_times[n] + FIRST_BIT_EDGES * SYS_PS) / BIT_PS;
      frame = '0;
      if ((strobe_times[n] + FIRST_BIT_EDGES * SYS_PS) % BIT_PS != 0)
        $fatal(1, "FAIL strobe edge off the bit grid");
      for (int b = 0; b < 12; b++) begin
        if (!samples.exists(first + b)) $fatal(1, "FAIL no pin sample for crossing %0d bit %0d", n, b);
        for (int lane = 0; lane < 12; lane++) frame[12 * lane + 11 - b] = samples[first + b][lane];
      end
      if (frame !== crossings[n].frame) begin
        $display("FAIL crossing %0d (bunch %0d timing_valid %b path_valid %b): frame %h, expected %h", n,
                 crossings[n].bunch, crossings[n].timing_valid, crossings[n].path_valid, frame,
                 crossings[n].frame);
        errors++;
        if (errors > 20) $fatal(1, "FAIL too many errors");
      end
    end
  endtask

  // SENT FRAME
  // The frame reported for the readout and the spy must be the frame on the pins, which the
  // vectors give, with the bunch of its crossing.
  int strobe_index = -1;
  int load_index = -1;
  int sent_index = -1;
  int sent_checked = 0;

  always @(posedge clk_sys) begin
    if (phase == 2'd0) load_index <= in_strobe ? strobe_index : -1;
    if (phase == 2'd1) sent_index <= load_index;
    if (sent_strobe && sent_index >= 0) begin
      sent_checked++;
      if (sent_frame !== crossings[sent_index].frame || sent_bunch !== crossings[sent_index].bunch) begin
        $display("FAIL crossing %0d: sent frame %h bunch %0d, expected %h bunch %0d", sent_index, sent_frame,
                 sent_bunch, crossings[sent_index].frame, crossings[sent_index].bunch);
        errors++;
      end
    end
  end

  // TRAFFIC
  // Crossing n has its strobe on a phase-0 tick, and bunch and muons are held
  // for its three ticks. With +mid_reset, rst_sys is held for RESET_TICKS ticks
  // from the second tick of crossing RESET_AT - 1, and the tick phase restarts
  // with crossing RESET_AT on the first tick after the reset. Frames that are
  // still on the pins when the reset starts are not checked.
  localparam int RESET_TICKS = 5;

  initial begin
    string vectors;
    int    total;
    int    reset_at;
    int    reset_first;
    int    phase_start;
    int    strobe_of [int];
    int    last_tick;
    int    n;
    rst_sys      = 1'b1;
    phase        = 2'd0;
    in_strobe    = 1'b0;
    muons        = '0;
    bunch        = '0;
    timing_valid = 1'b0;
    path_valid   = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "FAIL missing +vectors=");
    read_vectors(vectors);
    repeat (6) @(negedge clk_sys);
    rst_sys = 1'b0;
    repeat (2) @(negedge clk_sys);

    // Schedule
    total = crossings.size();
    reset_at = total;
    reset_first = 32'h3fff_ffff;
    if ($test$plusargs("mid_reset")) begin
      reset_at = total / 2;
      reset_first = 3 * (reset_at - 1) + 1;
    end
    for (int k = 0; k < total; k++)
      strobe_of[k < reset_at ? 3 * k : reset_first + RESET_TICKS + 3 * (k - reset_at)] = k;
    last_tick = 3 * total + RESET_TICKS + 12;

    // The value driven here is sampled at tick t, half a period later.
    for (int t = 0; t < last_tick; t++) begin
      rst_sys = t >= reset_first && t < reset_first + RESET_TICKS;
      phase_start = t >= reset_first + RESET_TICKS ? reset_first + RESET_TICKS : 0;
      phase = 2'((t - phase_start) % 3);
      in_strobe = 1'b0;
      if (strobe_of.exists(t)) begin
        n = strobe_of[t];
        strobe_index = n;
        in_strobe    = 1'b1;
        bunch        = crossings[n].bunch;
        muons        = crossings[n].muons;
        timing_valid = crossings[n].timing_valid;
        path_valid   = crossings[n].path_valid;
        if (n >= reset_at || t + 6 <= reset_first) strobe_times[n] = longint'($time) + SYS_PS / 2;
      end else if (t == reset_first + 3) begin
        strobe_index = -1;
        in_strobe = 1'b1;
      end
      @(negedge clk_sys);
    end

    check_frames();
    if (sent_checked < total / 2) begin
      $display("FAIL only %0d sent frames checked", sent_checked);
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL tb_ofu_out_link: %0d errors in %0d crossings", errors, total);
      $fatal(1);
    end
    $display("PASS tb_ofu_out_link: %0d crossings, %0d checked on the pins, %0d sent frames checked, orbit %0d", total,
             strobe_times.size(), sent_checked, ORBIT);
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL time-out");
  end

endmodule
