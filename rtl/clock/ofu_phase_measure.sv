// Locates the crossing-clock edge in the clk_sys frame and fixes the clk_sys phase against an expected position.
module ofu_phase_measure #(
  parameter int TAP_PS            = 25,  // assumed DELAYF tap
  parameter int SCAN_TAPS         = 128,
  parameter int SETTLE_TICKS      = 8,
  parameter int OBSERVE_CROSSINGS = 16,
  parameter int ACCEPT_GUARD_TAPS = 8,
  parameter int MAX_ALIGN_STEPS   = 2,
  parameter int ALIGN_WAIT_TICKS  = 32
) (
  input  logic        clk_edge,
  input  logic        clk_sys,
  input  logic        rst_measure,
  input  logic        reference_pad,      // crossing_ref, LVDS
  input  logic [13:0] expected_ps,        // edge position after a clk_sys edge, quasi-static
  input  logic [11:0] tolerance_ps,       // quasi-static
  output logic        clkdiv_align,       // ALIGNWD of the CLKDIVF
  output logic        phase_done,
  output logic        phase_lost,
  output logic        phase_corrected,    // the start needed ALIGNWD
  output logic        phase_marginal,     // the start was accepted near the window limit
  output logic [13:0] edge_ps,            // measured position after a clk_sys edge
  output logic        crossing_mark,      // the tick that holds the crossing-clock edge
  output logic        heartbeat
);

  localparam int TAPS_PER_SAMPLE = (2083 + TAP_PS / 2) / TAP_PS;
  localparam int TICK_TAPS       = 4 * TAPS_PER_SAMPLE;
  localparam int CROSSING_TAPS   = 3 * TICK_TAPS;
  localparam int OBSERVE_TICKS   = 3 * OBSERVE_CROSSINGS;
  localparam int TAPS_PER_KPS    = (1024 * 1024 / TAP_PS + 512) / 1024;  // taps per 1024 ps

  // HEARTBEAT
  // Free running and outside the reset, so the controller sees clk_sys whatever its reset state.
  logic [3:0] heartbeat_count = '0;

  always_ff @(posedge clk_sys) heartbeat_count <= heartbeat_count + 1'b1;

  assign heartbeat = heartbeat_count[3];

  // REFERENCE PATH
  logic       delay_loadn;
  logic       delay_move;
  logic       delayed;
  logic [3:0] iddr_q;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) u_delay (
    .A         (reference_pad),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (1'b0),
    .Z         (delayed),
    .CFLAG     ()
  );

  IDDRX2F #(
    .GSR ("DISABLED")
  ) u_iddr (
    .D       (delayed),
    .SCLK    (clk_sys),
    .ECLK    (clk_edge),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .Q0      (iddr_q[0]),
    .Q1      (iddr_q[1]),
    .Q2      (iddr_q[2]),
    .Q3      (iddr_q[3])
  );

  // EDGE DETECTION
  // Q0 is the earliest sample. window[0] is the last sample of the previous tick, and
  // an edge at index k lies just before sample k of the current tick.
  logic [3:0] sample;
  logic       last_sample;
  logic [4:0] window;
  logic       edge_seen;
  logic [1:0] edge_index;
  logic [1:0] tick;                     // free-running crossing frame of the measurement
  logic       event_valid;
  logic [3:0] event_bin;

  always_ff @(posedge clk_sys) begin
    sample      <= iddr_q;
    last_sample <= sample[3];
  end

  always_ff @(posedge clk_sys) begin
    if (rst_measure) tick <= '0;
    else             tick <= (tick == 2'd2) ? 2'd0 : tick + 1'b1;
  end

  assign window = {sample, last_sample};

  always_comb begin
    edge_seen  = 1'b0;
    edge_index = '0;
    for (int k = 3; k >= 0; k--) begin
      if (!window[k] && window[k+1]) begin
        edge_seen  = 1'b1;
        edge_index = 2'(k);
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    event_valid <= edge_seen;
    event_bin   <= {tick, edge_index};
  end

  // Products by the constants of the scan are sums of shifts, so that no multiplier is used.
  function automatic logic signed [23:0] scaled(input logic signed [23:0] value, input int factor);
    logic signed [23:0] sum;
    sum = '0;
    for (int b = 0; b < 12; b++)
      if (factor[b]) sum = sum + (value <<< b);
    return sum;
  endfunction

  // SCAN
  // The arithmetic of a tap and of a decision is cut into one add or compare per state,
  // since each state runs once per tap or once per scan. The bins of a tap are copied when
  // the delay moves on and are evaluated while the next tap settles and is observed, so a
  // tap takes 57 ticks.
  typedef enum logic [3:0] {
    LOAD     = 4'd0,
    SETTLE   = 4'd1,
    OBSERVE  = 4'd2,
    DRAIN    = 4'd3,
    MOVE     = 4'd6,
    SUM      = 4'd7,
    POSITION = 4'd8,
    SPLIT    = 4'd9,
    FOLD     = 4'd10,
    EXPECT   = 4'd11,
    DECIDE   = 4'd12,
    ALIGN    = 4'd13,
    FAILED   = 4'd14
  } state_t;

  typedef enum logic [2:0] {
    IDLE          = 3'd0,
    LEAD          = 3'd1,
    STEP          = 3'd2,
    RELATIVE      = 3'd3,
    UPDATE        = 3'd4
  } evaluate_t;

  state_t     state;
  evaluate_t  evaluate;
  logic [3:0] lead_timer;
  logic [6:0] evaluate_tap;             // tap of the copied bins
  logic [4:0] bin_copy [12];
  logic [6:0] edge_count_copy;
  logic [7:0] timer;
  logic [6:0] tap;
  logic [4:0] bin [12];                 // edges seen at each of the 12 samples of a crossing
  logic [4:0] leader_count;
  logic [3:0] leader;                   // bin with the highest count, the lowest on a tie
  logic [4:0] lead_value;
  logic [3:0] lead_index;
  logic [6:0] edge_count;
  logic [3:0] first_index;
  logic       index_changed;
  logic       scan_error;
  logic [1:0] align_steps;
  logic [1:0] mark_tick;
  logic signed [4:0] leader_difference;  // -11 to 11, sign in bit 4

  assign leader_difference = $signed({1'b0, leader}) - $signed({1'b0, first_index});

  // BOUNDS AND POSITION
  // At tap t with edge index i the edge lies at most 83 i - t taps after the start of the
  // frame, and this bound is tight at the taps next to an index change. The lowest bound of
  // the scan is the position. It is kept relative to the bound of tap 0 as
  // 83 (i - i0) - t. Jitter near a sample boundary only raises single bounds, or lowers
  // them by the few taps that the jitter spans.
  logic signed [4:0]  index_step;       // i - i0, -6 to 5
  logic signed [10:0] bound_relative;
  logic signed [10:0] bound_offset;     // lowest bound so far
  logic [10:0] position_sum;
  logic [9:0]  position;                // in the crossing, 0 to CROSSING_TAPS-1
  logic [9:0]  locked_position;
  logic [9:0]  tick_position;           // in the tick, 0 to TICK_TAPS-1
  logic [1:0]  position_tick;
  logic [9:0]  drift_difference;
  logic [9:0]  expected_difference;
  logic [9:0]  drift_distance;
  logic [9:0]  expected_distance;

  // Compare with a bound bit by bit from the least significant end. With a constant bound
  // this maps to a few lookup tables, where a relational operator becomes a carry chain.
  function automatic logic at_least(input logic [10:0] value, input logic [10:0] bound);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 11; i++) result = bound[i] ? (value[i] && result) : (value[i] || result);
    return result;
  endfunction

  // Difference a - b modulo period, for a and b below period.
  function automatic logic [9:0] modulo_difference(input logic [9:0] a, input logic [9:0] b,
                                                   input logic [9:0] period);
    logic [10:0] difference;
    difference = {1'b0, a} + {1'b0, period} - {1'b0, b};
    if (difference >= {1'b0, period}) difference = difference - {1'b0, period};
    return difference[9:0];
  endfunction

  // Distance on the circle from a modulo difference.
  function automatic logic [9:0] fold(input logic [9:0] difference, input logic [9:0] period);
    return at_least(11'(difference), 11'(period[9:1]) + 11'd1) ? period - difference : difference;
  endfunction

  // SETTINGS IN TAPS
  // The expected position is read only in FOLD and the tolerance only in DECIDE, so one
  // product serves both. The expected position is taken in SUM and the tolerance in SPLIT,
  // and each is converted two ticks later. Both settings arrive from the synchronizer beside
  // the clk_sys registers and are copied into plain flops here before the choice.
  logic [13:0] expected_copy;
  logic [11:0] tolerance_copy;
  logic [13:0] setting_held;
  logic [23:0] setting_product;
  logic [9:0]  expected_taps;
  logic [9:0]  tolerance_taps;

  always_ff @(posedge clk_sys) begin
    expected_copy   <= expected_ps;
    tolerance_copy  <= tolerance_ps;
    setting_held    <= (state == SPLIT) ? 14'(tolerance_copy) : expected_copy;
    setting_product <= scaled(24'(setting_held), TAPS_PER_KPS);
    if (state == SPLIT)
      expected_taps <= at_least(11'(setting_product[19:10]), 11'(TICK_TAPS)) ? 10'(TICK_TAPS - 1) : setting_product[19:10];
    if (state == EXPECT)
      tolerance_taps <= setting_product[19:10];
  end

  always_ff @(posedge clk_sys) begin
    if (rst_measure) begin
      state               <= LOAD;
      evaluate            <= IDLE;
      lead_timer          <= '0;
      evaluate_tap        <= '0;
      edge_count_copy     <= '0;
      for (int k = 0; k < 12; k++) bin_copy[k] <= '0;
      timer               <= '0;
      tap                 <= '0;
      leader_count        <= '0;
      leader              <= '0;
      lead_value          <= '0;
      lead_index          <= '0;
      edge_count          <= '0;
      first_index         <= '0;
      index_changed       <= 1'b0;
      index_step          <= '0;
      bound_relative      <= '0;
      bound_offset        <= '0;
      position_sum        <= '0;
      position            <= '0;
      tick_position       <= '0;
      position_tick       <= '0;
      drift_difference    <= '0;
      expected_difference <= '0;
      drift_distance      <= '0;
      expected_distance   <= '0;
      scan_error          <= 1'b0;
      align_steps         <= '0;
      locked_position     <= '0;
      mark_tick           <= '0;
      delay_loadn         <= 1'b0;
      delay_move          <= 1'b0;
      clkdiv_align        <= 1'b0;
      phase_done          <= 1'b0;
      phase_lost          <= 1'b0;
      phase_corrected     <= 1'b0;
      phase_marginal      <= 1'b0;
      edge_ps             <= '0;
      for (int k = 0; k < 12; k++) bin[k] <= '0;
    end else begin
      timer        <= timer + 1'b1;
      delay_loadn  <= 1'b1;
      delay_move   <= 1'b0;
      clkdiv_align <= 1'b0;

      unique case (state)
        // Tap 0 is loaded with LOADN low.
        LOAD: begin
          delay_loadn   <= 1'b0;
          tap           <= '0;
          index_changed <= 1'b0;
          scan_error    <= 1'b0;
          if (timer == 8'd3) begin
            state <= SETTLE;
            timer <= '0;
          end
        end

        SETTLE: begin
          if (timer == 8'(SETTLE_TICKS - 1)) begin
            state        <= OBSERVE;
            timer        <= '0;
            edge_count   <= '0;
            for (int k = 0; k < 12; k++) bin[k] <= '0;
          end
        end

        OBSERVE: begin
          if (event_valid) begin
            edge_count     <= edge_count + 1'b1;
            // One incrementer per bin keeps the 12-way read off the count path.
            for (int k = 0; k < 12; k++)
              if (event_bin == 4'(k)) bin[k] <= bin[k] + 1'b1;
          end
          if (timer == 8'(OBSERVE_TICKS - 1)) begin
            state <= MOVE;
            timer <= '0;
          end
        end

        MOVE: begin
          for (int k = 0; k < 12; k++) bin_copy[k] <= bin[k];
          edge_count_copy <= edge_count;
          evaluate_tap    <= tap;
          evaluate        <= LEAD;
          lead_timer      <= '0;
          timer           <= '0;
          if (tap == 7'(SCAN_TAPS - 1)) begin
            state <= DRAIN;
          end else begin
            delay_move <= 1'b1;
            tap        <= tap + 1'b1;
            state      <= SETTLE;
          end
        end

        DRAIN: begin
          if (evaluate == IDLE) state <= SUM;
        end

        SUM: begin
          position_sum <= 11'(scaled(24'(first_index), TAPS_PER_SAMPLE)) + 11'(CROSSING_TAPS) + 11'(bound_offset);
          state        <= POSITION;
        end

        POSITION: begin
          if (position_sum >= 11'(2 * CROSSING_TAPS))  position <= 10'(position_sum - 11'(2 * CROSSING_TAPS));
          else if (position_sum >= 11'(CROSSING_TAPS)) position <= 10'(position_sum - 11'(CROSSING_TAPS));
          else                                         position <= position_sum[9:0];
          state <= SPLIT;
        end

        SPLIT: begin
          if (position >= 10'(2 * TICK_TAPS)) begin
            position_tick <= 2'd2;
            tick_position <= position - 10'(2 * TICK_TAPS);
          end else if (position >= 10'(TICK_TAPS)) begin
            position_tick <= 2'd1;
            tick_position <= position - 10'(TICK_TAPS);
          end else begin
            position_tick <= 2'd0;
            tick_position <= position;
          end
          drift_difference <= modulo_difference(position, locked_position, 10'(CROSSING_TAPS));
          state            <= FOLD;
        end

        FOLD: begin
          drift_distance      <= fold(drift_difference, 10'(CROSSING_TAPS));
          expected_difference <= modulo_difference(tick_position, expected_taps, 10'(TICK_TAPS));
          state               <= EXPECT;
        end

        EXPECT: begin
          expected_distance <= fold(expected_difference, 10'(TICK_TAPS));
          state             <= DECIDE;
        end

        // The first decision accepts an edge within one sample of the expected position.
        // After a correction the other phase is the better one by construction, so a small
        // guard keeps jitter at the decision boundary from flipping it back. A start accepted
        // within the guard of the window limit is marked marginal, because a later start can
        // take the other phase when PHASE_EXPECTED does not fit the board.
        DECIDE: begin
          timer <= '0;
          state <= LOAD;
          if (scan_error || !index_changed) begin
            if (phase_done) phase_lost <= 1'b1;
            else            state      <= FAILED;
          end else begin
            edge_ps <= 14'(scaled(24'(tick_position), TAP_PS));
            if (phase_done) begin
              if (drift_distance > tolerance_taps) phase_lost <= 1'b1;
            end else if (!at_least(11'(expected_distance), 11'(TAPS_PER_SAMPLE + (align_steps != '0 ? ACCEPT_GUARD_TAPS : 0) + 1))) begin
              phase_done      <= 1'b1;
              phase_marginal  <= at_least(11'(expected_distance), 11'(TAPS_PER_SAMPLE - ACCEPT_GUARD_TAPS));
              locked_position <= position;
              mark_tick       <= (position_tick == 2'd2) ? 2'd0 : position_tick + 1'b1;
            end else if (align_steps != 2'(MAX_ALIGN_STEPS)) begin
              align_steps     <= align_steps + 1'b1;
              phase_corrected <= 1'b1;
              state           <= ALIGN;
            end else begin
              state <= FAILED;
            end
          end
        end

        ALIGN: begin
          clkdiv_align <= timer == '0;
          if (timer == 8'(ALIGN_WAIT_TICKS - 1)) begin
            state <= LOAD;
            timer <= '0;
          end
        end

        // Stays here until the controller times out and restarts the trigger clocks.
        FAILED: begin
          timer <= '0;
        end

        default: state <= LOAD;
      endcase

      // TAP EVALUATION
      unique case (evaluate)
        IDLE: ;

        // One bin per tick, read in one tick and compared in the next.
        LEAD: begin
          lead_timer <= lead_timer + 1'b1;
          if (!at_least(11'(lead_timer), 11'd12)) lead_value <= bin_copy[lead_timer];
          lead_index <= lead_timer;
          if (lead_timer == '0) begin
            leader_count <= '0;
            leader       <= '0;
          end else if (lead_value > leader_count) begin
            leader_count <= lead_value;
            leader       <= lead_index;
          end
          if (lead_timer == 4'd12) evaluate <= STEP;
        end

        // A window with fewer than half the expected edges means no reference clock.
        STEP: begin
          if (!at_least(11'(edge_count_copy), 11'(OBSERVE_CROSSINGS / 2))) scan_error <= 1'b1;
          if (evaluate_tap == '0) begin
            first_index <= leader;
            index_step  <= '0;
          end else begin
            if (leader != first_index) index_changed <= 1'b1;
            if (!leader_difference[4] && at_least(11'(leader_difference[3:0]), 11'd6))
              index_step <= leader_difference - 5'sd12;
            else if (leader_difference[4] && !at_least(11'(leader_difference[3:0]), 11'd10))
              index_step <= leader_difference + 5'sd12;
            else
              index_step <= leader_difference;
          end
          evaluate <= RELATIVE;
        end

        RELATIVE: begin
          bound_relative <= 11'(scaled(24'(index_step), TAPS_PER_SAMPLE)) - $signed({4'b0, evaluate_tap});
          evaluate       <= UPDATE;
        end

        UPDATE: begin
          if (evaluate_tap == '0 || bound_relative < bound_offset) bound_offset <= bound_relative;
          evaluate <= IDLE;
        end

        default: evaluate <= IDLE;
      endcase
    end
  end

  // CROSSING MARK
  // A bin carries the frame label of the tick two ticks after the sampled one, because of the
  // IDDRX2F transfer and the sample register. mark_tick is therefore position_tick minus 2,
  // which is position_tick plus 1 modulo 3.
  always_ff @(posedge clk_sys) begin
    if (rst_measure) crossing_mark <= 1'b0;
    else             crossing_mark <= phase_done && (tick == 2'd2 ? 2'd0 : tick + 1'b1) == mark_tick;
  end

endmodule
