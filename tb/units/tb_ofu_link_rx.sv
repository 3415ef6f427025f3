// Testbench of the link receiver with a serial sender on seven lanes and the I/O primitive models.
module tb_ofu_link_rx #(
  parameter int ORBIT = 60,
  parameter int READ_TICKS = 9          // first bit at the pins to the alignment read, at zero delay
);
  import ofu_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS
  localparam int BIT_PS      = 2083;
  localparam int SYS_PS      = 4 * BIT_PS;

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

  int errors = 0;

  // TICKS
  // Tick t is the rising clk_sys edge at start_ps + t * SYS_PS. Inputs driven
  // after the falling edge before it are sampled at tick t, and outputs seen
  // there are due at tick t.
  longint start_ps = -1;

  function automatic longint now_tick();
    return (longint'($time) - start_ps + SYS_PS / 2) / SYS_PS;
  endfunction

  task automatic fail(input string message);
    $display("FAIL tick %0d: %s", now_tick(), message);
    errors++;
    if (errors > 30) $fatal(1, "FAIL too many errors");
  endtask

  // FRAME TABLE
  // Line i holds bunch i mod ORBIT with its good frame and two bad copies.
  localparam int KIND_GOOD = 0, KIND_CRC = 1, KIND_BUNCH = 2;

  logic [2:0][83:0] table_frames [$];
  logic [11:0]      table_bunch [$];

  task automatic read_table(input string path);
    int file, code;
    string line;
    logic [11:0] bunch;
    logic [83:0] good, crc, wrong;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL cannot open vector file %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() <= 1) continue;
      code = $sscanf(line, "%h %h %h %h", bunch, good, crc, wrong);
      if (code != 4) $fatal(1, "FAIL unparsed line %0d of %s: %s", table_bunch.size() + 1, path, line);
      if (bunch != 12'(table_bunch.size() % ORBIT)) $fatal(1, "FAIL line %0d of %s out of order", table_bunch.size() + 1, path);
      table_bunch.push_back(bunch);
      table_frames.push_back({wrong, crc, good});
    end
    $fclose(file);
    if (table_bunch.size() < 4 * ORBIT) $fatal(1, "FAIL %0d lines in %s, too few", table_bunch.size(), path);
  endtask

  // SENDER
  // Crossing c of the sender starts at tick 3c, plus FRACTION_PS so that its
  // edges are off the clk_edge grid, plus its delay and the lane skew. Before
  // run_start it is idle and sends the sync word on every crossing. After it,
  // line (c - run_start) of the table is sent, in the kind chosen per crossing.
  localparam int FRACTION_PS = 700;
  localparam int LANE_SKEW [7] = '{0, 2, 1, 3, 0, 1, 2};   // bit times

  longint run_start = 64'h7fff_ffff_ffff;
  int     delay_bits = 0;
  int     kind [longint];
  bit     silent = 1'b0;              // every lane held low, no sync word anywhere

  function automatic logic [83:0] sent_frame(input longint c);
    logic [2:0][83:0] entry;
    int               choice;
    longint           line;
    if (c < run_start) return {7{SYNC_WORD}};
    line = (c - run_start) % table_frames.size();
    entry = table_frames[line];
    choice = KIND_GOOD;
    if (kind.exists(c)) choice = kind[c];
    return entry[choice];
  endfunction

  function automatic logic [11:0] bunch_of(input longint c);
    longint offset = c - run_start;
    return 12'(((offset % ORBIT) + ORBIT) % ORBIT);
  endfunction

  initial begin
    longint bit_index;
    lane_pad = '0;
    wait (start_ps >= 0);
    #(start_ps + FRACTION_PS - $time);
    for (bit_index = 0; ; bit_index++) begin
      for (int l = 0; l < 7; l++) begin
        longint position, c;
        int b;
        logic [83:0] word;
        position = bit_index - LANE_SKEW[l] - delay_bits;
        c = position >= 0 ? position / 12 : (position - 11) / 12;
        b = int'(position - 12 * c);
        word = sent_frame(c);
        lane_pad[l] = silent ? 1'b0 : word[12 * l + 11 - b];
      end
      #(BIT_PS);
    end
  end

  // READS
  // The read of sender crossing c is on tick 3c + READ_TICKS with its bunch.
  typedef enum int {C_IDLE, C_NORMAL, C_ANY, C_MASKED} class_t;

  typedef struct {
    longint      crossing;
    longint      tick;
    class_t      kind_class;
    int          kind;
    logic [11:0] bunch;
    logic [83:0] good;
    logic        link_good;         // locked and not masked at the read
  } read_t;

  class_t mode = C_IDLE;
  read_t  pending [$];

  // Counts per run
  int ok_count = 0, error_count = 0, missing_count = 0, masked_count = 0;
  int result_count = 0;

  function automatic void reset_counts();
    ok_count = 0;
    error_count = 0;
    missing_count = 0;
    masked_count = 0;
  endfunction

  // RESULTS
  typedef struct {
    read_t       read;
    longint      tick;
    logic        ok;
    logic [83:0] frame;
    logic        link_locked;
    logic        link_masked;
    logic [2:0]  pulses;
  } result_t;

  bit was_unlocked = 1'b0;

  task automatic judge(input result_t r);
    bit sync = r.read.bunch == 12'(ORBIT - 1);
    int pulse_count = $countones(r.pulses);
    string where = $sformatf("crossing %0d bunch %0d", r.read.crossing, r.read.bunch);
    result_count++;
    if (r.tick != r.read.tick + 2) fail($sformatf("%s: frame_strobe %0d ticks after read_strobe", where, r.tick - r.read.tick));
    if (!r.ok && r.frame !== '0) fail($sformatf("%s: frame %h with frame_ok 0", where, r.frame));
    if (pulse_count > 1) fail($sformatf("%s: events %b, more than one", where, r.pulses));
    if (r.ok) ok_count++;
    else if (pulse_count != 0) error_count++;
    if (r.pulses[2]) missing_count++;
    if (!r.ok && r.link_masked) masked_count++;

    case (r.read.kind_class)
      // Only the last idle sync frame can be read at its tag, when the link runs early
      C_IDLE: if (r.ok && !(sync && r.frame === '0)) fail($sformatf("%s: frame_ok before the sender runs", where));

      C_MASKED: if (r.ok || !r.link_masked) fail($sformatf("%s: frame_ok %b masked %b, expected masked", where, r.ok, r.link_masked));

      // A sync frame read at its tag is good and gives a zero frame
      C_NORMAL: begin
        if (sync) begin
          if (r.ok !== 1'b1 || r.frame !== '0 || pulse_count != 0)
            fail($sformatf("%s: sync crossing gives frame_ok %b frame %h events %b", where, r.ok, r.frame, r.pulses));
        end else if (r.read.kind == KIND_GOOD) begin
          if (r.ok !== 1'b1 || r.frame !== r.read.good || pulse_count != 0)
            fail($sformatf("%s: frame_ok %b frame %h events %b, expected %h", where, r.ok, r.frame, r.pulses, r.read.good));
        end else begin
          logic [2:0] expected = r.read.kind == KIND_CRC ? 3'b001 : 3'b010;
          if (r.ok || r.pulses !== expected)
            fail($sformatf("%s: bad frame (kind %0d) gives frame_ok %b events %b frame %h", where, r.read.kind,
                           r.ok, r.pulses, r.frame));
        end
      end

      // Either the right frame or a counted error, never another frame
      C_ANY: begin
        if (r.ok && (sync ? r.frame !== '0 : (r.read.kind != KIND_GOOD || r.frame !== r.read.good)))
          fail($sformatf("%s: frame_ok with frame %h, expected %h", where, r.frame, sync ? 84'd0 : r.read.good));
        if (!r.ok && r.read.link_good && r.link_locked && !r.link_masked && pulse_count != 1)
          fail($sformatf("%s: failed read of a locked link with events %b", where, r.pulses));
      end
    endcase
  endtask

  // Events come on the frame_strobe tick, and the frame is held until the
  // next strobe.
  logic        held_ok = 1'b0;
  logic [83:0] held_frame = '0;

  always @(negedge clk_sys) begin
    if (rst_sys) begin
      held_ok    = frame_ok;
      held_frame = frame;
    end
    if (start_ps >= 0 && !rst_sys) begin
      longint     now;
      logic [2:0] pulses;
      now = now_tick();
      pulses = {missing_frame, bunch_error, crc_error};

      // masked and margin are registered and may follow locked one tick late
      if (locked === 1'b0 && was_unlocked && masked !== 1'b1) fail("masked 0 while the link is not locked");
      if (locked === 1'b0 && was_unlocked && margin !== 8'd0) fail($sformatf("margin %0d while the link is not locked", margin));
      was_unlocked = locked === 1'b0;

      if (frame_strobe === 1'b1) begin
        result_t r;
        if (pending.size() == 0) begin
          fail("frame_strobe without a read");
        end else begin
          r.read        = pending.pop_front();
          r.tick        = now;
          r.ok          = frame_ok;
          r.frame       = frame;
          r.link_locked = locked;
          r.link_masked = masked;
          r.pulses      = pulses;
          judge(r);
        end
        held_ok    = frame_ok;
        held_frame = frame;
      end else begin
        if (pulses != 0) fail($sformatf("event pulses %b off the frame_strobe tick", pulses));
        if (frame_ok !== held_ok || frame !== held_frame) fail("frame or frame_ok changed between strobes");
      end
    end
  end

  // Reads and phase are driven for the tick after this falling edge.
  always @(negedge clk_sys) begin
    if (start_ps >= 0) begin
      longint now;
      now = now_tick();
      phase       = 2'(((now % 3) + 3) % 3);
      read_strobe = 1'b0;
      if (now >= READ_TICKS && (now - READ_TICKS) % 3 == 0) begin
        read_t r;
        r.crossing   = (now - READ_TICKS) / 3;
        r.tick       = now;
        r.kind_class = (r.crossing < run_start) ? C_IDLE : mode;
        r.kind       = kind.exists(r.crossing) ? kind[r.crossing] : KIND_GOOD;
        r.bunch      = bunch_of(r.crossing);
        r.good       = sent_frame(r.crossing);
        if (r.crossing >= run_start)
          r.good = table_frames[(r.crossing - run_start) % table_frames.size()][KIND_GOOD];
        r.link_good = locked === 1'b1 && masked === 1'b0;
        read_strobe = 1'b1;
        read_bunch  = r.bunch;
        if (!rst_sys) pending.push_back(r);
      end
    end
  end

  // SCENARIO STEPS
  task automatic ticks(input int count);
    repeat (count) @(negedge clk_sys);
  endtask

  // Return at the falling edge before tick t.
  task automatic until_tick(input longint t);
    do @(negedge clk_sys); while (now_tick() < t);
    if (now_tick() != t) $fatal(1, "FAIL scenario missed tick %0d", t);
  endtask

  // Mode changes fall between the edges that schedule reads, so each read
  // takes one mode or the other.
  task automatic set_mode(input class_t value);
    do @(negedge clk_sys); while ((now_tick() - READ_TICKS) % 3 != 1);
    mode = value;
  endtask

  function automatic longint current_crossing();
    return now_tick() / 3;
  endfunction

  task automatic wait_lock(input string step, input int limit_crossings);
    longint first;
    first = current_crossing();
    while (locked !== 1'b1) begin
      ticks(3);
      if (current_crossing() - first > limit_crossings)
        $fatal(1, "FAIL %s: no lock within %0d crossings", step, limit_crossings);
    end
    $display("INFO %s: locked after %0d crossings", step, current_crossing() - first);
  endtask

  task automatic wait_unlock(input string step, input int limit_crossings);
    longint first;
    first = current_crossing();
    while (locked !== 1'b0) begin
      ticks(3);
      if (current_crossing() - first > limit_crossings)
        $fatal(1, "FAIL %s: lock not lost within %0d crossings", step, limit_crossings);
    end
  endtask

  // Wait until every pending read has been judged.
  task automatic drain();
    ticks(READ_TICKS + 12);
  endtask

  // The sender starts its orbit a few crossings from now.
  task automatic start_sender();
    run_start = current_crossing() + 4;
  endtask

  task automatic reset_link();
    do @(negedge clk_sys); while ((now_tick() - READ_TICKS) % 3 != 1);
    rst_sys = 1'b1;
    run_start = 64'h7fff_ffff_ffff;
    ticks(3);
    pending.delete();
    ticks(6);
    rst_sys = 1'b0;
  endtask

  // A relock on a running sender takes about 30 orbits, more with false sync
  // candidates in the data.
  localparam int RELOCK_ORBITS = 60;

  // Locked on an idle sender, no frame read yet
  task automatic check_idle_margin(input string step);
    ticks(2);
    if (margin !== 8'd255) fail($sformatf("%s: margin %0d before the first read, expected 255", step, margin));
  endtask

  // SEARCH TIME-OUT
  // The DELAYF models give the delay of every lane. A dwell is a run of ticks with all lanes at
  // the next start point of the time-out walk, 4 points up each time and 24 down after point 24.
  localparam int SEARCH_CROSSINGS = ORBIT + 4;
  localparam int DWELL_SLACK      = 8;       // crossings from the time-out to the first MOVE
  localparam int START_TAPS [6]   = '{64, 80, 96, 16, 32, 48};

  int lane_taps [7];

  for (genvar l = 0; l < 7; l++) begin : tap_probe
    assign lane_taps[l] = dut.lanes[l].lane.delay_cell.tap;
  end

  bit     dwell_watch = 1'b0;
  int     dwell_taps [$];
  longint dwell_ticks [$];
  int     dwell_tap = -1;
  longint dwell_first = 0;
  int     move_from = -1;
  int     move_sign = 0;

  function automatic bit lanes_together();
    foreach (lane_taps[l]) if (lane_taps[l] != lane_taps[0]) return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk_sys) begin
    if (dwell_watch) begin
      int  tap;
      bit  at_start;
      tap = lane_taps[0];
      at_start = lanes_together() && tap == START_TAPS[dwell_taps.size() % 6];
      if (dwell_tap >= 0 && tap != dwell_tap) begin
        dwell_taps.push_back(dwell_tap);
        dwell_ticks.push_back(now_tick() - dwell_first);
        move_from = dwell_tap;
        move_sign = 0;
        dwell_tap = -1;
      end
      if (dwell_tap < 0 && at_start && tap != move_from) begin
        dwell_tap   = tap;
        dwell_first = now_tick();
      end

      // A move between the start points goes one way only
      if (dwell_tap < 0 && move_from >= 0 && tap != move_from) begin
        int sign;
        sign = tap > move_from ? 1 : -1;
        if (move_sign == 0) move_sign = sign;
        else if (sign != move_sign || (sign > 0 ? tap < move_from : tap > move_from))
          fail($sformatf("lane 0 turned back at tap %0d on its way from tap %0d", tap, move_from));
      end
    end
  end

  task automatic case_search_timeout();
    int   dwells;
    int   crossings;
    int   closed;
    dwells = 5;
    silent = 1'b1;
    dwell_watch = 1'b1;
    ticks(3 * (60 + dwells * (SEARCH_CROSSINGS + DWELL_SLACK + 40)));
    closed = dwell_taps.size();
    if (dwell_tap >= 0) begin
      dwell_taps.push_back(dwell_tap);
      dwell_ticks.push_back(now_tick() - dwell_first);
    end
    dwell_watch = 1'b0;

    if (dwell_taps.size() < dwells)
      fail($sformatf("%0d dwells at a start point, expected at least %0d", dwell_taps.size(), dwells));
    foreach (dwell_taps[i]) begin
      crossings = int'(dwell_ticks[i] / 3);
      $display("INFO search dwell %0d: tap %0d for %0d crossings", i, dwell_taps[i], crossings);
      // The last dwell may still be running
      if (i < closed && crossings < SEARCH_CROSSINGS)
        fail($sformatf("dwell %0d at tap %0d lasted %0d crossings, less than the search time-out of %0d",
                       i, dwell_taps[i], crossings, SEARCH_CROSSINGS));
      if (crossings > SEARCH_CROSSINGS + DWELL_SLACK)
        fail($sformatf("dwell %0d at tap %0d lasted %0d crossings, more than %0d", i, dwell_taps[i], crossings,
                       SEARCH_CROSSINGS + DWELL_SLACK));
    end

    // The search still locks once the sync word comes
    silent = 1'b0;
    wait_lock("lock after the search time-outs", 1000);
    set_mode(C_NORMAL);
    start_sender();
    ticks(3 * 2 * ORBIT);
    drain();
  endtask

  // SEQUENCE
  initial begin
    string vectors;
    int    margin_nominal;
    int    first_error_delay;
    int    delay;
    longint first, last;
    rst_sys         = 1'b1;
    phase           = 2'd0;
    read_strobe     = 1'b0;
    read_bunch      = '0;
    mask_force      = 1'b0;
    error_threshold = 16'hFFFF;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "FAIL missing +vectors=");
    read_table(vectors);
    repeat (4) @(posedge clk_sys);
    start_ps = longint'($time) + SYS_PS;
    ticks(10);
    do @(negedge clk_sys); while ((now_tick() - READ_TICKS) % 3 != 1);
    rst_sys = 1'b0;

    if ($test$plusargs("search_timeout")) begin
      case_search_timeout();
      if (errors != 0) begin
        $display("FAIL tb_ofu_link_rx search time-out: %0d errors", errors);
        $fatal(1);
      end
      $display("PASS tb_ofu_link_rx search time-out: %0d dwells, %0d reads", dwell_taps.size(), result_count);
      $finish;
    end else begin

      // Lock on idle sync
      mode = C_IDLE;
      wait_lock("idle lock", 1000);
      check_idle_margin("idle lock");

      // Good frames at read_bunch, two orbits
      set_mode(C_NORMAL);
      start_sender();
      ticks(3 * 2 * ORBIT);
      margin_nominal = margin;
      $display("INFO running: margin %0d bit times", margin_nominal);

      // With aligned lanes at the centre tap the write is on tick 5, which leaves
      // 12 bit times to a read on tick 9. The latest lane here is 3 bits late, and
      // the sender phase and the delay taps take up to 2 bits more.
      if (margin_nominal < 12 - 3 - 2 || margin_nominal > 12 + 3)
        fail($sformatf("margin %0d at zero delay, expected 7 to 15", margin_nominal));

      // CRC errors and wrong bunch fields
      for (longint c = current_crossing() + 2; c < current_crossing() + 2 + ORBIT; c++) begin
        if (c % 7 == 3) kind[c] = KIND_CRC;
        else if (c % 11 == 5) kind[c] = KIND_BUNCH;
      end
      ticks(3 * (ORBIT + 4));

      // Host mask on crossings first to last
      first = current_crossing() + 4;
      last = first + 19;
      until_tick(3 * first + READ_TICKS - 2);
      mode = C_MASKED;
      until_tick(3 * first + READ_TICKS);
      mask_force = 1'b1;
      until_tick(3 * last + READ_TICKS + 1);
      mode = C_NORMAL;
      until_tick(3 * last + READ_TICKS + 3);
      mask_force = 1'b0;
      ticks(3 * ORBIT);
      drain();
      $display("INFO after errors and mask: %0d ok, %0d errors, %0d masked", ok_count, error_count, masked_count);

      // Two errors in each of three orbits stay under a threshold of 2, since
      // the count restarts at bunch 0
      error_threshold = 16'd2;
      first = current_crossing() + 4;
      while (bunch_of(first) != 12'd0) first++;
      for (int orbit = 0; orbit < 3; orbit++) begin
        kind[first + orbit * ORBIT + 20] = KIND_CRC;
        kind[first + orbit * ORBIT + 40] = KIND_BUNCH;
      end
      until_tick(3 * (first + 3 * ORBIT) + READ_TICKS + 3);
      if (locked !== 1'b1 || masked !== 1'b0) fail("link lost with errors under the threshold");

      // Error threshold: three CRC errors in one orbit mask the link until relock
      first = current_crossing() + 4;
      while (bunch_of(first) > 12'(ORBIT - 10) || bunch_of(first) < 2) first++;
      kind[first]     = KIND_CRC;
      kind[first + 2] = KIND_CRC;
      kind[first + 4] = KIND_CRC;
      until_tick(3 * (first + 5) + READ_TICKS - 2);
      mode = C_MASKED;
      wait_unlock("error threshold", 10);
      ticks(3 * 30);
      set_mode(C_ANY);
      wait_lock("relock after the error threshold", RELOCK_ORBITS * ORBIT);
      error_threshold = 16'hFFFF;
      ticks(3 * (ORBIT + 2));
      set_mode(C_NORMAL);
      ticks(3 * ORBIT);

      // Frames one crossing late after a relock
      set_mode(C_ANY);
      delay_bits = 12;
      wait_unlock("one crossing late", 2 * ORBIT);
      wait_lock("relock one crossing late", RELOCK_ORBITS * ORBIT);
      ticks(3 * (ORBIT + 2));
      drain();
      reset_counts();
      ticks(3 * 2 * ORBIT);
      drain();
      $display("INFO one crossing late: %0d ok, %0d errors (%0d missing), margin %0d", ok_count, error_count,
               missing_count, margin);
      if (error_count == 0 && ok_count == 0) fail("no reads judged one crossing late");

      // Arrival sweep over two crossings in one-bit steps, with a relock per step.
      // Early arrivals first, read within 16 crossings of their write.
      first_error_delay = -1;
      for (int step = 0; step < 28; step++) begin
        delay = step < 3 ? 12 * step - 36 : step - 3;
        reset_link();
        delay_bits = delay;
        set_mode(C_ANY);
        wait_lock($sformatf("sweep delay %0d", delay), 1000);
        check_idle_margin($sformatf("sweep delay %0d", delay));
        start_sender();
        ticks(3 * 8);
        reset_counts();
        ticks(3 * ORBIT);
        drain();
        if (delay > margin_nominal)
          $display("INFO sweep delay %0d bits: %0d ok, %0d errors, write %0d ticks after the read", delay, ok_count,
                   error_count, (delay - margin_nominal - 1) / 4);
        else
          $display("INFO sweep delay %0d bits: %0d ok, %0d errors, margin %0d", delay, ok_count, error_count, margin);
        if (ok_count != 0 && error_count != 0) fail($sformatf("delay %0d: ok and failed reads mixed", delay));
        if (error_count != 0 && first_error_delay < 0) first_error_delay = delay;
        if (ok_count != 0 && first_error_delay >= 0) fail($sformatf("delay %0d: reads good again after failing", delay));
        if (ok_count != 0 && int'(margin) != margin_nominal - delay)
          fail($sformatf("delay %0d: margin %0d, expected %0d", delay, margin, margin_nominal - delay));
      end
      // Reads must fail exactly when the reported margin runs out.
      if (first_error_delay != margin_nominal + 1)
        fail($sformatf("sweep: reads fail from a delay of %0d bits with a margin of %0d", first_error_delay,
                       margin_nominal));

      if (errors != 0) begin
        $display("FAIL tb_ofu_link_rx: %0d errors in %0d reads", errors, result_count);
        $fatal(1);
      end
      $display("PASS tb_ofu_link_rx: %0d reads, reads fail from a delay of %0d bits", result_count, first_error_delay);
      $finish;
    end
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL time-out");
  end

endmodule
