// Link receiver testbench with a sender whose edges leave an eye of EYE_PS, for lock and relock over the lane phase.
module tb_ofu_link_eye #(
  parameter int ORBIT           = 60,
  parameter int EYE_PS          = 843,    // open eye of the input link budget
  parameter int PHASES          = 24,     // lane phases over one unit interval
  parameter int CHECK_CROSSINGS = 300,
  parameter int EMPTY_PERCENT   = 0,      // share of empty (zero) candidates in data frames
  parameter int SEED            = 1
);

  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS
  localparam int BIT_PS = 2083;
  localparam int SYS_PS = 4 * BIT_PS;

  logic clk_edge = 1'b0;
  logic clk_sys = 1'b0;
  always #(BIT_PS) clk_edge = ~clk_edge;
  always @(posedge clk_edge) clk_sys <= ~clk_sys;

  // DUT
  logic        rst_sys;
  logic [6:0]  lane_pad;
  logic [1:0]  phase;
  logic        read_strobe;
  logic [11:0] read_bunch;
  logic        mask_force;
  logic [15:0] error_threshold;
  logic        frame_strobe;
  logic [83:0] frame;
  logic        frame_ok;
  logic        locked;
  logic [6:0]  lane_locked;
  logic        masked;
  logic [7:0]  margin;
  logic        crc_error, bunch_error, missing_frame;

  ofu_link_rx #(.ORBIT(ORBIT)) dut (.*);

  // TICKS
  // Tick t is the rising clk_sys edge at start_ps + t * SYS_PS. Inputs driven after the
  // falling edge before it are sampled there.
  longint start_ps = -1;

  function automatic longint now_tick();
    return (longint'($time) - start_ps + SYS_PS / 2) / SYS_PS;
  endfunction

  function automatic longint current_crossing();
    return now_tick() / 3;
  endfunction

  task automatic ticks(input int count);
    repeat (count) @(negedge clk_sys);
  endtask

  task automatic until_tick(input longint t);
    do @(negedge clk_sys); while (now_tick() < t);
  endtask

  // FRAMES
  localparam logic [11:0] SYNC_WORD = 12'hF34;
  localparam longint      NEVER     = 64'h7fff_ffff_ffff;

  longint run_start = 0;              // sender crossing with bunch 0, idle before it

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [7:0] crc8(input logic [75:0] data);
    logic [7:0] remainder;
    remainder = 8'hFF;
    for (int i = 75; i >= 0; i--)
      remainder = {remainder[6:0], 1'b0} ^ ((remainder[7] ^ data[i]) ? 8'h2F : 8'h00);
    return remainder;
  endfunction

  function automatic logic [11:0] bunch_of(input longint c);
    longint offset;
    offset = c - run_start;
    return 12'(((offset % ORBIT) + ORBIT) % ORBIT);
  endfunction

  function automatic longint next_orbit(input longint c);
    while (bunch_of(c) != 12'd0) c++;
    return c;
  endfunction

  function automatic logic [83:0] sent_frame(input longint c);
    logic [11:0] bunch;
    logic [63:0] low, high, empty;
    logic [75:0] data;
    if (c < run_start) return {7{SYNC_WORD}};
    bunch = bunch_of(c);
    if (bunch == 12'(ORBIT - 1)) return {7{SYNC_WORD}};
    low  = mix({32'(SEED), 32'(2 * c)});
    high = mix({32'(SEED), 32'(2 * c + 1)});
    data = {bunch[3:0], high[7:0], low};
    empty = mix({32'(SEED) ^ 32'h0000_e000, 32'(c)});
    for (int k = 0; k < 3; k++)
      if (int'(empty[16 * k +: 16]) % 100 < EMPTY_PERCENT) data[24 * k +: 24] = '0;
    return {crc8(data), data};
  endfunction

  // SENDER
  // Bit k of lane l has its nominal edge at start_ps + k * BIT_PS plus the link phase, the lane
  // skew and the drift. Every edge is moved by its own draw, uniform over BIT_PS - eye_ps around
  // that point. The window stands for the sender jitter, the cable's intersymbol interference
  // and crosstalk, the clk_edge jitter and the IDDRX2F setup and hold, which the primitive
  // models leave out, so a sample closer than eye_ps / 2 to a nominal edge may take either bit.
  // At phase 0 the nominal edges fall on the clk_edge edges, which is the nominal phase of the
  // link with the DELAYF at tap 0.
  localparam int DRIFT_CROSSINGS = 160;     // triangle period

  int     eye_ps = EYE_PS;
  int     phase_ps = 0;
  int     lane_skew_ps [7] = '{0, 1900, 700, 3000, 250, 2400, 1300};
  int     drift_ps = 100;                   // triangle amplitude
  bit     flipped [longint];                // crossings sent with frame bit 5 inverted
  longint silence_first = NEVER;            // crossings on which every lane is held low
  longint silence_last = -1;

  function automatic longint drift(input longint c);
    longint position;
    position = c % DRIFT_CROSSINGS;
    if (2 * position < DRIFT_CROSSINGS) return -drift_ps + 4 * drift_ps * position / DRIFT_CROSSINGS;
    return 3 * drift_ps - 4 * drift_ps * position / DRIFT_CROSSINGS;
  endfunction

  for (genvar l = 0; l < 7; l++) begin : senders
    logic pad = 1'b0;
    assign lane_pad[l] = pad;

    initial begin
      logic [83:0] word;
      longint      edge_ps, c;
      int          spread_ps;
      wait (start_ps >= 0);
      for (longint k = 0; ; k++) begin
        c = k / 12;
        spread_ps = BIT_PS - eye_ps;
        edge_ps = start_ps + k * BIT_PS + phase_ps + lane_skew_ps[l] + drift(c) - spread_ps / 2;
        if (spread_ps > 0) edge_ps += longint'($urandom_range(spread_ps, 0));
        if (edge_ps > longint'($time)) #(edge_ps - longint'($time));
        word = sent_frame(c);
        if (flipped.exists(c)) word[5] = ~word[5];
        pad = (c >= silence_first && c <= silence_last) ? 1'b0 : word[12 * l + 11 - int'(k % 12)];
      end
    end
  end

  // READS
  // Sender crossing c is read on tick 3c + READ_TICKS with its bunch, the read point of the
  // latency budget for a link at the nominal phase.
  localparam int READ_TICKS = 9;

  typedef struct {
    longint crossing;
    longint tick;
  } read_t;

  read_t  pending [$];
  longint check_first = NEVER;
  longint check_good = NEVER;      // reads before it may be without frame_ok, never with an event
  longint check_last = -1;

  always @(negedge clk_sys) begin
    if (start_ps >= 0) begin
      longint now;
      now = now_tick();
      phase = 2'(now % 3);
      read_strobe = 1'b0;
      if (now >= READ_TICKS && (now - READ_TICKS) % 3 == 0) begin
        read_t r;
        r.crossing  = (now - READ_TICKS) / 3;
        r.tick      = now;
        read_strobe = 1'b1;
        read_bunch  = bunch_of(r.crossing);
        if (!rst_sys) pending.push_back(r);
      end
    end
  end

  // RESULTS
  // A checked read is good with frame_ok, no event and the frame that was sent, or a zero
  // frame for a sync frame. Before check_good it is also good with frame_ok low, a zero frame
  // and no event, as on a link that is locked but not yet running.
  int judged, good, crc_count, bunch_count, missing_count, quiet_count, wrong_count, stray_count;
  int lock_losses;
  longint first_fault;             // bunch of the first read that is not good, or -1
  bit was_locked = 1'b0;
  bit lock_fell = 1'b0;
  longint fell_tick = 0;

  function automatic void clear_counts();
    judged        = 0;
    good          = 0;
    crc_count     = 0;
    bunch_count   = 0;
    missing_count = 0;
    quiet_count   = 0;
    wrong_count   = 0;
    stray_count   = 0;
    lock_losses   = 0;
    first_fault   = -1;
  endfunction

  function automatic void judge(input read_t r, input longint now);
    logic [83:0] expected;
    logic [2:0]  pulses;
    bit          early;
    expected = bunch_of(r.crossing) == 12'(ORBIT - 1) ? 84'd0 : sent_frame(r.crossing);
    pulses = {missing_frame, bunch_error, crc_error};
    early = r.crossing < check_good;
    judged++;
    if (now != r.tick + 2) stray_count++;
    if (frame_ok === 1'b1 && pulses == 3'b000 && frame === expected) begin
      good++;
    end else if (early && frame_ok === 1'b0 && pulses == 3'b000 && frame === 84'd0) begin
      good++;
    end else begin
      if (first_fault < 0) first_fault = longint'(bunch_of(r.crossing));
      if (crc_error === 1'b1) crc_count++;
      if (bunch_error === 1'b1) bunch_count++;
      if (missing_frame === 1'b1) missing_count++;
      if (frame_ok !== 1'b1 && pulses == 3'b000) quiet_count++;
      if (frame_ok === 1'b1 && frame !== expected) wrong_count++;
    end
  endfunction

  always @(negedge clk_sys) begin
    if (start_ps >= 0 && !rst_sys) begin
      longint now;
      bit     window;
      now = now_tick();
      window = now >= 3 * check_first + READ_TICKS && now <= 3 * check_last + READ_TICKS + 2;
      if (frame_strobe === 1'b1) begin
        if (pending.size() == 0) begin
          if (window) stray_count++;
        end else begin
          read_t r;
          r = pending.pop_front();
          if (r.crossing >= check_first && r.crossing <= check_last) judge(r, now);
        end
      end else if (window && {missing_frame, bunch_error, crc_error} != 3'b000) begin
        stray_count++;
      end
      if (window && was_locked && locked !== 1'b1) lock_losses++;
      if (was_locked && locked !== 1'b1 && !lock_fell) begin
        lock_fell = 1'b1;
        fell_tick = now;
      end
      was_locked = locked === 1'b1;
    end
  end

  // STEPS
  // A relock on a running sender must take at most 45 orbits at ORBIT 60. An idle sender gives
  // an anchor on every crossing and has no bound of its own in the sweep, so it is held to the
  // same one there.
  localparam int LOCK_CROSSINGS = 45 * ORBIT;

  // A link locks on an idle sender in 6.2 orbits (370 crossings) at ORBIT 60. Without lane skew it
  // is held to twice that, which covers the six extra anchors of a start point near a bit edge and
  // the longer moves of its walk.
  localparam int IDLE_LOCK_CROSSINGS = 740;

  longint budget_crossings = 0;             // time-out of the selected run

  task automatic restart(input int value_ps, input bit idle);
    do @(negedge clk_sys); while ((now_tick() - READ_TICKS) % 3 != 1);
    rst_sys = 1'b1;
    check_first = NEVER;
    check_good = NEVER;
    check_last = -1;
    ticks(3);
    pending.delete();
    flipped.delete();
    silence_first = NEVER;
    silence_last = -1;
    phase_ps = value_ps;
    if (idle) run_start = NEVER;
    ticks(6);
    rst_sys = 1'b0;
  endtask

  // Lock within limit crossings of tick since, or -1
  task automatic wait_lock(input longint since, input int limit, output longint crossings);
    while (locked !== 1'b1 && now_tick() - since < 3 * limit) ticks(1);
    crossings = (locked === 1'b1) ? (now_tick() - since + 2) / 3 : -1;
  endtask

  // Reads of crossings from to last are judged, and from first on they must give frame_ok.
  task automatic check_reads(input longint from, input longint first, input int count, output bit pass,
                             output string result);
    clear_counts();
    check_first = from;
    check_good = first;
    check_last = first + count - 1;
    until_tick(3 * check_last + READ_TICKS + 3);
    pass = judged == check_last - from + 1 && good == judged && stray_count == 0 && lock_losses == 0;
    if (pass)
      result = $sformatf("%0d of %0d reads good, margin %0d", good, judged, margin);
    else
      result = $sformatf("%0d of %0d reads good, %0d crc_error, %0d bunch_error, %0d missing_frame, %s, %s",
                         good, judged, crc_count, bunch_count, missing_count,
                         $sformatf("%0d without frame_ok or event, %0d wrong frames, %0d strobe faults, %0d lock losses",
                                   quiet_count, wrong_count, stray_count, lock_losses),
                         $sformatf("first at bunch %0d, margin %0d", first_fault, margin));
    check_first = NEVER;
    check_good = NEVER;
    check_last = -1;
  endtask

  function automatic string sender_name(input bit idle);
    if (idle) return "idle";
    return "running";
  endfunction

  int failed_phases = 0;
  int unlocked_phases = 0;
  longint fastest = NEVER, slowest = 0;

  function automatic void note_lock(input longint crossings);
    if (crossings < fastest) fastest = crossings;
    if (crossings > slowest) slowest = crossings;
  endfunction

  // PHASE SWEEP
  task automatic sweep_phase(input string name, input int value_ps, input bit idle, input int limit);
    longint lock_crossings, first;
    string  head, result;
    bit     pass;
    head = $sformatf("PHASE %s at %0d ps, %s sender, eye %0d ps:", name, value_ps, sender_name(idle), eye_ps);

    // Lock
    restart(value_ps, idle);
    wait_lock(now_tick(), limit, lock_crossings);
    if (lock_crossings < 0) begin
      $display("%s no lock within %0d crossings, lane_locked %b: fail", head, limit, lane_locked);
      failed_phases++;
      unlocked_phases++;
      return;
    end
    note_lock(lock_crossings);

    // Reads from the next bunch 0 on
    if (idle) begin
      run_start = current_crossing() + 4;
      first = run_start;
    end else begin
      first = next_orbit((now_tick() - READ_TICKS) / 3 + 1);
    end
    check_reads(first, first, CHECK_CROSSINGS, pass, result);
    $display("%s lock after %0d crossings, %s: %s", head, lock_crossings, result, pass ? "pass" : "fail");
    if (!pass) failed_phases++;
  endtask

  // RELOCK OVER THE THRESHOLD
  // The sender runs its orbit with a bunch-counter reset on every bunch 0. More than
  // error_threshold frames with one flipped bit in one orbit relock the link. The link must lock
  // again within the relock bound and then stay locked. Every read whose result comes after the
  // lock is judged. Before the next bunch 0 a read may find the link not yet running, and from
  // there on every read must be good.
  localparam int HOLD_ORBITS = 5;

  task automatic relock_arrival(input int index, input int arrival_ps, input int threshold);
    longint lock_crossings, relock_crossings, first, errors_first, last_error, from;
    int     gap;
    string  head, result;
    bit     pass;
    head = $sformatf("PHASE %0d at %0d ps, running sender, threshold %0d, %0d flipped frames:", index, arrival_ps,
                     threshold, threshold + 1);

    // Lock on an idle sender, then one clean orbit
    error_threshold = 16'hFFFF;
    restart(arrival_ps, 1'b1);
    wait_lock(now_tick(), LOCK_CROSSINGS, lock_crossings);
    if (lock_crossings < 0) begin
      $display("%s no first lock within %0d crossings, lane_locked %b: fail", head, LOCK_CROSSINGS, lane_locked);
      failed_phases++;
      unlocked_phases++;
      return;
    end
    run_start = current_crossing() + 4;
    check_reads(run_start, run_start, ORBIT, pass, result);
    if (!pass) begin
      $display("%s before the errors %s: fail", head, result);
      failed_phases++;
      return;
    end

    // Errors spread over one orbit
    error_threshold = 16'(threshold);
    gap = (ORBIT - 4) / (threshold + 1);
    errors_first = next_orbit(current_crossing() + 4) + 2;
    last_error = errors_first + gap * threshold;
    for (int i = 0; i <= threshold; i++) flipped[errors_first + gap * i] = 1'b1;
    lock_fell = 1'b0;
    until_tick(3 * last_error + READ_TICKS + 6);
    if (!lock_fell) begin
      $display("%s lock held through the errors: fail", head);
      failed_phases++;
      return;
    end

    // Relock, then every read after it
    wait_lock(fell_tick, LOCK_CROSSINGS, relock_crossings);
    if (relock_crossings < 0) begin
      $display("%s no relock within %0d crossings, lane_locked %b: fail", head, LOCK_CROSSINGS, lane_locked);
      failed_phases++;
      unlocked_phases++;
      return;
    end
    note_lock(relock_crossings);
    from = (now_tick() - READ_TICKS + 1) / 3;
    first = next_orbit(from);
    check_reads(from, first, HOLD_ORBITS * ORBIT, pass, result);
    $display("%s relock after %0d crossings, %s: %s", head, relock_crossings, result, pass ? "pass" : "fail");
    if (!pass) failed_phases++;
  endtask

  // SILENCE
  // Every lane of a running sender is held low for a number of crossings while the sender keeps
  // its orbit. The link must relock within the relock bound from the end of the silence.
  task automatic silence_case(input string name, input int value_ps, input int length);
    longint lock_crossings, relock_crossings, first, back;
    string  head, result;
    bit     pass;
    head = $sformatf("PHASE %s at %0d ps, skews %0d %0d %0d %0d %0d %0d %0d ps, drift %0d ps, silence %0d crossings:",
                     name, value_ps, lane_skew_ps[0], lane_skew_ps[1], lane_skew_ps[2], lane_skew_ps[3],
                     lane_skew_ps[4], lane_skew_ps[5], lane_skew_ps[6], drift_ps, length);

    // Lock on an idle sender, then one clean orbit
    restart(value_ps, 1'b1);
    wait_lock(now_tick(), LOCK_CROSSINGS, lock_crossings);
    if (lock_crossings < 0) begin
      $display("%s no first lock within %0d crossings, lane_locked %b: fail", head, LOCK_CROSSINGS, lane_locked);
      failed_phases++;
      unlocked_phases++;
      return;
    end
    run_start = current_crossing() + 4;
    check_reads(run_start, run_start, ORBIT, pass, result);
    if (!pass) begin
      $display("%s before the silence %s: fail", head, result);
      failed_phases++;
      return;
    end

    // Silence
    silence_first = current_crossing() + 2;
    silence_last = silence_first + length - 1;
    lock_fell = 1'b0;
    back = 3 * (silence_last + 1);
    until_tick(back);
    if (!lock_fell) begin
      $display("%s lock held through the silence: fail", head);
      failed_phases++;
      return;
    end

    // Relock, then reads from the next bunch 0
    wait_lock(back, LOCK_CROSSINGS, relock_crossings);
    if (relock_crossings < 0) begin
      $display("%s no relock within %0d crossings, lane_locked %b: fail", head, LOCK_CROSSINGS, lane_locked);
      failed_phases++;
      unlocked_phases++;
      return;
    end
    note_lock(relock_crossings);
    first = next_orbit((now_tick() - READ_TICKS) / 3 + 1);
    check_reads(first, first, 2 * ORBIT, pass, result);
    $display("%s relock after %0d crossings, %s: %s", head, relock_crossings, result, pass ? "pass" : "fail");
    if (!pass) failed_phases++;
  endtask

  // SEQUENCE
  initial begin
    bit idle;
    int threshold;
    rst_sys         = 1'b1;
    phase           = 2'd0;
    read_strobe     = 1'b0;
    read_bunch      = '0;
    mask_force      = 1'b0;
    error_threshold = 16'hFFFF;
    idle = $test$plusargs("idle");
    void'($value$plusargs("eye=%d", eye_ps));
    if (eye_ps < 0 || eye_ps > BIT_PS) $fatal(1, "FAIL eye %0d ps outside 0 to %0d", eye_ps, BIT_PS);
    void'($urandom(SEED));
    repeat (4) @(posedge clk_sys);
    start_ps = longint'($time) + SYS_PS;
    ticks(10);

    if ($value$plusargs("relock=%d", threshold)) begin
      int arrivals [6];
      if (threshold < 0 || threshold > ORBIT - 5) $fatal(1, "FAIL threshold %0d out of range", threshold);
      budget_crossings = $size(arrivals) * (3 * LOCK_CROSSINGS + (HOLD_ORBITS + 4) * ORBIT);
      arrivals = '{-5 * BIT_PS - 500, -2 * BIT_PS + 300, BIT_PS - 900, 3300, 5400, 4 * BIT_PS + 700};
      foreach (arrivals[i]) relock_arrival(i, arrivals[i], threshold);
      if (failed_phases != 0) begin
        $display("FAIL tb_ofu_link_eye relock over threshold %0d: %0d of %0d phases fail, %0d without lock",
                 threshold, failed_phases, $size(arrivals), unlocked_phases);
        $fatal(1);
      end
      $display("PASS tb_ofu_link_eye relock over threshold %0d: %0d phases, relock after %0d to %0d crossings",
               threshold, $size(arrivals), fastest, slowest);
      $finish;
    end

    if ($test$plusargs("silence")) begin
      int cases;
      cases = 7;
      budget_crossings = cases * (3 * LOCK_CROSSINGS + 3000 + 6 * ORBIT);

      // Lane 3 has its bit edges 458 ps and 2,541 ps into the delay range, just above point 4
      // and just below point 26. A silence of 2,000 crossings ends with the lanes at start point 4.
      lane_skew_ps = '{0, 800, 350, 925, 600, 150, 500};
      drift_ps = 0;
      silence_case("chosen", 700, 2000);

      // Skews up to 1 ns with the drift of the relock bound
      drift_ps = 100;
      for (int i = 1; i < cases; i++) begin
        foreach (lane_skew_ps[l]) lane_skew_ps[l] = $urandom_range(1000, 0);
        silence_case($sformatf("random %0d", i), $urandom_range(BIT_PS - 1, 0), $urandom_range(3000, 100));
      end

      if (failed_phases != 0) begin
        $display("FAIL tb_ofu_link_eye relock after a silence: %0d of %0d cases fail, %0d without lock", failed_phases,
                 cases, unlocked_phases);
        $fatal(1);
      end
      $display("PASS tb_ofu_link_eye relock after a silence: %0d cases, relock after %0d to %0d crossings", cases,
               fastest, slowest);
      $finish;
    end

    if ($test$plusargs("idle_lock")) begin
      budget_crossings = (PHASES + 1) * (IDLE_LOCK_CROSSINGS + CHECK_CROSSINGS + 3 * ORBIT);
      lane_skew_ps = '{default: 0};
      drift_ps = 0;
      sweep_phase("nominal", 0, 1'b1, IDLE_LOCK_CROSSINGS);
      sweep_phase("nominal + 78 ps", 78, 1'b1, IDLE_LOCK_CROSSINGS);
      for (int index = 1; index < PHASES; index++)
        sweep_phase($sformatf("%0d of %0d", index, PHASES), index * BIT_PS / PHASES, 1'b1, IDLE_LOCK_CROSSINGS);
      if (failed_phases != 0) begin
        $display("FAIL tb_ofu_link_eye idle sender without lane skew, eye %0d ps: %0d of %0d phases fail, %0d without lock",
                 eye_ps, failed_phases, PHASES + 1, unlocked_phases);
        $fatal(1);
      end
      $display("PASS tb_ofu_link_eye idle sender without lane skew, eye %0d ps: %0d phases, lock after %0d to %0d crossings",
               eye_ps, PHASES + 1, fastest, slowest);
      $finish;
    end

    budget_crossings = PHASES * (LOCK_CROSSINGS + CHECK_CROSSINGS + 3 * ORBIT);
    for (int index = 0; index < PHASES; index++)
      sweep_phase($sformatf("%0d of %0d", index, PHASES), index * BIT_PS / PHASES, idle, LOCK_CROSSINGS);

    if (failed_phases != 0) begin
      $display("FAIL tb_ofu_link_eye %s sender, eye %0d ps: %0d of %0d phases fail, %0d without lock",
               sender_name(idle), eye_ps, failed_phases, PHASES, unlocked_phases);
      $fatal(1);
    end
    $display("PASS tb_ofu_link_eye %s sender, eye %0d ps: %0d phases, lock after %0d to %0d crossings",
             sender_name(idle), eye_ps, PHASES, fastest, slowest);
    $finish;
  end

  initial begin
    wait (budget_crossings > 0);
    #(budget_crossings * 3 * SYS_PS);
    $fatal(1, "FAIL time-out");
  end

endmodule
