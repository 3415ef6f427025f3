// Testbench of pair matching against model vectors at one crossing every three ticks.
module tb_ofu_match;
  import ofu_pkg::*;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  // DUT
  logic              rst;
  logic              in_strobe;
  logic [11:0][23:0] candidates;
  logic [11:0][23:0] candidates_played;
  logic [6:0]        phi_window;
  logic [4:0]        eta_window;
  logic              out_strobe;
  logic [3:0]        pair_valid;
  logic [3:0][79:0]  pair_features;
  logic [3:0][3:0]   pair_region;
  logic [3:0][2:0]   pair_barrel;
  logic [3:0][2:0]   pair_endcap;
  logic [11:0]       used;
  logic [11:0][23:0] candidates_out;
  logic [4:0]        out_strobe_copy;

  ofu_match dut (.*);

  // VECTORS
  typedef struct packed {
    logic [11:0][23:0] candidates;
    logic [6:0]        phi_window;
    logic [4:0]        eta_window;
    logic [3:0]        pair_valid;
    logic [3:0][79:0]  pair_features;
    logic [3:0][3:0]   pair_region;
    logic [3:0][2:0]   pair_barrel;
    logic [3:0][2:0]   pair_endcap;
    logic [11:0]       used;
  } crossing_t;

  crossing_t crossings [$];
  int        errors = 0;

  task automatic read_vectors(input string path);
    int file, code;
    string line;
    logic [287:0] line_candidates;
    logic [6:0]   line_phi_window;
    logic [4:0]   line_eta_window;
    logic [3:0]   line_valid;
    logic [319:0] line_features;
    logic [15:0]  line_region;
    logic [11:0]  line_barrel, line_endcap, line_used;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL cannot open vector file %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() <= 1) continue;
      code = $sscanf(line, "%h %h %h %h %h %h %h %h %h", line_candidates, line_phi_window, line_eta_window,
                     line_valid, line_features, line_region, line_barrel, line_endcap, line_used);
      if (code != 9) $fatal(1, "FAIL unparsed line %0d of %s: %s", crossings.size() + 1, path, line);
      crossings.push_back({line_candidates, line_phi_window, line_eta_window, line_valid, line_features,
                           line_region, line_barrel, line_endcap, line_used});
    end
    $fclose(file);
    if (crossings.size() == 0) $fatal(1, "FAIL no vectors in %s", path);
  endtask

  // CHECKS
  task automatic check_output(input int index, input int tick, input int expected_tick);
    crossing_t c = crossings[index];
    if (tick != expected_tick) begin
      $display("FAIL crossing %0d: out_strobe at tick %0d, expected %0d", index, tick, expected_tick);
      errors++;
    end
    if (pair_valid !== c.pair_valid || pair_barrel !== c.pair_barrel || pair_endcap !== c.pair_endcap
        || used !== c.used) begin
      $display("FAIL crossing %0d: valid %h barrel %h endcap %h used %h, expected %h %h %h %h", index,
               pair_valid, pair_barrel, pair_endcap, used, c.pair_valid, c.pair_barrel, c.pair_endcap, c.used);
      errors++;
    end
    for (int k = 0; k < 4; k++) begin
      if (pair_features[k] !== c.pair_features[k] || pair_region[k] !== c.pair_region[k]) begin
        $display("FAIL crossing %0d slot %0d: features %h region %h, expected %h %h", index, k,
                 pair_features[k], pair_region[k], c.pair_features[k], c.pair_region[k]);
        errors++;
      end
    end
    if (candidates_out !== c.candidates) begin
      $display("FAIL crossing %0d: candidates_out %h, expected %h", index, candidates_out, c.candidates);
      errors++;
    end
    if (errors > 20) $fatal(1, "FAIL too many errors");
  endtask

  // TRAFFIC
  // The value driven before rising edge t is sampled at tick t. Crossings have
  // a strobe every three ticks, and their outputs are due MATCH_LATENCY ticks
  // later. With +mid_reset, rst is held for RESET_TICKS ticks from the second
  // tick of crossing RESET_AT - 1. A strobe inside the reset is ignored, results
  // not out before the reset are dropped, and crossing RESET_AT has its strobe
  // on the first tick after the reset.
  // Both candidate inputs carry random words on every tick without a strobe,
  // because matching must read them on the strobe tick only. With +split, the
  // links of crossing n whose bit is set in n mod 16 come on candidates_played
  // and the others on candidates, the other input being zero, as from the
  // link and playback registers of the top level.
  localparam int RESET_TICKS = 5;

  task automatic drive_candidates(input logic [11:0][23:0] values, input int n);
    logic [3:0] split;
    split = $test$plusargs("split") ? 4'(n) : 4'b0000;
    for (int i = 0; i < 12; i++) begin
      int link;
      link = i < 6 ? i / 3 : 2 + (i - 6) / 3;
      candidates[i]        = split[link] ? 24'd0 : values[i];
      candidates_played[i] = split[link] ? values[i] : 24'd0;
    end
  endtask

  task automatic run_traffic();
    int total = crossings.size();
    int reset_at = total;
    int reset_first = 32'h3fff_ffff;
    int strobe_of [int];
    int due [int];
    int last_tick = 0;
    int outputs = 0;
    int hold_left = 0;
    logic [3:0]       held_valid;
    logic [3:0][79:0] held_features;
    logic [11:0]      held_used;

    // Schedule
    if ($test$plusargs("mid_reset")) begin
      reset_at = total / 2;
      reset_first = 3 * (reset_at - 1) + 1;
    end
    for (int n = 0; n < total; n++) begin
      int strobe;
      strobe = n < reset_at ? 3 * n : reset_first + RESET_TICKS + 3 * (n - reset_at);
      strobe_of[strobe] = n;
      if (n >= reset_at || strobe + MATCH_LATENCY <= reset_first) due[strobe + MATCH_LATENCY] = n;
      last_tick = strobe + MATCH_LATENCY + 12;
    end

    for (int t = 0; t <= last_tick; t++) begin
      bit in_reset;
      in_reset = t >= reset_first && t < reset_first + RESET_TICKS;
      @(negedge clk);

      // The copies of the output strobe equal it on every tick.
      if (out_strobe_copy !== {5{out_strobe}}) begin
        $display("FAIL out_strobe_copy %b with out_strobe %b at tick %0d", out_strobe_copy, out_strobe, t);
        errors++;
      end

      // Output side, where the reset clears the outputs from tick reset_first + 1
      if (t > reset_first && t <= reset_first + RESET_TICKS) hold_left = 0;
      if (out_strobe === 1'b1) begin
        if (!due.exists(t)) begin
          $display("FAIL out_strobe at tick %0d without a crossing due", t);
          errors++;
        end else begin
          check_output(due[t], t, t);
          held_valid    = pair_valid;
          held_features = pair_features;
          held_used     = used;
          hold_left = 2;
          outputs++;
        end
      end else if (out_strobe !== 1'b0) begin
        $display("FAIL out_strobe unknown at tick %0d", t);
        errors++;
      end else if (due.exists(t)) begin
        $display("FAIL crossing %0d: no out_strobe at tick %0d", due[t], t);
        errors++;
      end else if (hold_left > 0) begin
        if (pair_valid !== held_valid || pair_features !== held_features || used !== held_used) begin
          $display("FAIL outputs changed %0d ticks after out_strobe at tick %0d", 3 - hold_left, t);
          errors++;
        end
        hold_left--;
      end

      // Input side
      rst = in_reset;
      in_strobe = 1'b0;
      for (int i = 0; i < 12; i++) begin
        candidates[i]        = 24'($urandom);
        candidates_played[i] = 24'($urandom);
      end
      if (strobe_of.exists(t)) begin
        in_strobe  = 1'b1;
        drive_candidates(crossings[strobe_of[t]].candidates, strobe_of[t]);
        phi_window = crossings[strobe_of[t]].phi_window;
        eta_window = crossings[strobe_of[t]].eta_window;
      end else if (t == reset_first + 2) begin
        in_strobe  = 1'b1;
        drive_candidates(crossings[0].candidates, 0);
      end else if (t % 3 == 0 && t > 3 * total) begin
        phi_window = 7'd127;
        eta_window = 5'd31;
      end
    end
    if (outputs != due.size()) begin
      $display("FAIL %0d of %0d crossings came out", outputs, due.size());
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    string vectors;
    rst        = 1'b1;
    in_strobe  = 1'b0;
    candidates = '0;
    candidates_played = '0;
    phi_window = PHI_WINDOW_DEFAULT;
    eta_window = ETA_WINDOW_DEFAULT;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "FAIL missing +vectors=");
    read_vectors(vectors);
    run_traffic();
    if (errors != 0) begin
      $display("FAIL tb_ofu_match: %0d errors in %0d crossings", errors, crossings.size());
      $fatal(1);
    end
    if ($test$plusargs("mid_reset")) $display("PASS tb_ofu_match: %0d crossings, reset in mid-traffic", crossings.size());
    else if ($test$plusargs("split")) $display("PASS tb_ofu_match: %0d crossings, links split between the inputs", crossings.size());
    else $display("PASS tb_ofu_match: %0d crossings", crossings.size());
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "FAIL time-out");
  end

endmodule
