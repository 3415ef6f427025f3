// Link receiver testbench with a sender whose edges leave an eye of EYE_PS, swept over one bit of lane phase.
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
  // skew and the drift. Every edge is moved by its own draw, uniform over BIT_PS - EYE_PS around
  // that point. The window stands for the sender jitter, the cable's intersymbol interference
  // and crosstalk, the clk_edge jitter and the IDDRX2F setup and hold, which the primitive
  // models leave out, so a sample closer than EYE_PS / 2 to a nominal edge may take either bit.
  localparam int SPREAD_PS       = BIT_PS - EYE_PS;
  localparam int LANE_SKEW_PS [7] = '{0, 1900, 700, 3000, 250, 2400, 1300};
  localparam int DRIFT_PS        = 100;     // triangle amplitude
  localparam int DRIFT_CROSSINGS = 160;     // triangle period

  int phase_ps = 0;

  function automatic longint drift(input longint c);
    longint position;
    position = c % DRIFT_CROSSINGS;
    if (2 * position < DRIFT_CROSSINGS) return -DRIFT_PS + 4 * DRIFT_PS * position / DRIFT_CROSSINGS;
    return 3 * DRIFT_PS - 4 * DRIFT_PS * position / DRIFT_CROSSINGS;
  endfunction

  for (genvar l = 0; l < 7; l++) begin : senders
    logic pad = 1'b0;
    assign lane_pad[l] = pad;

    initial begin
      logic [83:0] word;
      longint      edge_ps;
      wait (start_ps >= 0);
      for (longint k = 0; ; k++) begin
        edge_ps = start_ps + k * BIT_PS + phase_ps + LANE_SKEW_PS[l] + drift(k / 12) - SPREAD_PS / 2;
        if (SPREAD_PS > 0) edge_ps += longint'($urandom_range(SPREAD_PS, 0));
        if (edge_ps > longint'($time)) #(edge_ps - longint'($time));
        word = sent_frame(k / 12);
        pad = word[12 * l + 11 - int'(k % 12)];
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
  // frame for a sync frame.
  int judged, good, crc_count, bunch_count, missing_count, quiet_count, wrong_count, stray_count;
  int lock_losses;
  bit was_locked = 1'b0;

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
  endfunction

  function automatic void judge(input read_t r, input longint now);
    logic [83:0] expected;
    logic [2:0]  pulses;
    expected = bunch_of(r.crossing) == 12'(ORBIT - 1) ? 84'd0 : sent_frame(r.crossing);
    pulses = {missing_frame, bunch_error, crc_error};
    judged++;
    if (now != r.tick + 2) stray_count++;
    if (frame_ok === 1'b1 && pulses == 3'b000 && frame === expected) begin
      good++;
    end else begin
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
      was_locked = locked === 1'b1;
    end
  end

  // PHASE STEPS
  // A relock on a running sender must take at most 45 orbits at ORBIT 60. An idle sender gives
  // an anchor on every crossing and has no bound of its own, so it is held to the same one.
  localparam int LOCK_CROSSINGS = 45 * ORBIT;

  task automatic restart(input int value_ps, input bit idle);
    do @(negedge clk_sys); while ((now_tick() - READ_TICKS) % 3 != 1);
    rst_sys = 1'b1;
    check_first = NEVER;
    check_last = -1;
    ticks(3);
    pending.delete();
    phase_ps = value_ps;
    if (idle) run_start = NEVER;
    ticks(6);
    rst_sys = 1'b0;
  endtask

  function automatic string sender_name(input bit idle);
    if (idle) return "idle";
    return "running";
  endfunction

  int failed_phases = 0;
  int unlocked_phases = 0;
  longint fastest = NEVER, slowest = 0;

  task automatic sweep_phase(input int index, input bit idle);
    longint released, lock_crossings, first;
    string  head, counts;
    int     value_ps;
    value_ps = index * BIT_PS / PHASES;
    head = $sformatf("PHASE %0d of %0d at %0d ps, %s sender, eye %0d ps:", index, PHASES, value_ps, sender_name(idle),
                     EYE_PS);

    // Lock
    restart(value_ps, idle);
    released = now_tick();
    while (locked !== 1'b1 && now_tick() - released < 3 * LOCK_CROSSINGS) ticks(1);
    if (locked !== 1'b1) begin
      $display("%s no lock within %0d crossings, lane_locked %b: fail", head, LOCK_CROSSINGS, lane_locked);
      failed_phases++;
      unlocked_phases++;
      return;
    end
    lock_crossings = (now_tick() - released + 2) / 3;
    if (lock_crossings < fastest) fastest = lock_crossings;
    if (lock_crossings > slowest) slowest = lock_crossings;

    // Reads from the next bunch 0 on
    if (idle) begin
      run_start = current_crossing() + 4;
      first = run_start;
    end else begin
      first = (now_tick() - READ_TICKS) / 3 + 1;
      while (bunch_of(first) != 12'd0) first++;
    end
    clear_counts();
    check_first = first;
    check_last = first + CHECK_CROSSINGS - 1;
    until_tick(3 * check_last + READ_TICKS + 3);

    if (judged == CHECK_CROSSINGS && good == CHECK_CROSSINGS && stray_count == 0 && lock_losses == 0) begin
      $display("%s lock after %0d crossings, %0d of %0d reads good, margin %0d: pass", head, lock_crossings, good,
               judged, margin);
    end else begin
      counts = $sformatf("%0d crc_error, %0d bunch_error, %0d missing_frame, %0d without frame_ok or event",
                         crc_count, bunch_count, missing_count, quiet_count);
      $display("%s lock after %0d crossings, %0d of %0d reads good, %s, %0d wrong frames, %0d strobe faults, %0d lock losses: fail",
               head, lock_crossings, good, judged, counts, wrong_count, stray_count, lock_losses);
      failed_phases++;
    end
  endtask

  // SEQUENCE
  initial begin
    bit idle;
    rst_sys         = 1'b1;
    phase           = 2'd0;
    read_strobe     = 1'b0;
    read_bunch      = '0;
    mask_force      = 1'b0;
    error_threshold = 16'hFFFF;
    idle = $test$plusargs("idle");
    if (EYE_PS < 0 || EYE_PS > BIT_PS) $fatal(1, "FAIL EYE_PS %0d outside 0 to %0d", EYE_PS, BIT_PS);
    void'($urandom(SEED));
    repeat (4) @(posedge clk_sys);
    start_ps = longint'($time) + SYS_PS;
    ticks(10);

    for (int index = 0; index < PHASES; index++) sweep_phase(index, idle);

    if (failed_phases != 0) begin
      $display("FAIL tb_ofu_link_eye %s sender, eye %0d ps: %0d of %0d phases fail, %0d without lock",
               sender_name(idle), EYE_PS, failed_phases, PHASES, unlocked_phases);
      $fatal(1);
    end
    $display("PASS tb_ofu_link_eye %s sender, eye %0d ps: %0d phases, lock after %0d to %0d crossings",
             sender_name(idle), EYE_PS, PHASES, fastest, slowest);
    $finish;
  end

  initial begin
    #(longint'(PHASES) * (LOCK_CROSSINGS + CHECK_CROSSINGS + 3 * ORBIT) * 3 * SYS_PS);
    $fatal(1, "FAIL time-out");
  end

endmodule
