// Start-up, restart and clock-loss testbench of the trigger clocking and the clk_sys phase check.
module tb_clock_start;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CROSSING_PS = 25000;
  localparam int TICK_PS     = 8333;
  localparam int SAMPLE_PS   = 2083;
  localparam int TAP_PS      = 25;
  localparam int TICK_TAPS   = 332;
  localparam int MARGINAL_PS = 75 * TAP_PS;

  // STIMULUS CONTROL
  int  skew_steps;
  int  restarts;
  int  skew_ps      = 1000;
  int  jitter_ps;
  int  expected_offset_ps;              // board default away from the true edge
  string marginal_starts = "none";      // none, every or some of the board starts
  bit  crossing_run = 1'b1;
  int  errors       = 0;

  // CLOCKS
  logic crossing_clk = 1'b0;
  logic crossing_ref = 1'b0;
  logic osc_clk      = 1'b0;

  always #20000 osc_clk = !osc_clk;

  always begin
    #(CROSSING_PS / 2);
    if (crossing_run) crossing_clk = !crossing_clk;
  end

  // The reference pair sees the crossing clock after the board skew, with jitter.
  always @(crossing_clk)
    crossing_ref <= #(skew_ps + $urandom_range(2 * jitter_ps) - jitter_ps) crossing_clk;

  // DESIGN UNDER TEST
  logic        pll_reset, eclk_stop, clkdiv_reset, clkdiv_align;
  logic        clk_edge_left, clk_edge_right, clk_sys, clk_host;
  logic        trigger_locked, host_locked;
  logic        heartbeat, phase_done, phase_lost, phase_corrected, phase_marginal, crossing_mark;
  logic [13:0] edge_ps;
  logic [13:0] expected_ps = 14'd4167;
  logic        trigger_reset_request = 1'b0;
  logic        rst_power, rst_host, trigger_reset, measure_reset, rst_measure;
  logic [2:0]  state;
  logic        trigger_running;
  logic [15:0] clock_loss_count, trigger_reset_count, start_failure_count;

  ofu_clocking u_clocking (
    .crossing_clk   (crossing_clk),
    .osc_clk        (osc_clk),
    .pll_reset      (pll_reset),
    .eclk_stop      (eclk_stop),
    .clkdiv_reset   (clkdiv_reset),
    .clkdiv_align   (clkdiv_align),
    .clk_edge_left  (clk_edge_left),
    .clk_edge_right (clk_edge_right),
    .clk_sys        (clk_sys),
    .clk_host       (clk_host),
    .trigger_locked (trigger_locked),
    .host_locked    (host_locked)
  );

  ofu_reset_control #(
    .POWER_ON_CYCLES        (16),
    .PLL_RESET_CYCLES       (16),
    .LOCK_STABLE_CYCLES     (64),
    .LOCK_TIMEOUT_CYCLES    (4096),
    .MEASURE_TIMEOUT_CYCLES (16384)
  ) u_control (
    .clk_host              (clk_host),
    .host_locked           (host_locked),
    .trigger_locked        (trigger_locked),
    .heartbeat             (heartbeat),
    .phase_done            (phase_done),
    .phase_lost            (phase_lost),
    .host_reset_request    (1'b0),
    .trigger_reset_request (trigger_reset_request),
    .rst_power             (rst_power),
    .rst_host              (rst_host),
    .trigger_reset         (trigger_reset),
    .measure_reset         (measure_reset),
    .pll_reset             (pll_reset),
    .eclk_stop             (eclk_stop),
    .clkdiv_reset          (clkdiv_reset),
    .state                 (state),
    .trigger_running       (trigger_running),
    .clock_loss_count      (clock_loss_count),
    .trigger_reset_count   (trigger_reset_count),
    .start_failure_count   (start_failure_count)
  );

  ofu_reset_sync u_measure_sync (.clk (clk_sys), .reset_in (measure_reset), .reset_out (rst_measure));

  ofu_phase_measure #(.OBSERVE_CROSSINGS (4)) u_measure (
    .clk_edge        (clk_edge_left),
    .clk_sys         (clk_sys),
    .rst_measure     (rst_measure),
    .reference_pad   (crossing_ref),
    .expected_ps     (expected_ps),
    .tolerance_ps    (12'd400),
    .clkdiv_align    (clkdiv_align),
    .phase_done      (phase_done),
    .phase_lost      (phase_lost),
    .phase_corrected (phase_corrected),
    .phase_marginal  (phase_marginal),
    .edge_ps         (edge_ps),
    .crossing_mark   (crossing_mark),
    .heartbeat       (heartbeat)
  );

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // MEASUREMENT OF THE CLK_SYS PHASE
  // Offset of the first clk_sys rising edge after a crossing-clock rising edge.
  realtime crossing_edge_time;
  int      sys_offset;

  always @(posedge crossing_clk) crossing_edge_time = $realtime;

  task automatic measure_offset(output int offset);
    @(posedge crossing_clk);
    @(posedge clk_sys);
    offset = int'($realtime - crossing_edge_time) % TICK_PS;
  endtask

  function automatic int circular(input int a, input int b, input int period);
    int d;
    d = ((a - b) % period + period) % period;
    return (d > period / 2) ? period - d : d;
  endfunction

  // CROSSING MARK
  // crossing_mark must be high in exactly one tick of three, the tick that holds the
  // reference edge. Edges within 200 ps of a clk_sys edge are skipped because jitter
  // moves them between ticks, and so is a skew changed after the start.
  realtime sys_edge_time;
  int      ticks_since_mark = 0;
  int      mark_checks      = 0;
  int      start_skew_ps;
  bit      mark_checking;

  always @(posedge trigger_running) start_skew_ps = skew_ps;

  assign mark_checking = trigger_running && phase_done && !phase_lost && skew_ps == start_skew_ps;

  always @(posedge clk_sys) begin
    sys_edge_time = $realtime;
    if (!mark_checking) begin
      ticks_since_mark = 0;
    end else if (crossing_mark) begin
      if (ticks_since_mark != 0 && ticks_since_mark != 3)
        fail($sformatf("crossing_mark %0d ticks after the previous one", ticks_since_mark));
      ticks_since_mark = 1;
    end else if (ticks_since_mark != 0) begin
      ticks_since_mark++;
    end
  end

  always @(posedge crossing_ref) begin
    if (mark_checking && $realtime - sys_edge_time > 200.0 && $realtime - sys_edge_time < TICK_PS - 200.0) begin
      mark_checks++;
      if (crossing_mark !== 1'b1)
        fail($sformatf("reference edge %0d ps into a tick without crossing_mark", int'($realtime - sys_edge_time)));
    end
  end

  // MARGINAL START
  // The flag is compared with the distance of the accepted position from the expected one,
  // on the circle of one tick in taps. Within one tap of the threshold either value passes,
  // because the expected position is rounded to taps. An expected position above the
  // register range has no documented distance, so that start is only counted.
  int      accepted_count = 0;
  int      checked_count  = 0;
  int      accepted_ps;
  int      accepted_expected_ps;
  bit      accepted_marginal;
  int      distance_ps;
  int      clear_count    = 0;
  int      marginal_count = 0;
  int      boundary_count = 0;
  int      outside_count  = 0;
  int      flagged_count  = 0;

  always @(posedge phase_done) begin
    #1;
    accepted_ps          = int'(edge_ps);
    accepted_expected_ps = int'(expected_ps);
    accepted_marginal    = phase_marginal;
    accepted_count++;
  end

  task automatic check_marginal(input string what, input bit board_start);
    if (accepted_count != checked_count + 1) begin
      fail($sformatf("%s: %0d accepted scans since the last start", what, accepted_count - checked_count));
    end
    checked_count = accepted_count;
    distance_ps   = circular(accepted_ps, accepted_expected_ps, TICK_TAPS * TAP_PS);

    if (accepted_expected_ps <= TICK_TAPS * TAP_PS) begin
      if (distance_ps >= MARGINAL_PS + TAP_PS && !accepted_marginal)
        fail($sformatf("%s: accepted %0d ps from the expected position and not marked marginal", what, distance_ps));
      if (distance_ps <= MARGINAL_PS - TAP_PS && accepted_marginal)
        fail($sformatf("%s: accepted %0d ps from the expected position and marked marginal", what, distance_ps));
    end
    if (!board_start) return;

    if (accepted_expected_ps > TICK_TAPS * TAP_PS)  outside_count++;
    else if (distance_ps >= MARGINAL_PS + TAP_PS)   marginal_count++;
    else if (distance_ps <= MARGINAL_PS - TAP_PS)   clear_count++;
    else                                            boundary_count++;
    if (accepted_marginal) flagged_count++;

    if ((marginal_starts == "none" && accepted_marginal) || (marginal_starts == "every" && !accepted_marginal)) begin
      fail($sformatf("%s: marginal flag %0d where every board start should read %0d (%0d ps from the expected position)",
                     what, accepted_marginal, marginal_starts == "every", distance_ps));
    end
  endtask

  // RESTART
  task automatic wait_running(input string what);
    realtime start;
    start = $realtime;
    while (!trigger_running) begin
      @(posedge clk_host);
      if ($realtime - start > 400_000_000.0) begin
        fail($sformatf("%s: no restart within 400 us (state %0d)", what, state));
        return;
      end
    end
  endtask

  // A random wait decorrelates the edge clock restart from the crossing clock.
  task automatic restart(input int start_edge, output int offset, output bit corrected);
    u_clocking.u_clkdiv_left.start_edge = start_edge;
    #($urandom_range(25000));
    @(posedge clk_host);
    trigger_reset_request <= 1'b1;
    @(posedge clk_host);
    trigger_reset_request <= 1'b0;
    wait (!trigger_running);
    wait_running("restart");
    corrected = phase_corrected;
    if (!phase_done || phase_lost) begin
      fail("phase check not passed after restart");
    end
    check_marginal($sformatf("skew %0d ps restart", skew_ps), 1'b1);
    repeat (3) measure_offset(offset);
  endtask

  always @(posedge clk_sys)
    if (u_measure.state == 4'd12 && $test$plusargs("trace"))
      $display("%0t scan: first index %0d lowest %0d index change %0d error %0d position %0d tick position %0d",
               $realtime, u_measure.first_index, u_measure.bound_offset, u_measure.index_changed,
               u_measure.scan_error, u_measure.position, u_measure.tick_position);

  // SEQUENCE
  int calibration;
  int first_offset;
  int offset;
  bit corrected;
  int corrected_count = 0;
  int direct_count    = 0;
  int loss_before;

  initial begin
    if (!$value$plusargs("skew_steps=%d", skew_steps)) skew_steps = 4;
    if (!$value$plusargs("restarts=%d", restarts)) restarts = 2;
    if (!$value$plusargs("jitter_ps=%d", jitter_ps)) jitter_ps = 50;
    if (!$value$plusargs("expected_offset_ps=%d", expected_offset_ps)) expected_offset_ps = 0;
    void'($value$plusargs("marginal_starts=%s", marginal_starts));
    if (!(marginal_starts inside {"none", "every", "some"})) $fatal(1, "FAIL tb_clock_start: marginal_starts=%s", marginal_starts);

    wait_running("power-on start");
    check_marginal("power-on start", 1'b0);
    calibration = (int'(edge_ps) - skew_ps + CROSSING_PS) % TICK_PS;
    $display("power-on start: edge at %0d ps, calibration %0d ps", edge_ps, calibration);

    // The expected position is set to where the board places the edge for each skew,
    // as the board default would be, and every restart must give one clk_sys phase.
    for (int step = 0; step < skew_steps; step++) begin
      skew_ps     = 200 + step * TICK_PS / skew_steps;
      expected_ps = 14'((skew_ps + calibration + expected_offset_ps) % TICK_PS);
      for (int run = 0; run < restarts; run++) begin
        restart(run % 2, offset, corrected);
        if (corrected) corrected_count++;
        else           direct_count++;
        if (circular(int'(edge_ps), int'(expected_ps), TICK_PS) > SAMPLE_PS + 200) begin
          fail($sformatf("skew %0d ps: edge at %0d ps, expected %0d ps", skew_ps, edge_ps, expected_ps));
        end
        if (run == 0) first_offset = offset;
        else if (circular(offset, first_offset, TICK_PS) > 150) begin
          fail($sformatf("skew %0d ps: clk_sys offset %0d ps after restart %0d, %0d ps after the first",
                 skew_ps, offset, run, first_offset));
        end
        $display("skew %5d ps  start edge %0d  corrected %0d  edge %5d ps  clk_sys offset %5d ps  distance %4d ps  marginal %0d",
                 skew_ps, run % 2, corrected, edge_ps, offset, distance_ps, accepted_marginal);
      end
    end

    // CLOCK LOSS AND RELOCK
    loss_before  = clock_loss_count;
    crossing_run = 1'b0;
    #5_000_000;
    crossing_run = 1'b1;
    wait_running("relock");
    check_marginal("relock", 1'b1);
    repeat (3) measure_offset(offset);
    $display("relock: clock losses %0d, clk_sys offset %0d ps", clock_loss_count - loss_before, offset);
    if (clock_loss_count == loss_before) begin
      fail("crossing-clock stop was not seen as a clock loss");
    end
    if (circular(offset, first_offset, TICK_PS) > 150) begin
      fail($sformatf("relock gave clk_sys offset %0d ps, before the loss %0d ps", offset, first_offset));
    end

    if (corrected_count == 0 || direct_count == 0) begin
      fail($sformatf("only one CLKDIVF start phase was seen (%0d corrected, %0d direct)", corrected_count, direct_count));
    end
    if (mark_checks == 0) fail("crossing_mark was never checked");
    $display("board starts: %0d clear of the threshold, %0d marginal, %0d within a tap of the threshold, %0d above the register range, %0d flagged",
             clear_count, marginal_count, boundary_count, outside_count, flagged_count);
    if (marginal_starts != "none" && marginal_count == 0) fail("no start was accepted as marginal");
    if (marginal_starts == "some" && clear_count == 0) fail("no start was accepted clear of the threshold");
    if (start_failure_count != 0) begin
      fail($sformatf("%0d start failures", start_failure_count));
    end

    if (errors != 0) $fatal(1, "FAIL tb_clock_start: %0d errors", errors);
    $display("PASS tb_clock_start");
    $finish;
  end

  initial begin
    repeat (1000) #1_000_000_000;
    $fatal(1, "FAIL tb_clock_start: time-out");
  end

endmodule
