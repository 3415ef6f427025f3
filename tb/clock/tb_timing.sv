// Bunch counter, tick phase, read point and timing-input testbench of ofu_timing.
module tb_timing;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int ORBIT       = 60;
  localparam int READ_OFFSET = 3;
  localparam int TICK_PS     = 8333;
  localparam int EDGE_PS     = 4167;     // crossing-clock edge after the clk_sys edge of its tick
  localparam int OUTPUT_PS   = 3000;     // sender clock-to-output after the crossing-clock edge

  // SCHEDULE, IN CROSSINGS OF THE TESTBENCH
  localparam int FIRST_RESET  = 10;
  localparam int CROSSINGS    = 3 * ORBIT + 20;

  int  select;
  int  errors = 0;
  bit  bc_reset_at  [CROSSINGS];
  bit  ev_reset_at  [CROSSINGS];
  bit  l1_accept_at [CROSSINGS];

  // CLOCK AND CROSSINGS
  logic clk_sys = 1'b0;
  int   tick    = -1;                   // index of the tick that starts at the last clk_sys edge
  logic crossing_mark = 1'b0;
  logic rst_sys = 1'b1;

  always #(TICK_PS / 2) clk_sys = !clk_sys;

  always @(posedge clk_sys) begin
    tick          <= tick + 1;
    crossing_mark <= (tick + 1) % 3 == 0;
  end

  // The crossing-clock edge of crossing c lies in tick 3c, and the inputs of crossing c
  // change OUTPUT_PS after it.
  logic bc_reset_pin  = 1'b0;
  logic ev_reset_pin  = 1'b0;
  logic l1_accept_pin = 1'b0;

  always @(posedge clk_sys) begin
    #(EDGE_PS + OUTPUT_PS);
    if (tick % 3 == 0 && tick / 3 < CROSSINGS) begin
      bc_reset_pin  = bc_reset_at[tick / 3];
      ev_reset_pin  = ev_reset_at[tick / 3];
      l1_accept_pin = l1_accept_at[tick / 3];
    end
  end

  // DESIGN UNDER TEST
  logic [1:0]  phase;
  logic [11:0] bunch;
  logic        bunch_zero, timing_valid, read_strobe, l1_accept, ev_reset;
  logic [3:0]  read_strobe_link;
  logic [1:0]  phase_out_link;
  logic [3:0][11:0] read_bunch_link;
  logic [11:0] read_bunch;
  logic [1:0]  phase_registers, phase_trace;
  logic        bunch_zero_spy, bunch_zero_trace, bc_reset;
  logic        timing_valid_host, timing_valid_readout, timing_valid_registers, timing_valid_trace;
  logic        l1_accept_registers, l1_accept_trace, ev_reset_registers, ev_reset_trace;

  ofu_timing #(.ORBIT (ORBIT), .READ_OFFSET (READ_OFFSET)) u_timing (
    .clk_sys       (clk_sys),
    .rst_sys       (rst_sys),
    .rst_sys_link  ({4{rst_sys}}),
    .bc_reset_pin  (bc_reset_pin),
    .ev_reset_pin  (ev_reset_pin),
    .l1_accept_pin (l1_accept_pin),
    .crossing_mark (crossing_mark),
    .sample_select (2'(select)),
    .phase         (phase),
    .bunch         (bunch),
    .bunch_zero    (bunch_zero),
    .timing_valid  (timing_valid),
    .read_strobe   (read_strobe),
    .read_strobe_link (read_strobe_link),
    .phase_out_link   (phase_out_link),
    .read_bunch_link  (read_bunch_link),
    .read_bunch    (read_bunch),
    .l1_accept     (l1_accept),
    .ev_reset      (ev_reset),
    .phase_registers        (phase_registers),
    .phase_trace            (phase_trace),
    .bunch_zero_spy         (bunch_zero_spy),
    .bunch_zero_trace       (bunch_zero_trace),
    .bc_reset               (bc_reset),
    .timing_valid_host      (timing_valid_host),
    .timing_valid_readout   (timing_valid_readout),
    .timing_valid_registers (timing_valid_registers),
    .timing_valid_trace     (timing_valid_trace),
    .l1_accept_registers    (l1_accept_registers),
    .l1_accept_trace        (l1_accept_trace),
    .ev_reset_registers     (ev_reset_registers),
    .ev_reset_trace         (ev_reset_trace)
  );

  // REFERENCE
  // A timing input of crossing c is sampled on tick 3c + 1 + select and acts on the next
  // tick, which is the first tick of the next local crossing.
  function automatic int action_tick(input int crossing);
    return 3 * crossing + 2 + select;
  endfunction

  task automatic fail(input string message);
    $display("ERROR tick %0d: %s", tick, message);
    errors++;
  endtask

  int  load_tick     = -1;
  int  crossing;
  bit  sampled;
  int  expected_phase;
  int  expected_bunch;
  bit  reset_before  = 1'b1;            // rst_sys during the previous tick
  int  accepts_seen  = 0;
  int  accepts_sent  = 0;
  int  events_seen   = 0;
  int  zeros_seen    = 0;

  always @(posedge clk_sys) begin
    #1;
    if (read_strobe_link !== {4{read_strobe}})
      fail($sformatf("read_strobe_link %b with read_strobe %b", read_strobe_link, read_strobe));
    if (read_bunch_link !== {4{read_bunch}})
      fail($sformatf("read_bunch_link %h with read_bunch %h", read_bunch_link, read_bunch));
    if (phase_out_link !== phase)
      fail($sformatf("phase_out_link %0d with phase %0d", phase_out_link, phase));
    if ({phase_registers, phase_trace} !== {2{phase}})
      fail($sformatf("phase copies %0d and %0d with phase %0d", phase_registers, phase_trace, phase));
    if ({bunch_zero_spy, bunch_zero_trace, bc_reset} !== {3{bunch_zero}})
      fail($sformatf("bunch-zero copies %b with bunch_zero %b", {bunch_zero_spy, bunch_zero_trace, bc_reset},
                     bunch_zero));
    if ({timing_valid_host, timing_valid_readout, timing_valid_registers, timing_valid_trace} !== {4{timing_valid}})
      fail($sformatf("timing_valid copies %b with timing_valid %b", {timing_valid_host, timing_valid_readout,
                     timing_valid_registers, timing_valid_trace}, timing_valid));
    if ({l1_accept_registers, l1_accept_trace} !== {2{l1_accept}})
      fail($sformatf("accept copies %b with l1_accept %b", {l1_accept_registers, l1_accept_trace}, l1_accept));
    if ({ev_reset_registers, ev_reset_trace} !== {2{ev_reset}})
      fail($sformatf("event-reset copies %b with ev_reset %b", {ev_reset_registers, ev_reset_trace}, ev_reset));
    if (reset_before) begin
      load_tick = -1;
      if (timing_valid !== 1'b0 || read_strobe !== 1'b0 || bunch_zero !== 1'b0 || l1_accept !== 1'b0)
        fail("outputs active in reset");
    end else begin
      crossing = (tick - 2 - select) / 3;
      sampled  = tick >= 2 + select && (tick - 2 - select) % 3 == 0 && crossing < CROSSINGS;

      if (sampled && bc_reset_at[crossing]) begin
        if (load_tick >= 0 && (tick - load_tick) % (3 * ORBIT) != 0)
          fail("bunch-counter reset away from bunch 0 of the running orbit");
        load_tick = tick;
      end
      if (bunch_zero !== (sampled && bc_reset_at[crossing])) fail($sformatf("bunch_zero %b", bunch_zero));
      if (sampled && l1_accept_at[crossing]) begin
        if (l1_accept !== 1'b1) fail("accept missing");
      end else if (l1_accept !== 1'b0) fail("accept without a sampled l1_accept");
      if (ev_reset !== (sampled && ev_reset_at[crossing])) fail($sformatf("ev_reset %b", ev_reset));
      accepts_seen += l1_accept;
      events_seen  += ev_reset;
      zeros_seen   += bunch_zero;

      if (load_tick < 0) begin
        if (timing_valid !== 1'b0 || read_strobe !== 1'b0) fail("timing valid or read strobe before a bunch-counter reset");
      end else begin
        expected_phase = (tick - load_tick) % 3;
        expected_bunch = ((tick - load_tick) / 3) % ORBIT;
        if (timing_valid !== 1'b1) fail("timing not valid");
        if (phase !== 2'(expected_phase)) fail($sformatf("phase %0d, expected %0d", phase, expected_phase));
        if (bunch !== 12'(expected_bunch)) fail($sformatf("bunch %0d, expected %0d", bunch, expected_bunch));
        if (read_strobe !== (expected_phase == 0)) fail($sformatf("read_strobe %b in phase %0d", read_strobe, expected_phase));
        if (read_strobe && read_bunch !== 12'((expected_bunch + ORBIT - READ_OFFSET) % ORBIT))
          fail($sformatf("read_bunch %0d with bunch %0d", read_bunch, expected_bunch));
      end
    end
    reset_before = rst_sys;
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("select=%d", select)) select = 1;

    bc_reset_at[FIRST_RESET]             = 1'b1;
    bc_reset_at[FIRST_RESET + ORBIT]     = 1'b1;
    bc_reset_at[FIRST_RESET + 2 * ORBIT] = 1'b1;
    foreach (l1_accept_at[c]) l1_accept_at[c] = c == 20 || c == 21 || (c >= 25 && c <= 27) || c == 101;
    ev_reset_at[30] = 1'b1;
    foreach (l1_accept_at[c]) accepts_sent += l1_accept_at[c];

    repeat (5) @(posedge clk_sys);
    rst_sys <= 1'b0;

    // Reset in mid-traffic, then a release exactly on the sampling tick of a bunch-counter reset.
    wait (tick == 3 * 40);
    rst_sys <= 1'b1;
    repeat (10) @(posedge clk_sys);
    rst_sys <= 1'b0;
    wait (tick == action_tick(FIRST_RESET + 2 * ORBIT) - 8);
    rst_sys <= 1'b1;
    wait (tick == action_tick(FIRST_RESET + 2 * ORBIT) - 1);
    rst_sys <= 1'b0;

    wait (tick == 3 * CROSSINGS + 6);
    if (accepts_seen != accepts_sent) fail($sformatf("%0d accepts seen, %0d sent", accepts_seen, accepts_sent));
    if (events_seen != 1) fail($sformatf("%0d event-counter resets seen", events_seen));
    if (zeros_seen != 3) fail($sformatf("%0d bunch-counter loads seen, expected 3", zeros_seen));

    if (errors != 0) $fatal(1, "FAIL tb_timing select %0d: %0d errors", select, errors);
    $display("PASS tb_timing select %0d", select);
    $finish;
  end

endmodule
