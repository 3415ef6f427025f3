// One input lane: delay cell, 4:1 gearbox, sync word search and the delay state of the eye scan.
module ofu_link_lane
  import ofu_pkg::*;
#(
  parameter int LANE = 0               // the word holds frame bits 12 LANE to 12 LANE + 11
) (
  input  logic        clk_edge,
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        pad,
  input  logic [1:0]  slot,          // free-running tick count 0 to 2 of the link
  input  logic        load,          // delay to tap 0, scan state cleared
  input  logic        step_begin,
  input  logic        pulse,         // MOVE pattern of a step
  input  logic        step_end,
  input  logic        capture,
  input  logic        evaluate,
  input  logic        shift_start,
  input  logic        active,
  input  logic        round_begin,
  input  logic        frame_check,
  input  logic        frame_good,    // frame passed its CRC, or this lane held the sync word
  input  logic        round_end,
  input  logic        centre_load,
  input  logic [4:0]  centre,
  output logic        fresh,         // sync word seen in the last few ticks
  output logic        confirmed,     // same word boundary at the start point and 3 points either side
  output logic        away,          // delay not yet at its target, one tick late
  output logic        done,          // scan finished
  output logic        told,          // a frame of this round could show a slip of this lane
  output logic [4:0]  tap,           // delay in scan points of 4 taps
  output logic [4:0]  target,
  output logic [4:0]  upper,         // last good point above the start
  output logic        upper_bounded,
  output logic        lower_bounded,
  output logic        word_sync,     // word is the sync word
  output logic        word_sync_tag, // copy of word_sync for the bunch tag
  output logic [11:0] word,          // last complete lane word, first bit in bit 11
  output logic [7:0]  word_check,    // CRC-8 part of the word, with the received CRC bits added
  output logic [3:0]  word_end       // slot and sample of the last word bit
);

  // Start points are even and kept as half the point, from 4 to 26
  localparam logic [3:0] FIRST_START = 4'd8;     // point 16, tap 64
  localparam logic [4:0] LAST_POINT  = 5'd31;
  localparam int         FRESH_TICKS = 5;

  // I/O CELLS
  logic       load_n;
  logic       move;
  logic       direction;
  logic       delayed;
  logic [3:0] q;              // q[3] is the oldest sample of the tick

  DELAYF delay_cell (
    .A(pad), .LOADN(load_n), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG()
  );

  IDDRX2F gear_cell (
    .D(delayed), .SCLK(clk_sys), .ECLK(clk_edge), .RST(1'b0), .ALIGNWD(1'b0),
    .Q0(q[3]), .Q1(q[2]), .Q2(q[1]), .Q3(q[0])
  );

  // BIT WINDOW
  // The word whose last bit is sample k of this tick is window[14-k -: 12].
  logic [11:0] history;
  logic [15:0] window;
  logic [3:0]  match;

  assign window = {history, q};

  always_comb
    for (int k = 0; k < 4; k++) match[k] = window[14-k -: 12] == SYNC_WORD;

  always_ff @(posedge clk_sys) history <= window[11:0];

  // WORD EXTRACTION
  // The four bits of a tick that end at sample word_end[1:0] are aligned first, and a word is the
  // aligned bits of three ticks, so the position select is 4 bits wide instead of 12. The first two
  // words after word_end changes mix two positions. No lane word is used that early, because
  // word_end changes only in the search.
  logic [3:0]  aligned;
  logic [7:0]  aligned_history;
  logic [11:0] word_next;
  logic        word_varied;    // word has a bit edge
  logic        varied_checked; // word_varied of the frame being judged

  assign aligned = window[4'd6 - {2'b00, word_end[1:0]} -: 4];
  assign word_next = {aligned_history, aligned};

  // CRC PART
  // The CRC-8 is linear, so the CRC of a frame is the sum of the CRCs of its lane words, each
  // placed at its frame bits with zeros elsewhere (the initial value is added seven times, which
  // is once). Each lane forms its part before the word register, and the receiver only adds the
  // seven parts and tests for zero, instead of a tree over 76 bits after the word registers.
  logic [83:0] placed;
  logic [7:0]  part;

  assign placed = 84'(word_next) << (12 * LANE);

  ofu_link_crc8 part_crc (.data(placed[75:0]), .crc(part));

  (* keep *) always_ff @(posedge clk_sys) begin
    aligned_history <= {aligned_history[3:0], aligned};
    if (slot == word_end[3:2]) begin
      word <= word_next;
      word_check <= part ^ placed[83:76];
      word_sync <= match[word_end[1:0]];
      word_sync_tag <= match[word_end[1:0]];
      word_varied <= word_next != 12'h000 && word_next != 12'hFFF;
    end
  end

  always_ff @(posedge clk_sys) varied_checked <= word_varied;

  // SYNC SEARCH
  logic [3:0] match_seen;
  logic [1:0] match_slot;
  logic [FRESH_TICKS-1:0] recent;   // sync word seen, one bit per tick
  logic [3:0] candidate;
  logic [1:0] first;

  always_comb begin
    first = 2'd3;
    for (int k = 3; k >= 0; k--) if (match_seen[k]) first = 2'(k);
  end

  assign fresh = |recent;

  always_ff @(posedge clk_sys) begin
    match_seen <= match;
    match_slot <= slot;
    if (rst_sys || evaluate || !capture) recent <= '0;
    else recent <= {recent[FRESH_TICKS-2:0], |match_seen};
    if (capture && |match_seen) candidate <= {match_slot, first};
  end

  // DELAY AND SCAN STATE
  typedef enum logic [1:0] {P_UP, P_DOWN, P_DONE} scan_phase_t;

  scan_phase_t phase;
  logic        stepped;        // first step of the upward scan taken
  logic        stepping;
  logic        passed;
  logic [1:0]  check;          // boundary recorded, held at start - 3, held at start + 3
  logic        advance;        // boundary seen again, two ticks ahead of evaluate
  logic        advance_held;   // advance one tick later, applied by evaluate
  logic        timeout_fail;   // shift_start one tick late, the next point is formed as a failure
  logic        timeout_move;   // shift_start two ticks late, the lane moves
  logic        failing;
  logic [3:0]  start;          // start point, in steps of 2 points
  logic [3:0]  start_step;
  logic [3:0]  start_sum;
  logic [4:0]  jump;           // next check, start or scan point
  logic        lower_target;
  logic        step_up;
  logic [4:0]  step_point;     // target one point up or down
  logic        step_carry;     // target not at 31 going up, or not at 0 going down

  assign done = phase[1];        // P_DONE is the only phase with bit 1 set
  assign confirmed = check == 2'd3;

  // START POINT WALK
  // The check points are 3 points below and above the start point. A miss moves the start
  // 4 points up, a failed lower check 2 points up and a failed upper check 2 points down, and a
  // locked lane that loses its boundary starts again at the same point. After a miss a start
  // point above 26 is taken 24 points lower. After a failed check a start point beyond either end
  // is taken 22 points back, a bit time and 117 ps, so that the step keeps its direction in the
  // eye of the neighbouring bit. With 24 points the step would turn round, and a lane whose bit
  // edges lie just above point 4 and just below point 26 would cycle between the two ends.
  // The next point is formed a tick ahead from the registered comparison, so one adder serves
  // both outcomes. A search time-out moves the lanes two ticks after shift_start, so that
  // shift_start only reaches flops. For a locked lane the next point is the first point of the
  // upward scan (start + 4) and, once the scan has stepped, the lower check point, where the
  // downward scan begins.
  assign failing = timeout_fail || !advance;

  always_comb begin
    unique case ({check, failing})
      3'b000:  start_step = 4'd14;    // start - 3
      3'b001:  start_step = 4'd2;
      3'b010:  start_step = 4'd1;     // start + 3
      3'b011:  start_step = 4'd1;
      3'b100:  start_step = 4'd0;
      3'b101:  start_step = 4'd15;
      default: start_step = stepped ? 4'd14 : 4'd2;
    endcase
    start_sum = start + start_step;
  end

  always_ff @(posedge clk_sys) begin
    timeout_fail <= shift_start;
    timeout_move <= timeout_fail;
    jump[0] <= (check == 2'd3) ? stepped : !failing && !check[1];
    if (!failing || check == 2'd3) jump[4:1] <= start_sum;
    else if (start_sum >= 4'd14) jump[4:1] <= {2'b00, start_sum[1], start_sum[0] | check[0]};
    else if (start_sum == 4'd1) jump[4:1] <= 4'd12;
    else jump[4:1] <= start_sum;
  end

  // One adder serves the scan steps and the bound of a failed round, and its carry marks the ends
  // of the range. A failed round steps the other way from a round begin of the same phase. The
  // direction is taken from round_end, because round_begin and round_end never come in one tick.
  assign step_up = (phase == P_UP) != round_end;
  assign {step_carry, step_point} = {1'b0, target} + {1'b0, {4{!step_up}}, 1'b1};

  // NEXT TARGET
  // A target moves to a check or start point, one point up or down, back to the lower check
  // point or to the centre, and holds otherwise. The frame result arrives late in the tick and
  // only enters the selects.
  logic round_failed;   // round failed in the up or down scan
  logic round_top;      // scan reached point 31
  logic round_step;
  logic restart;        // search goes on from the next start point
  logic use_step;
  logic target_move;
  logic [4:0] target_next;

  assign round_failed = active && round_end && !(passed && frame_good && told) &&
                        (phase == P_UP || phase == P_DOWN);

  always_comb begin
    round_top = active && round_begin && phase == P_UP && step_carry;
    round_step = active && round_begin && ((phase == P_UP && !step_carry) || (phase == P_DOWN && step_carry));
    restart = (timeout_move || (evaluate && !advance_held)) && check != 2'd3;
    use_step = round_failed ? phase != P_UP : round_step && stepped;
    target_move = centre_load || round_failed || round_top || round_step || restart ||
                  (evaluate && check != 2'd3);
    if (centre_load) target_next = centre;
    else if (use_step) target_next = step_point;
    else target_next = jump;
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys || load) begin
      load_n <= 1'b0;
      move <= 1'b0;
      direction <= 1'b0;
      stepping <= 1'b0;
      away <= 1'b0;
      tap <= '0;
      target <= {FIRST_START, 1'b0};
      start <= FIRST_START;
      phase <= P_UP;
      stepped <= 1'b0;
      check <= '0;
      word_end <= '0;
      upper_bounded <= 1'b0;
      lower_bounded <= 1'b0;
      told <= 1'b0;
    end else begin
      load_n <= 1'b1;
      away <= tap != target;
      lower_target <= target < tap;
      advance <= fresh && (check == 2'd0 || candidate == word_end);
      advance_held <= advance;

      // Delay steps of 4 taps
      if (step_begin) begin
        stepping <= tap != target;
        direction <= lower_target;
      end
      move <= pulse && stepping;
      if (step_end && stepping) begin
        tap <= tap + {{4{direction}}, 1'b1};
        stepping <= 1'b0;
      end

      // A word boundary must hold 3 points below and above the start point before the lane is
      // locked. A start point near a bit edge would flip with drift and fail the CRC of the
      // frames that judge the other lanes.
      if (evaluate) begin
        if (!advance_held) check <= 2'd0;
        else if (check != 2'd3) check <= check + 2'd1;
        if (check == 2'd0) word_end <= candidate;
      end
      if (restart) begin
        check <= 2'd0;
        start <= jump[4:1];
      end

      // Scan up from the point above the upper check to the first failing point, then down from
      // the point below the lower check. The check points and the points between them passed
      // the search and are not judged again, except the lower check point after the top point
      // is reached. A locked lane may still sit at its upper check point, and the first step of
      // the scan moves it on.
      if (round_top) phase <= P_DOWN;
      else if (active && round_begin && phase == P_DOWN && !step_carry) phase <= P_DONE;
      if (active && round_begin) stepped <= 1'b1;
      if (round_begin) passed <= 1'b1;
      else if (frame_check && !frame_good) passed <= 1'b0;

      // A lane word without a bit edge looks the same after a slip of one bit when the next
      // bit has its value too, so its frame passes the CRC either way. Empty candidates are
      // zero, so a running sender sends such words most of the time. A round counts a point as
      // good only after a frame that fails or has a bit edge in this lane's word.
      if (round_begin) told <= 1'b0;
      else if (frame_check && (!frame_good || varied_checked)) told <= 1'b1;
      if (round_failed) begin
        if (phase == P_UP) begin
          upper_bounded <= 1'b1;
          phase <= P_DOWN;
        end else if (phase == P_DOWN) begin
          lower_bounded <= 1'b1;
          phase <= P_DONE;
        end
      end

      // Last good point of the upward scan
      if (round_top) upper <= LAST_POINT;
      if (round_failed && phase == P_UP) upper <= step_point;

      if (target_move) target <= target_next;
    end
  end

endmodule
