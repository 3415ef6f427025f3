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
  logic start;

  always_ff @(posedge clk) request_last <= run_request;

  assign start = run_request && !request_last && run_state == IDLE;

  // DERIVED SETTINGS
  // Settings change only while idle, so these copies are settled long before a run starts.
  logic [3:0]       next_nonempty;
  logic [3:0]       restart_nonempty;
  logic             qualifier_nonempty;
  logic [1:0]       limit_zero;
  logic [1:0][15:0] limit_before;               // limit - 1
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
    end
  end

  always_ff @(posedge clk) begin
    qualifier_nonempty <= qualifier_mask != 6'd0;
    no_post_trigger    <= pre_trigger == 11'h7FF;
  end

  // CONDITION TABLES
  // Every condition is formed a tick ahead for each of the four values of K1 and K0, so the
  // sequencer tick only indexes the tables with its state and the counter flags. An empty mask
  // never holds, also when all selected conditions are required.
  function automatic logic [3:0] condition_table(input logic [3:0] compare, input logic [5:0] mask,
                                                 input logic all, input logic nonempty);
    logic [3:0] holds;
    logic [5:0] conditions;
    for (int k = 0; k < 4; k++) begin
      conditions = {2'(k), compare};
      if (all) holds[k] = nonempty && (conditions & mask) == mask;
      else     holds[k] = (conditions & mask) != 6'd0;
    end
    return holds;
  endfunction

  logic [15:0]     fire_table;                   // indexed by state and K
  logic [15:0]     advance_table;
  logic [15:0]     restart_table;
  logic [3:0]      qualifier_table;
  logic [1:0]      counter_c;
  logic [85:0]     entry_held;

  for (genvar s = 0; s < 4; s++) begin : state_table
    logic [3:0] next_holds;
    logic [3:0] restart_holds;

    assign next_holds    = condition_table(tap_match, next_mask[s], next_all[s], next_nonempty[s]);
    assign restart_holds = condition_table(tap_match, restart_mask[s], restart_all[s], restart_nonempty[s]);

    always_ff @(posedge clk) begin
      restart_table[4*s +: 4] <= restart_holds;
      fire_table[4*s +: 4]    <= next_holds & ~restart_holds & {4{last_state == 2'(s)}};
      advance_table[4*s +: 4] <= next_holds & ~restart_holds & {4{last_state != 2'(s)}};
    end
  end

  for (genvar n = 0; n < 2; n++) begin : counter_part
    always_ff @(posedge clk) counter_c[n] <= (tap_match & counter_any[n]) != 4'd0;
  end

  always_ff @(posedge clk) begin
    qualifier_table <= condition_table(tap_match, qualifier_mask, qualifier_all, qualifier_nonempty)
                       | {4{store_every}};
    entry_held      <= entry;
  end

  // CONDITIONS
  // Kn holds from the tick after its count reaches the limit. The sequencer stops on the trigger
  // tick, and the run state follows a tick later.
  logic [1:0] at_limit;
  logic       fire_held = 1'b0;
  logic       sequencing;
  logic       restart_hit;
  logic       advance;
  logic       fire;
  logic       qualified;

  assign sequencing  = run_state == ARMED && !fire_held;
  assign restart_hit = restart_table[{sequencer_state, at_limit}];
  assign advance     = advance_table[{sequencer_state, at_limit}];
  assign fire        = sequencing && fire_table[{sequencer_state, at_limit}];
  assign qualified   = qualifier_table[at_limit];

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst || start)                                        sequencer_state <= 2'd0;
    else if (sequencing && restart_hit)                      sequencer_state <= 2'd0;
    else if (sequencing && advance)                          sequencer_state <= sequencer_state + 2'd1;
  end

  // COUNTERS
  logic [1:0][15:0] count;

  for (genvar n = 0; n < 2; n++) begin : counter
    logic increment;

    assign increment = counter_c[n] && counter_states[n][sequencer_state] && count[n] != 16'hFFFF;

    always_ff @(posedge clk) begin
      if (rst || start || (sequencing && restart_hit)) begin
        count[n]    <= '0;
        at_limit[n] <= limit_zero[n];
      end else if (sequencing && increment) begin
        count[n] <= count[n] + 16'd1;
        if (count[n] >= limit_before[n]) at_limit[n] <= 1'b1;
      end
    end
  end

  // WRITE TICK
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
  logic        triggered;

  assign store      = storing && run_request && (qualified_held || fire_held);
  assign last_entry = store && (fire_held ? no_post_trigger : triggered && remaining == 11'd1);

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
      end else if (triggered) begin
        remaining <= remaining - 11'd1;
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
