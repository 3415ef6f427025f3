// Old and new trace capture side by side under random settings, conditions, runs and resets.
module trace_capture_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run_request = 1'b0;
  logic [85:0] entry = '0;
  logic [3:0] tap_match = '0;
  logic [1:0][3:0] counter_any = '0;
  logic [1:0][3:0] counter_states = '0;
  logic [1:0][15:0] counter_limit = '0;
  logic [3:0][5:0] next_mask = '0;
  logic [3:0] next_all = '0;
  logic [3:0][5:0] restart_mask = '0;
  logic [3:0] restart_all = '0;
  logic [1:0] last_state = '0;
  logic [5:0] qualifier_mask = '0;
  logic qualifier_all = 1'b0;
  logic store_every = 1'b0;
  logic [10:0] pre_trigger = '0;

  typedef struct packed {
    logic        run_acknowledge;
    logic        run_done;
    logic [1:0]  run_state;
    logic [1:0]  sequencer_state;
    logic [11:0] entries_stored;
    logic [10:0] window_oldest;
    logic [10:0] window_trigger;
    logic        buffer_write;
    logic [10:0] buffer_address;
    logic [86:0] buffer_data;
  } ports_t;

  ports_t gold;
  ports_t gate;

  ofu_trace_capture_gold u_gold (
    .clk, .rst, .run_request, .entry, .tap_match, .counter_any, .counter_states, .counter_limit,
    .next_mask, .next_all, .restart_mask, .restart_all, .last_state, .qualifier_mask, .qualifier_all,
    .store_every, .pre_trigger,
    .run_acknowledge (gold.run_acknowledge), .run_done (gold.run_done), .run_state (gold.run_state),
    .sequencer_state (gold.sequencer_state), .entries_stored (gold.entries_stored),
    .window_oldest (gold.window_oldest), .window_trigger (gold.window_trigger),
    .buffer_write (gold.buffer_write), .buffer_address (gold.buffer_address),
    .buffer_data (gold.buffer_data)
  );

  ofu_trace_capture u_gate (
    .clk, .rst, .run_request, .entry, .tap_match, .counter_any, .counter_states, .counter_limit,
    .next_mask, .next_all, .restart_mask, .restart_all, .last_state, .qualifier_mask, .qualifier_all,
    .store_every, .pre_trigger,
    .run_acknowledge (gate.run_acknowledge), .run_done (gate.run_done), .run_state (gate.run_state),
    .sequencer_state (gate.sequencer_state), .entries_stored (gate.entries_stored),
    .window_oldest (gate.window_oldest), .window_trigger (gate.window_trigger),
    .buffer_write (gate.buffer_write), .buffer_address (gate.buffer_address),
    .buffer_data (gate.buffer_data)
  );

  // RANDOM DRAWS
  int unsigned seed;
  int unsigned ticks;

  function automatic logic chance(input int unsigned per_thousand);
    return ($urandom % 1000) < per_thousand;
  endfunction

  // Sparse masks make both any and all conditions hold often enough to move the sequencer.
  function automatic logic [5:0] sparse_mask();
    logic [5:0] mask = '0;
    int unsigned bits = $urandom % 4;
    for (int b = 0; b < bits; b++) mask[$urandom % 6] = 1'b1;
    return mask;
  endfunction

  function automatic logic [15:0] small_limit();
    case ($urandom % 8)
      0:       return 16'd0;
      1:       return 16'hFFFF;
      2:       return 16'd1;
      default: return 16'($urandom % 12);
    endcase
  endfunction

  task automatic draw_settings();
    for (int n = 0; n < 2; n++) begin
      counter_any[n]    = 4'($urandom);
      counter_states[n] = 4'($urandom);
      counter_limit[n]  = small_limit();
    end
    for (int s = 0; s < 4; s++) begin
      next_mask[s]    = sparse_mask();
      next_all[s]     = 1'($urandom);
      restart_mask[s] = chance(500) ? 6'd0 : sparse_mask();
      restart_all[s]  = 1'($urandom);
    end
    last_state     = 2'($urandom);
    qualifier_mask = sparse_mask();
    qualifier_all  = 1'($urandom);
    store_every    = chance(200);
    case ($urandom % 4)
      0:       pre_trigger = 11'h7FF;
      1:       pre_trigger = 11'($urandom);
      default: pre_trigger = 11'($urandom % 24);
    endcase
  endtask

  // STIMULUS AND COMPARISON
  int unsigned mismatches = 0;
  int unsigned triggers = 0;
  int unsigned restarts = 0;
  int unsigned done_runs = 0;
  int unsigned limit_runs = 0;
  int unsigned full_ticks = 0;
  int unsigned match_rate = 300;
  logic [1:0] state_last = '0;

  task automatic tick_and_compare(input int unsigned tick);
    #3 clk = 1'b1;
    #1;
    if (gold !== gate) begin
      mismatches++;
      if (mismatches <= 5)
        $display("MISMATCH tick %0d gold %h gate %h", tick, gold, gate);
    end
    if (gold.buffer_write && gold.buffer_data[86]) triggers++;
    if (gold.sequencer_state == 2'd0 && state_last != 2'd0 && gold.run_state == 2'd1) restarts++;
    if (gold.run_done) done_runs++;
    if (gold.run_state == 2'd1 && u_gold.at_limit != '0 && u_gold.limit_zero == '0) limit_runs++;
    if (gold.run_state == 2'd1 && u_gold.count[0] == 16'hFFFF) full_ticks++;
    state_last = gold.sequencer_state;
    #4 clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ticks=%d", ticks)) ticks = 200000;
    void'($urandom(seed));
    draw_settings();

    for (int unsigned tick = 0; tick < ticks; tick++) begin
      // inputs change away from the edge
      #2;
      if (tick < 4)          rst = 1'b1;
      else if (chance(1))    rst = 1'b1;
      else if (chance(300))  rst = 1'b0;

      if (run_request ? chance(3) : chance(20)) run_request = !run_request;
      if (chance(run_request ? 2 : 40)) draw_settings();
      if (chance(5)) match_rate = $urandom % 1000;

      for (int c = 0; c < 4; c++) tap_match[c] = chance(match_rate);
      entry = {22'($urandom), 32'($urandom), 32'($urandom)};
      tick_and_compare(tick);
    end

    // SATURATION RUNS
    // Long runs that count every tick take counter 0 to its end, with its limit near the end or
    // rewritten during the run, and K0 advances the sequencer. A full count must stay full.
    for (int run = 0; run < 3; run++) begin
      #2;
      rst         = 1'b0;
      run_request = 1'b0;
      draw_settings();
      counter_any[0]    = 4'hF;
      counter_states[0] = 4'hF;
      counter_limit[0]  = run == 0 ? 16'hFFFF : run == 1 ? 16'hFFFE : 16'hFFF0;
      for (int s = 0; s < 4; s++) begin
        next_mask[s]    = 6'b010000;
        next_all[s]     = 1'b0;
        restart_mask[s] = 6'd0;
      end
      last_state = 2'd3;
      tap_match  = 4'hF;
      tick_and_compare(ticks);
      for (int unsigned tick = 0; tick < 70000; tick++) begin
        #2;
        run_request = tick > 4;
        if (run == 2 && tick == 40000) counter_limit[0] = 16'd0;
        if (run == 2 && tick == 67000) counter_limit[0] = 16'd16;
        tap_match = 4'($urandom) | 4'b0001;
        tick_and_compare(ticks + tick);
      end
    end

    $display("seed %0d, %0d random ticks, %0d trigger entries, %0d restarts, %0d done ticks, %0d armed ticks at a limit, %0d at a full count",
             seed, ticks, triggers, restarts, done_runs, limit_runs, full_ticks);
    if (mismatches != 0)
      $display("FAIL trace_capture: %0d ticks differ", mismatches);
    else if (triggers == 0 || restarts == 0 || done_runs == 0 || limit_runs == 0 || full_ticks == 0)
      $display("FAIL trace_capture: stimulus reached no trigger, restart, done, counter limit or full count");
    else
      $display("PASS trace_capture");
    $finish;
  end

endmodule
