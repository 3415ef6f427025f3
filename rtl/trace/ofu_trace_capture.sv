// Trigger sequencer, qualifier and buffer write control of one trace run.
module ofu_trace_capture (
  input  logic            clk,
  input  logic            rst,
  input  logic            run_request,           // synchronized TRACE_RUN

  // ENTRY AND CONDITIONS
  input  logic [85:0]     entry,                 // phase, bunch, taps of the tick in tap_match
  input  logic [3:0]      tap_match,             // C3 to C0

  // SETTINGS
  input  logic [1:0][3:0]  counter_any,
  input  logic [1:0][3:0]  counter_states,
  input  logic [1:0][15:0] counter_limit,
  input  logic [3:0][5:0]  next_mask,
  input  logic [3:0]       next_all,
  input  logic [3:0][5:0]  restart_mask,
  input  logic [3:0]       restart_all,
  input  logic [1:0]       last_state,
  input  logic [5:0]       qualifier_mask,
  input  logic             qualifier_all,
  input  logic             store_every,
  input  logic [10:0]      pre_trigger,

  // RUN LEVELS
  output logic            run_acknowledge,
  output logic            run_done,

  // STATUS
  output logic [1:0]      run_state,
  output logic [1:0]      sequencer_state,
  output logic [11:0]     entries_stored,
  output logic [10:0]     window_oldest,
  output logic [10:0]     window_trigger,

  // BUFFER WRITE PORT
  output logic            buffer_write,
  output logic [10:0]     buffer_address,
  output logic [86:0]     buffer_data            // trigger flag, phase, bunch, taps
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] TRIGGERED = 2'd2;
  localparam logic [1:0] DONE      = 2'd3;

  // RUN REQUEST RECEIVER
  // The last value follows the input during reset, so a request that was already high then
  // never starts a run.
  logic request_last;
  logic idle;                                    // run_state is IDLE
  logic start;

  always_ff @(posedge clk) request_last <= run_request;

  assign idle  = !run_acknowledge;
  assign start = run_request && !request_last && idle;

  // DERIVED SETTINGS
  // Settings change only while idle, so these copies are settled long before a run starts.
  logic [3:0]       next_nonempty;
  logic [3:0]       restart_nonempty;
  logic             qualifier_nonempty;
  logic [1:0]       limit_zero;
  logic [1:0][15:0] limit_before;               // limit - 1
  logic [1:0]       limit_one;
  logic             no_post_trigger;

  for (genvar s = 0; s < 4; s++) begin : state_setting
    always_ff @(posedge clk) begin
      next_nonempty[s]    <= next_mask[s] != 6'd0;
      restart_nonempty[s] <= restart_mask[s] != 6'd0;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : counter_setting
    always_ff @(posedge clk) begin
      limit_zero[n]   <= counter_limit[n] == 16'd0;
      limit_before[n] <= counter_limit[n] - 16'd1;
      limit_one[n]    <= counter_limit[n] == 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    qualifier_nonempty <= qualifier_mask != 6'd0;
    no_post_trigger    <= pre_trigger == 11'h7FF;
  end

  // CONDITION TABLES
  // Every condition is formed a tick ahead for each of the four values of K1 and K0. An empty
  // mask never holds, also when all selected conditions are required.
  function automatic logic condition_holds(input logic [5:0] conditions, input logic [5:0] mask,
                                           input logic all, input logic nonempty);
    if (all) return nonempty && (conditions & mask) == mask;
    else     return (conditions & mask) != 6'd0;
  endfunction

  function automatic logic [3:0] condition_table(input logic [3:0] compare, input logic [5:0] mask,
                                                 input logic all, input logic nonempty);
    logic [3:0] holds;
    for (int k = 0; k < 4; k++) holds[k] = condition_holds({2'(k), compare}, mask, all, nonempty);
    return holds;
  endfunction

  localparam int RESTART = 0;
  localparam int ADVANCE = 1;
  localparam int FIRE    = 2;
  localparam int HOLD    = 3;

  logic [3:0][3:0][3:0] table_next;              // indexed by table, state and K
  logic [3:0]                      qualifier_table;
  logic [1:0]                      counter_c;
  logic [85:0]                     entry_held;

  for (genvar s = 0; s < 4; s++) begin : state_table
    logic [3:0] next_holds;
    logic [3:0] restart_holds;

    assign next_holds    = condition_table(tap_match, next_mask[s], next_all[s], next_nonempty[s]);
    assign restart_holds = condition_table(tap_match, restart_mask[s], restart_all[s], restart_nonempty[s]);

    assign table_next[RESTART][s] = restart_holds;
    assign table_next[ADVANCE][s] = next_holds & ~restart_holds & {4{last_state != 2'(s)}};
    assign table_next[FIRE][s]    = next_holds & ~restart_holds & {4{last_state == 2'(s)}};
    assign table_next[HOLD][s]    = ~next_holds & ~restart_holds;
  end

  // State 0 with K at the limit-zero flags, as on the first tick after the start or a restart
  logic [3:0] first_next;
  logic       next_first;
  logic       restart_first;

  assign next_first    = condition_holds({limit_zero, tap_match}, next_mask[0], next_all[0], next_nonempty[0]);
  assign restart_first = condition_holds({limit_zero, tap_match}, restart_mask[0], restart_all[0],
                                         restart_nonempty[0]);

  assign first_next[RESTART] = restart_first;
  assign first_next[ADVANCE] = next_first && !restart_first && last_state != 2'd0;
  assign first_next[FIRE]    = next_first && !restart_first && last_state == 2'd0;
  assign first_next[HOLD]    = !next_first && !restart_first;

  for (genvar n = 0; n < 2; n++) begin : counter_part
    always_ff @(posedge clk) counter_c[n] <= (tap_match & counter_any[n]) != 4'd0;
  end

  always_ff @(posedge clk) begin
    qualifier_table <= condition_table(tap_match, qualifier_mask, qualifier_all, qualifier_nonempty)
                       | {4{store_every}};
    entry_held      <= entry;
  end

  // SEQUENCER STATE
  // The state of this tick is the base state moved by the restart or advance of the last tick,
  // so the flops that hold it sit outside the condition loop.
  logic            [1:0] base_state;
  logic            [3:0] base_onehot;
  logic                  moved_restart = 1'b0;
  logic                  moved_advance = 1'b0;
  (* keep *) logic [3:0] state_onehot;
  logic            [3:0] state_after;            // one state further

  assign sequencer_state = moved_restart ? 2'd0 : moved_advance ? base_state + 2'd1 : base_state;
  assign state_onehot    = moved_restart ? 4'b0001
                         : moved_advance ? {base_onehot[2:0], base_onehot[3]} : base_onehot;
  assign state_after     = {state_onehot[2:0], state_onehot[3]};

  // TABLE ROWS
  // The next tick can only be in state 0 after the start or a restart, in the same state or one
  // state further, so only those rows are kept. A row flag tells which of them holds and is clear
  // whenever the sequencer does not run, which takes the run state out of the loop.
  logic [1:0]      at_limit;
  logic [3:0]      first_row;                    // by table, K at the limit-zero flags
  logic [3:0][3:0] stay_row;                     // by table and K
  logic [3:0][3:0] step_row;

  for (genvar t = 0; t < 4; t++) begin : row
    (* keep *) logic [3:0][1:0] stay_pair;       // by K, states 0 and 1 or 2 and 3
    (* keep *) logic [3:0][1:0] step_pair;

    for (genvar k = 0; k < 4; k++) begin : limit
      for (genvar h = 0; h < 2; h++) begin : half
        assign stay_pair[k][h] = (state_onehot[2*h] && table_next[t][2*h][k])
                                 || (state_onehot[2*h+1] && table_next[t][2*h+1][k]);
        assign step_pair[k][h] = (state_after[2*h] && table_next[t][2*h][k])
                                 || (state_after[2*h+1] && table_next[t][2*h+1][k]);
      end
    end

    always_ff @(posedge clk) begin
      first_row[t] <= first_next[t];
      for (int k = 0; k < 4; k++) begin
        stay_row[t][k] <= stay_pair[k] != 2'd0;
        step_row[t][k] <= step_pair[k] != 2'd0;
      end
    end
  end

  // LOOKUPS
  // Each lookup is held to three LUT levels, the K0 halves of a row, the K1 choice gated by the
  // row flag and the OR of the three terms. The kept wires stop synthesis from deepening the
  // lookup where it sees slack, as most of the delay in this loop is routing that it cannot see.
  logic       use_start = 1'b0;                  // after the start
  logic       use_first = 1'b0;                  // after a restart
  logic       use_stay  = 1'b0;
  logic       use_step  = 1'b0;
  logic [3:0] hit;

  for (genvar t = 0; t < 4; t++) begin : lookup
    (* keep *) logic [1:0] stay_half;
    (* keep *) logic [1:0] step_half;
    (* keep *) logic       first_kept;
    (* keep *) logic       stay_kept;
    (* keep *) logic       step_kept;

    assign stay_half  = at_limit[0] ? {stay_row[t][3], stay_row[t][1]} : {stay_row[t][2], stay_row[t][0]};
    assign step_half  = at_limit[0] ? {step_row[t][3], step_row[t][1]} : {step_row[t][2], step_row[t][0]};
    assign first_kept = first_row[t] && (use_start || use_first);
    assign stay_kept  = use_stay && stay_half[at_limit[1]];
    assign step_kept  = use_step && step_half[at_limit[1]];
    assign hit[t]     = first_kept || stay_kept || step_kept;
  end

  // CONDITIONS
  // Kn holds from the tick after its count reaches the limit. On the first tick after the start
  // or a restart K is the limit-zero flag of the tick before, and at_limit is loaded only then.
  // The sequencer stops on the trigger tick, and the run state follows a tick later.
  logic       restart_hit;
  logic       advance;
  logic       fire;
  logic       hold;
  logic       qualified;
  logic [1:0] limit_zero_last;

  assign restart_hit = hit[RESTART];
  assign advance     = hit[ADVANCE];
  assign fire        = hit[FIRE];
  assign hold        = hit[HOLD];
  assign qualified   = qualifier_table[(use_start || use_first) ? limit_zero_last : at_limit];

  always_ff @(posedge clk) limit_zero_last <= limit_zero;

  // SEQUENCER
  // While armed and not yet triggered no entry can be the last, so the run stays armed for as
  // long as the request does. The request and the reset clear the row flags through their flop
  // resets.
  always_ff @(posedge clk) begin
    base_state    <= (rst || start) ? 2'd0 : sequencer_state;
    base_onehot   <= (rst || start) ? 4'b0001 : state_onehot;
    moved_restart <= restart_hit;

    if (rst) moved_advance <= 1'b0;
    else     moved_advance <= advance;

    if (rst || !run_request) begin
      use_start <= 1'b0;
      use_first <= 1'b0;
      use_stay  <= 1'b0;
      use_step  <= 1'b0;
    end else begin
      use_start <= !request_last && idle;
      use_first <= restart_hit;
      use_stay  <= hold;
      use_step  <= advance;
    end
  end

  // COUNTERS
  // A start or restart does not clear the counts and K bits. The first tick after it takes them
  // as cleared instead and loads them, so neither the run state nor the restart lookup reaches
  // their flops.
  logic [1:0][15:0] count;

  for (genvar n = 0; n < 2; n++) begin : counter
    logic [3:0]            states;
    logic [3:0]            states_after;
    (* keep *) logic       first_any;
    (* keep *) logic [3:0] count_quarter;        // all ones
    (* keep *) logic       count_full;
    (* keep *) logic       count_reaches;        // not full and at least the limit - 1
    (* keep *) logic [1:0] stay_pair;
    (* keep *) logic [1:0] step_pair;
    (* keep *) logic       first_gate;
    (* keep *) logic       stay_gate;
    (* keep *) logic       step_gate;
    (* keep *) logic       load;

    assign states       = counter_states[n];
    assign states_after = {states[0], states[3:1]};
    assign first_any    = use_start || use_first;

    for (genvar q = 0; q < 4; q++) begin : quarter
      assign count_quarter[q] = &count[n][4*q +: 4];
    end

    for (genvar h = 0; h < 2; h++) begin : half
      assign stay_pair[h] = (base_onehot[2*h] && states[2*h]) || (base_onehot[2*h+1] && states[2*h+1]);
      assign step_pair[h] = (base_onehot[2*h] && states_after[2*h])
                            || (base_onehot[2*h+1] && states_after[2*h+1]);
    end

    assign count_full    = &count_quarter;
    assign count_reaches = !count_full && count[n] >= limit_before[n];
    assign first_gate    = counter_c[n] && states[0] && first_any;
    assign stay_gate     = use_stay && counter_c[n] && stay_pair != 2'd0;
    assign step_gate     = use_step && counter_c[n] && step_pair != 2'd0;
    assign load          = first_any || stay_gate || step_gate;

    // A full count loads itself, so the load does not wait for the full test.
    always_ff @(posedge clk) begin
      if (load) begin
        count[n]    <= first_any ? {15'd0, first_gate} : count[n] + {15'd0, !count_full};
        at_limit[n] <= first_any ? limit_zero_last[n] || (limit_one[n] && first_gate)
                                 : at_limit[n] || count_reaches;
      end
    end
  end

  // WRITE TICK
  logic        fire_held = 1'b0;
  logic        qualified_held = 1'b0;
  logic [85:0] entry_written;

  always_ff @(posedge clk) begin
    fire_held      <= fire;
    qualified_held <= qualified && (run_state == ARMED || run_state == TRIGGERED);
    entry_written  <= entry_held;
  end

  logic        storing = 1'b0;                   // from the start until the last entry or an abort
  logic        store;
  logic        last_entry;
  logic [10:0] remaining;                        // post-trigger entries still to store
  logic        remaining_one;                    // remaining is 1
  logic        triggered;

  assign store      = storing && run_request && (qualified_held || fire_held);
  assign last_entry = store && (fire_held ? no_post_trigger : triggered && remaining_one);

  // RUN STATE
  logic [1:0] state_next;

  always_comb begin
    state_next = run_state;
    if (start)                                  state_next = ARMED;
    else if (run_state != IDLE && !run_request) state_next = IDLE;
    else if (last_entry)                        state_next = DONE;
    else if (fire_held)                         state_next = TRIGGERED;
  end

  // Both levels cross to clk_host, so they come straight from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_state       <= IDLE;
      run_acknowledge <= 1'b0;
      run_done        <= 1'b0;
    end else begin
      run_state       <= state_next;
      run_acknowledge <= state_next != IDLE;
      run_done        <= state_next == DONE;
    end
  end

  // WRITE ADDRESS AND TRIGGER ENTRY
  logic [10:0] write_address;
  logic [11:0] stored_before_trigger;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      storing               <= start && !rst;
      write_address         <= '0;
      entries_stored        <= '0;
      stored_before_trigger <= '0;
      remaining             <= '0;
      remaining_one         <= 1'b0;
      triggered             <= 1'b0;
      window_trigger        <= '0;
    end else if (!run_request || last_entry) begin
      storing <= 1'b0;
    end

    if (!rst && !start && store) begin
      write_address  <= write_address + 11'd1;
      entries_stored <= entries_stored + {11'd0, !entries_stored[11]};
      if (fire_held) begin
        triggered             <= 1'b1;
        window_trigger        <= write_address;
        stored_before_trigger <= entries_stored;
        remaining             <= ~pre_trigger;
        remaining_one         <= pre_trigger == 11'h7FE;
      end else if (triggered) begin
        remaining     <= remaining - 11'd1;
        remaining_one <= remaining == 11'd2;
      end
    end
  end

  // WINDOW
  // Before the trigger the oldest entry is the first of the run until the circle is full.
  // After it the window keeps at most pre_trigger entries before the trigger entry.
  always_ff @(posedge clk) begin
    if (rst)            window_oldest <= '0;
    else if (triggered) window_oldest <= (stored_before_trigger >= {1'b0, pre_trigger})
                                         ? window_trigger - pre_trigger : 11'd0;
    else                window_oldest <= entries_stored[11] ? write_address : 11'd0;
  end

  // BUFFER WRITE
  always_ff @(posedge clk) begin
    buffer_write   <= store && !rst;
    buffer_address <= write_address;
    buffer_data    <= {fire_held, entry_written};
  end

endmodule
