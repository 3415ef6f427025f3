// Input link receiver with lane lock, deskew, bunch tracking, frame checks and the tagged alignment buffer.
module ofu_link_rx
  import ofu_pkg::*;
#(
  parameter int ORBIT = 3564
) (
  input  logic        clk_edge,
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic [6:0]  lane_pad,
  input  logic [1:0]  phase,
  input  logic        read_strobe,
  input  logic [11:0] read_bunch,
  input  logic        mask_force,
  input  logic [15:0] error_threshold,
  output logic        frame_strobe,
  output logic [83:0] frame,
  output logic        frame_ok,
  output logic        locked,
  output logic [6:0]  lane_locked,
  output logic        masked,
  output logic [7:0]  margin,
  output logic        crc_error,
  output logic        bunch_error,
  output logic        missing_frame
);

  localparam int MAX_SKEW      = 5;     // lane-to-lane skew in bit times
  localparam int ENTRIES       = 16;
  localparam int SEARCH_LIMIT  = ORBIT + 4;
  localparam int SYNC_LIMIT    = 2 * ORBIT + 2;
  localparam int SETTLE_TICKS  = 6;
  localparam int JUDGE_FRAMES  = 4;
  localparam int JUDGE_LIMIT   = 16;    // frames of a round without a telling frame
  localparam logic [4:0] CUT_CENTRE = 5'd4;     // 16 taps from the bounded end
  localparam logic [11:0] LAST_BUNCH = 12'(ORBIT - 1);

  // The lanes run on their own three-tick count, so a jump of the tick phase at a
  // bunch-counter reset cannot break word lock. Frames reach the local crossing
  // through the buffer tags alone.
  logic unused_phase;
  assign unused_phase = ^phase;

  // TICK COUNTS
  // Compares with a constant limit are written out, so that they map to lookup tables and not to
  // a carry chain of their own.
  function automatic logic above(input logic [12:0] value, input logic [12:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 13; i++) result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  logic [1:0]  slot;
  logic [7:0]  ticks;
  logic [12:0] waited;        // crossings in the current lock step
  logic        waited_any;    // waited is not zero
  logic        wait_clear;
  logic        search_timeout;
  logic        searching;     // state is L_SEARCH, from its second tick
  logic        sync_timeout;
  logic        settled;       // no lane away on the last tick

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      slot <= '0;
      ticks <= '0;
    end else begin
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
      ticks <= ticks + 8'd1;
    end
    if (rst_sys || wait_clear) begin
      waited <= '0;
      waited_any <= 1'b0;
    end else if (slot == 2'd0) begin
      if (!(&waited)) waited <= waited + 13'd1;
      waited_any <= 1'b1;
    end
    search_timeout <= !wait_clear && above(waited, 13'(SEARCH_LIMIT));
    sync_timeout <= !wait_clear && above(waited, 13'(SYNC_LIMIT));
  end

  // LANES
  logic             load;
  logic             step_begin;
  logic             pulse;
  logic             step_end;
  logic             capture;
  logic             evaluate;
  logic             shift_start;
  logic [6:0]       active;
  logic             round_begin;
  logic             judge_check;
  logic [6:0]       lane_good;
  logic             round_end;
  logic [6:0]       centre_load;
  logic [4:0]       centre;
  logic [6:0]       fresh;
  logic [6:0]       away;
  logic [6:0]       done;
  logic [6:0]       told;
  logic [6:0][4:0]  taps;
  logic [6:0][4:0]  targets;
  logic [6:0][4:0]  uppers;
  logic [6:0]       upper_bounded;
  logic [6:0]       lower_bounded;
  logic [6:0]       word_sync;
  logic [6:0]       word_sync_tag;
  logic [6:0][11:0] words;
  logic [6:0][7:0]  word_checks;
  logic [6:0][3:0]  ends;

  for (genvar l = 0; l < LANES_IN; l++) begin : lanes
    ofu_link_lane #(.LANE(l)) lane (
      .clk_edge(clk_edge),
      .clk_sys(clk_sys),
      .rst_sys(rst_sys),
      .pad(lane_pad[l]),
      .slot(slot),
      .load(load),
      .step_begin(step_begin),
      .pulse(pulse),
      .step_end(step_end),
      .capture(capture),
      .evaluate(evaluate),
      .shift_start(shift_start),
      .active(active[l]),
      .round_begin(round_begin),
      .frame_check(judge_check),
      .frame_good(lane_good[l]),
      .round_end(round_end),
      .centre_load(centre_load[l]),
      .centre(centre),
      .fresh(fresh[l]),
      .confirmed(lane_locked[l]),
      .away(away[l]),
      .done(done[l]),
      .told(told[l]),
      .tap(taps[l]),
      .target(targets[l]),
      .upper(uppers[l]),
      .upper_bounded(upper_bounded[l]),
      .lower_bounded(lower_bounded[l]),
      .word_sync(word_sync[l]),
      .word_sync_tag(word_sync_tag[l]),
      .word(words[l]),
      .word_check(word_checks[l]),
      .word_end(ends[l])
    );
  end

  // FRAME CHECK
  // The CRC result of the assembled frame is registered on the write tick and used on the
  // next one, both for the buffer entry and for the eye scan.
  logic [1:0]  write_slot;
  logic [1:0]  spare_bits;
  logic        frame_tick;
  logic [7:0]  syndrome;         // CRC-8 of the frame data added to its CRC field
  logic [6:0]  sync_checked;
  logic        checked;
  logic        crc_checked;
  logic        fresh_anchor;
  logic        told_all;         // every active lane has judged a telling frame in this round
  logic        sync_majority;    // checked frame is a sync frame, possibly with bad lanes
  logic [83:0] frame_in;

  assign frame_in = words;

  always_comb begin
    syndrome = '0;
    for (int l = 0; l < LANES_IN; l++) syndrome ^= word_checks[l];
  end

  assign frame_tick = slot == write_slot;
  assign lane_good = sync_checked | {7{crc_checked}};

  // The lanes and the alignment buffer have their own flops of the CRC result, because the two
  // ends of the receiver are placed apart and a shared flop pulled the result to the read side.
  logic crc_buffer;

  (* keep *) always_ff @(posedge clk_sys) begin
    crc_checked <= syndrome == 8'h00;
    crc_buffer <= syndrome == 8'h00;
  end

  always_ff @(posedge clk_sys) begin
    sync_checked <= word_sync;
    sync_majority <= $countones(word_sync) >= 4;
    checked <= frame_tick && !rst_sys;
    settled <= !(|away);
    told_all <= &(told | ~active);
    fresh_anchor <= $countones(fresh) >= 4;
  end

  // LOCK SEQUENCE
  typedef enum logic [3:0] {
    L_LOAD, L_STEP, L_SEARCH, L_ANCHOR, L_EVALUATED, L_SKEW, L_SKEW_DONE, L_SCAN, L_ROUND,
    L_SETTLE, L_JUDGE, L_CENTRE, L_SYNC, L_LOCKED
  } link_state_t;

  link_state_t state;
  link_state_t after_step;
  logic [3:0]  step_tick;
  logic [3:0]  count;
  logic        parallel;      // idle sender, every lane judged on its own sync word
  logic        returned;      // lanes sent back to their start points for the scan decision
  logic [2:0]  lane_index;
  logic        running;
  logic [11:0] tag_after;     // tag of the next frame unless it is a sync frame
  logic        ahead;         // current tag is ORBIT-2, the sync frame comes next, for the lock state
  logic        write_now;
  logic        write_entry;   // copy of write_now for the alignment buffer
  logic        write_tag;     // copy of write_now for the bunch tag
  logic        tag_open;      // state is L_LOCKED, copy for the bunch tag
  logic        buffer_open;   // state is L_LOCKED, copy for the alignment buffer
  logic        is_sync;
  logic        sync_fault;
  logic [11:0] tag_next;
  logic        error_relock;
  logic        relock;        // error_relock held at the lock state
  logic        link_good;     // locked and running

  // Eye centre of one lane
  logic [4:0] lower_point;
  logic [4:0] upper_point;
  logic [1:0] bounds;
  logic [5:0] point_sum;

  // LANE SKEW
  // Each lane is tried as the earliest, one lane pair per tick. The smallest spread of the
  // positions modulo 12 bits gives the latest lane, whose word completes last.
  logic       skew_run;
  logic [2:0] skew_first;
  logic [2:0] skew_other;
  logic [3:0] first_end [4];    // per pipeline stage
  logic [3:0] pair_opens;
  logic [3:0] pair_closes;
  logic [3:0] other_end;
  logic [4:0] difference;
  logic [3:0] distance;
  logic [3:0] spread;
  logic [3:0] best_spread;
  logic [3:0] best_first;
  logic [4:0] latest_sum;
  logic [3:0] latest_end;

  always_ff @(posedge clk_sys) begin
    first_end[0] <= ends[skew_first];
    other_end <= ends[skew_other];
    pair_opens[0] <= skew_run && skew_other == 3'd0;
    pair_closes[0] <= skew_run && skew_other == 3'(LANES_IN - 1);

    difference <= {1'b0, other_end} - {1'b0, first_end[0]};
    distance <= difference[4] ? difference[3:0] + 4'd12 : difference[3:0];
    if (pair_opens[2] || distance > spread) spread <= distance;

    for (int s = 1; s < 4; s++) begin
      first_end[s] <= first_end[s-1];
      pair_opens[s] <= pair_opens[s-1];
      pair_closes[s] <= pair_closes[s-1];
    end

    if (state == L_EVALUATED) best_spread <= '1;
    else if (pair_closes[3] && spread < best_spread) begin
      best_spread <= spread;
      best_first <= first_end[3];
    end
    latest_sum <= {1'b0, best_first} + {1'b0, best_spread};
    latest_end <= (latest_sum >= 5'd12) ? 4'(latest_sum - 5'd12) : latest_sum[3:0];
  end

  always_comb begin
    shift_start = searching && !fresh_anchor && search_timeout;
    is_sync = &word_sync;
    sync_fault = (is_sync && running && !ahead) || (!is_sync && ahead);
    load = state == L_LOAD;
    capture = state != L_LOAD;
    step_begin = state == L_STEP && step_tick == 4'd1;
    pulse = state == L_STEP && !step_tick[0] && step_tick >= 4'd2 && step_tick <= 4'd8;
    step_end = state == L_STEP && step_tick == 4'd9;
  end

  // WRITE STROBE
  // The state is L_LOCKED on the next tick exactly when lock_next is set. The write strobe is
  // formed a tick ahead on every frame tick, whatever the state, so the lock decisions start at a
  // flop, and the alignment buffer and the bunch tag have kept copies of it. The sync frame on
  // which the link locks is only known on its own frame tick, which can be the first tick of
  // L_SYNC, and is written like any other. An entry written while the link is not locked is
  // dropped at once with the others.
  logic lock_next;
  logic running_next;
  logic running_read;   // copy of running for the read side
  logic link_usable;    // link_good and not masked

  always_comb
    lock_next = !rst_sys && ((state == L_SYNC && frame_tick && waited_any && is_sync) ||
                             (state == L_LOCKED && !(write_now && sync_fault) && !relock));

  always_comb begin
    if (rst_sys || state == L_LOAD)                                  running_next = 1'b0;
    else if (state == L_SYNC && frame_tick && waited_any && is_sync) running_next = 1'b0;
    else if (state == L_LOCKED && write_now && !is_sync)             running_next = 1'b1;
    else                                                             running_next = running;
  end

  (* keep *) always_ff @(posedge clk_sys) begin
    write_now <= !rst_sys && write_slot == ((slot == 2'd2) ? 2'd0 : slot + 2'd1);
    write_entry <= !rst_sys && write_slot == ((slot == 2'd2) ? 2'd0 : slot + 2'd1);
    write_tag <= !rst_sys && write_slot == ((slot == 2'd2) ? 2'd0 : slot + 2'd1);
    tag_open <= lock_next;
    buffer_open <= lock_next;
    locked <= lock_next;
    running <= running_next;
    running_read <= running_next;
  end

  // BUNCH TAG
  // The tag counter goes with the buffer stage toward the read side, so it takes the sync-word
  // flags, the write strobe and the lock flag from copies of its own, and the lock state reads a
  // registered copy of its compare (ahead). Logic that the two ends shared was placed at the
  // counter and put two long nets on one lock path.
  logic       is_sync_tag;
  logic       ahead_tag;

  assign is_sync_tag = &word_sync_tag;
  assign ahead_tag = tag_after == LAST_BUNCH;
  assign tag_next = is_sync_tag ? LAST_BUNCH : tag_after;

  always_ff @(posedge clk_sys) begin
    if (!tag_open) begin
      tag_after <= '0;
      ahead <= LAST_BUNCH == 12'd0;
    end else if (write_tag) begin
      if (is_sync_tag || ahead_tag) begin
        tag_after <= '0;
        ahead <= LAST_BUNCH == 12'd0;
      end else begin
        tag_after <= tag_after + 12'd1;
        ahead <= tag_after == LAST_BUNCH - 12'd1;
      end
    end
  end

  // LINK GOOD
  // Locked and running is the AND of the read side's own copies of the two flags, so the read
  // checks neither decode the state nor reach back to the lanes. A flag registered from the lock
  // terms made the placer pull the lock logic that it shares with the state toward the read side
  // (runs N and O).
  assign link_good = buffer_open && running_read;

  // The mask setting comes from the clk_sys registers across the die and resets a flop of the
  // read side that is loaded with the next lock and running values. The frame clear, frame_ok
  // and masked take this flop and no other lock or mask term, so no LUT of theirs is drawn toward
  // the registers. A new setting takes effect one tick later.
  always_ff @(posedge clk_sys) begin
    if (mask_force) link_usable <= 1'b0;
    else link_usable <= lock_next && running_next;
  end

  always_ff @(posedge clk_sys) begin
    link_state_t state_next;
    logic [2:0]  lane_index_next;
    logic        parallel_next;

    state_next = state;
    lane_index_next = lane_index;
    parallel_next = parallel;
    round_begin <= 1'b0;
    centre_load <= '0;
    wait_clear <= 1'b0;

    if (rst_sys) begin
      state_next = L_LOAD;
      skew_run <= 1'b0;
      skew_first <= '0;
      skew_other <= '0;
      write_slot <= '0;
      spare_bits <= '0;
      parallel_next = 1'b0;
      lane_index_next = '0;
      step_tick <= '0;
      count <= '0;
    end else begin
      unique case (state)
        L_LOAD: begin
          parallel_next = 1'b0;
          lane_index_next = '0;
          wait_clear <= 1'b1;
          after_step <= L_SEARCH;
          step_tick <= 4'd15;
          state_next = L_STEP;
        end

        // Steps of 4 taps, one MOVE pulse every two ticks, until every lane is at its target.
        // The first two ticks let a new target reach the registered away flags and the settled
        // flag, which keeps the lanes' OR off the state's enable.
        L_STEP: begin
          step_tick <= (step_tick == 4'd9 || step_tick == 4'd15) ? 4'd0 : step_tick + 4'd1;
          if (step_tick == 4'd2 && settled) begin
            wait_clear <= 1'b1;
            count <= '0;
            state_next = after_step;
          end
        end

        // An anchor is a sync word on at least four lanes within a few ticks. Random data
        // gives one on a single lane about ten times per orbit, but almost never on four.
        // A move to a new start point can outlast the search time-out, and the registered
        // search_timeout is still set on the first search tick, so the time-out is taken only
        // from the second one. The lanes take their new targets two ticks after a time-out, so
        // the step waits a tick longer.
        L_SEARCH: begin
          count <= '0;
          if (fresh_anchor) begin
            state_next = L_ANCHOR;
          end else if (shift_start) begin
            wait_clear <= 1'b1;
            after_step <= L_SEARCH;
            step_tick <= 4'd14;
            state_next = L_STEP;
          end
        end

        // Late lanes get two more ticks to show their sync word. The lanes judge it two ticks
        // later, from a registered compare and the next point formed from it.
        L_ANCHOR: begin
          count <= count + 4'd1;
          if (evaluate) begin
            state_next = L_EVALUATED;
          end
        end

        L_EVALUATED: begin
          wait_clear <= 1'b1;
          after_step <= L_SEARCH;
          if (&lane_locked) begin
            skew_run <= 1'b1;
            skew_first <= '0;
            skew_other <= '0;
            state_next = L_SKEW;
          end else begin
            step_tick <= 4'd15;
            state_next = L_STEP;
          end
        end

        L_SKEW: begin
          skew_other <= (skew_other == 3'(LANES_IN - 1)) ? 3'd0 : skew_other + 3'd1;
          if (skew_other == 3'(LANES_IN - 1)) begin
            skew_first <= skew_first + 3'd1;
            if (skew_first == 3'(LANES_IN - 1)) begin
              skew_run <= 1'b0;
              count <= '0;
              state_next = L_SKEW_DONE;
            end
          end
        end

        // The spread check waits for the pipeline and the latest position to settle
        L_SKEW_DONE: begin
          count <= count + 4'd1;
          skew_first <= '0;
          if (count == 4'd7) begin
            write_slot <= (latest_end[3:2] == 2'd2) ? 2'd0 : latest_end[3:2] + 2'd1;
            spare_bits <= 2'd3 - latest_end[1:0];
            returned <= 1'b0;
            if (best_spread > 4'(MAX_SKEW)) state_next = L_LOAD;
            else state_next = L_SCAN;
          end
        end

        // Idle senders let every lane be judged on its own sync word, so all lanes scan
        // together. Running senders are judged by the frame CRC, one lane at a time. Lanes may
        // still sit at their upper check points, and lanes without skew whose check points lie on
        // a bit edge garble an idle frame together. A frame with neither the sync word on most
        // lanes nor a good CRC is therefore taken again with every lane back at its start point,
        // and only a second one is taken as data.
        L_SCAN: if (checked) begin
          lane_index_next = '0;
          if (sync_majority || crc_checked || returned) begin
            parallel_next = sync_majority;
            state_next = L_ROUND;
          end else begin
            returned <= 1'b1;
            after_step <= L_SCAN;
            step_tick <= 4'd15;
            state_next = L_STEP;
          end
        end

        // A lane is centred as soon as its scan ends, so that it cannot fail the frames
        // that judge the next lane.
        L_ROUND: begin
          after_step <= L_SETTLE;
          count <= '0;
          if (parallel ? &done : done[lane_index]) begin
            state_next = L_CENTRE;
          end else begin
            round_begin <= 1'b1;
            step_tick <= 4'd15;
            state_next = L_STEP;
          end
        end

        L_SETTLE: begin
          count <= count + 4'd1;
          if (count == 4'(SETTLE_TICKS - 1)) begin
            count <= '0;
            state_next = L_JUDGE;
          end
        end

        // A failed data frame cannot be charged to one lane while all lanes scan together, so a
        // sender that starts its orbit during the scan restarts the lock. Only a frame that passes
        // its CRC without the sync word on most lanes is taken as data. Lanes without skew that sit
        // on a bit edge together garble an idle frame too, at every try, and fail their point.
        L_JUDGE: if (checked) begin
          count <= count + 4'd1;
          if (parallel && !sync_majority && crc_checked) state_next = L_LOAD;
          else if (round_end) begin
            state_next = L_ROUND;
          end
        end

        // One lane per four ticks: bounds, sum, centre, load. The scan starts outside the check
        // points, so every range is at least 6 points wide and its centre lies at least 3 points
        // inside every bounded end.
        L_CENTRE: begin
          count <= (count == 4'd3) ? 4'd0 : count + 4'd1;
          unique case (count)
            4'd0: begin
              lower_point <= targets[lane_index];
              upper_point <= uppers[lane_index];
              bounds <= {upper_bounded[lane_index], lower_bounded[lane_index]};
            end
            4'd1: point_sum <= {1'b0, lower_point} + {1'b0, upper_point};
            4'd2: begin
              if (bounds == 2'b10) centre <= upper_point - CUT_CENTRE;
              else if (bounds == 2'b01) centre <= lower_point + CUT_CENTRE;
              else centre <= point_sum[5:1];
            end
            default: begin
              centre_load[lane_index] <= 1'b1;
              lane_index_next = lane_index + 3'd1;
              if (lane_index == 3'(LANES_IN - 1)) after_step <= L_SYNC;
              else after_step <= L_ROUND;
              if (lane_index == 3'(LANES_IN - 1) || !parallel) begin
                step_tick <= 4'd15;
                state_next = L_STEP;
              end
            end
          endcase
        end

        L_SYNC: begin
          if (frame_tick && waited_any && is_sync) begin
            state_next = L_LOCKED;
          end else if (sync_timeout) begin
            state_next = L_LOAD;
          end
        end

        L_LOCKED: begin
          if (write_now && sync_fault) state_next = L_LOAD;
          if (relock) state_next = L_LOAD;
        end

        default: state_next = L_LOAD;
      endcase
    end

    state <= state_next;

    lane_index <= lane_index_next;
    parallel <= parallel_next;

    // LANE COMMANDS
    // The lane commands leave the controller from flops and are formed a tick ahead. Checked
    // frames are three ticks apart, so the state cannot leave L_JUDGE on the tick before one.
    // A round ends with its fourth judged frame or the first one after that once every active
    // lane has judged a telling frame, and after JUDGE_LIMIT frames in any case. A lane without
    // a telling frame then fails the point.
    evaluate <= !rst_sys && state == L_ANCHOR && count == 4'd2;
    searching <= !rst_sys && state == L_SEARCH && !fresh_anchor && !shift_start;
    judge_check <= !rst_sys && frame_tick &&
                   (state == L_JUDGE || (state == L_SETTLE && count == 4'(SETTLE_TICKS - 1)));
    round_end <= !rst_sys && frame_tick && state == L_JUDGE &&
                 ((count >= 4'(JUDGE_FRAMES - 1) && told_all) || count == 4'(JUDGE_LIMIT - 1));
    for (int l = 0; l < LANES_IN; l++) active[l] <= parallel_next || lane_index_next == 3'(l);
  end

  // ALIGNMENT BUFFER
  // Entry n holds the frame whose tag has n in its low four bits, so only the upper eight tag bits
  // are stored. An entry is consumed by its read and all entries are dropped whenever the link is
  // not locked.
  // A frame is staged in flops at the lanes for one tick and written from there, so the write
  // decode and the lock state have no path in common. A read on the tick of the write takes the
  // staged frame.
  typedef struct packed {
    logic [7:0]  written;
    logic        crc;
    logic        sync;
    logic [11:4] tag;
    logic [83:0] frame;
  } entry_t;

  entry_t             entries [ENTRIES];
  logic [ENTRIES-1:0] valid;
  entry_t             staged;
  logic [7:0]         stage_ticks;
  logic               stage_sync;
  logic [11:0]        stage_tag;
  logic [83:0]        stage_frame;
  logic               stage_write;
  logic               staged_read;   // read of the staged entry
  entry_t             selected;
  entry_t             stored;        // entry at the read index
  logic [3:0]         read_index;

  always_ff @(posedge clk_sys) begin
    stage_write <= write_entry;
    stage_ticks <= ticks;
    stage_sync <= is_sync_tag;
    stage_tag <= tag_next;
    stage_frame <= frame_in;
  end

  assign staged = {stage_ticks, crc_buffer, stage_sync, stage_tag[11:4], stage_frame};

  assign read_index = read_bunch[3:0];
  assign staged_read = stage_write && stage_tag[3:0] == read_index;
  assign stored = entries[read_index];
  assign selected = staged_read ? staged : stored;

  always_ff @(posedge clk_sys)
    if (stage_write) entries[stage_tag[3:0]] <= staged;

  always_ff @(posedge clk_sys) begin
    if (rst_sys || !buffer_open) begin
      valid <= '0;
    end else begin
      if (stage_write) valid[stage_tag[3:0]] <= 1'b1;
      if (read_strobe) valid[read_index] <= 1'b0;
    end
  end

  // ALIGNMENT READ
  logic        read_taken;
  logic        read_hit;
  logic        read_crc;
  logic        read_bunch_good;
  logic        read_sync;
  logic [83:0] read_frame;
  logic        read_first;   // read of bunch 0
  logic [7:0]  read_age;

  // The tag and bunch compares and the age are formed for the staged and the stored entry side
  // by side and the staged-read select comes last, so the staged tag does not pass through the
  // entry mux and a compare or the age adder in series.
  logic        staged_hit;
  logic        stored_hit;
  logic        staged_bunch_good;
  logic        stored_bunch_good;
  logic [7:0]  staged_age;
  logic [7:0]  stored_age;

  always_comb begin
    staged_hit = staged.tag == read_bunch[11:4];
    stored_hit = valid[read_index] && stored.tag == read_bunch[11:4];
    staged_bunch_good = staged.frame[75:72] == read_bunch[3:0];
    stored_bunch_good = stored.frame[75:72] == read_bunch[3:0];
    staged_age = ticks + ~stage_ticks;
    stored_age = ticks + ~stored.written;
  end

  // Kept, because read_first is the same in every link and a merged copy would span the die.
  (* keep *) always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_strobe;
    end
    if (read_strobe) begin
      read_crc <= selected.crc;
      read_hit <= staged_read ? staged_hit : stored_hit;
      read_bunch_good <= staged_read ? staged_bunch_good : stored_bunch_good;
      read_sync <= selected.sync;
      read_frame <= selected.frame;
      read_first <= read_bunch == 12'd0;
      read_age <= staged_read ? staged_age : stored_age;
    end
  end

  // FRAME CHECKS
  logic        crc_good;
  logic        bunch_good;
  logic        frame_good;
  logic        accept;
  logic [9:0]  slack;
  logic [15:0] orbit_errors;
  logic        error_now;
  logic        over_threshold;   // compared ahead, since the count changes at most once per crossing
  logic        at_threshold;
  logic        zero_threshold;

  always_comb begin
    crc_good = read_crc;
    bunch_good = read_bunch_good;
    frame_good = read_hit && (read_sync || (crc_good && bunch_good));
    accept = link_usable && frame_good;
    slack = {read_age, spare_bits};
    error_now = read_taken && link_good && !frame_good;
  end

  // The relock decision is registered at the read side and again at the lock state, so that no
  // path runs from one end of the receiver to the other through logic. The lock flag still falls
  // before the next read is checked.
  logic relock_next;

  always_comb
    if (read_first) relock_next = error_now && zero_threshold;
    else relock_next = read_taken && link_good && (over_threshold || (error_now && at_threshold));

  always_ff @(posedge clk_sys)
    error_relock <= !rst_sys && relock_next;

  (* keep *) always_ff @(posedge clk_sys)
    relock <= !rst_sys && error_relock;

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      frame_strobe <= 1'b0;
      frame_ok <= 1'b0;
      crc_error <= 1'b0;
      bunch_error <= 1'b0;
      missing_frame <= 1'b0;
      orbit_errors <= '0;
      margin <= '0;
    end else begin
      frame_strobe <= read_taken;
      crc_error <= 1'b0;
      bunch_error <= 1'b0;
      missing_frame <= 1'b0;

      if (read_taken) begin
        frame_ok <= accept;
        if (link_good) begin
          missing_frame <= !read_hit;
          crc_error <= read_hit && !read_sync && !crc_good;
          bunch_error <= read_hit && !read_sync && crc_good && !bunch_good;
        end
      end

      // Errors per orbit, counted from the read of bunch 0
      if (!link_good) orbit_errors <= '0;
      else if (read_taken && read_first) orbit_errors <= {15'd0, error_now};
      else if (error_now && !(&orbit_errors)) orbit_errors <= orbit_errors + 16'd1;
      over_threshold <= orbit_errors > error_threshold;
      at_threshold <= orbit_errors >= error_threshold;
      zero_threshold <= error_threshold == '0;

      // Smallest write-to-read margin since lock
      if (!buffer_open) margin <= '0;
      else if (!running) margin <= '1;
      else if (read_taken && read_hit && (slack < {2'b00, margin})) margin <= slack[7:0];
    end
  end

  // The frame is cleared through the flip-flop reset, which saves a gate on every bit
  always_ff @(posedge clk_sys) begin
    if (rst_sys || (read_taken && !(accept && !read_sync))) frame <= '0;
    else if (read_taken) frame <= read_frame;
  end

  // The mask is registered with the frame, so a frame with frame_ok low is always
  // explained by masked or by an event of the same tick.
  always_ff @(posedge clk_sys) begin
    if (rst_sys) masked <= 1'b1;
    else masked <= !link_usable;
  end

endmodule
