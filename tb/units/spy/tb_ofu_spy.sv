// Testbench of the spy and playback memories, their run handshake and both register ports.
module tb_ofu_spy;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int ORBIT       = 3564;
  localparam int SYS_PERIOD  = 8334;
  localparam int READ_OFFSET = 3;       // crossings from the local bunch to the bunch of the link frames
  localparam int OUTPUT_LAG  = 16;      // crossings from a crossing to its output strobe

  localparam logic [20:0] SPY_RUN        = 21'h00_0600;
  localparam logic [20:0] SPY_RUN_STATUS = 21'h00_0604;
  localparam logic [20:0] SPY_CONFIG     = 21'h00_0400;
  localparam logic [20:0] SPY_SYS_STATUS = 21'h00_0404;

  localparam logic [2:0] CODE_OK      = 3'd0;
  localparam logic [2:0] CODE_DECODE  = 3'd1;
  localparam logic [2:0] CODE_REFUSED = 3'd2;

  // CLOCKS
  int   host_period = 8000;
  int   seed = 1;
  logic clk_sys = 1'b0;
  logic clk_host = 1'b0;

  always #(SYS_PERIOD / 2) clk_sys = ~clk_sys;

  initial begin
    void'($value$plusargs("host_period=%d", host_period));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == '0) random_state = 32'h2545_F491;
    #1717;
    forever #(host_period / 2) clk_host = ~clk_host;
  end

  // DUT
  logic             rst_sys = 1'b1;
  logic             bunch_zero = 1'b0;
  logic             link_strobe = 1'b0;
  logic [11:0]      link_bunch = '0;
  logic [3:0]       playback_enable;
  logic [3:0]       playback_disable;
  logic [3:0][83:0] playback_frame;
  logic             match_strobe_in = 1'b0;
  logic [3:0][83:0] match_frame = '0;
  logic [3:0]       match_frame_ok = '0;
  logic [11:0]      match_bunch = '0;
  logic             out_frame_strobe = 1'b0;
  logic [143:0]     out_frame = '0;
  logic [11:0]      out_frame_bunch = '0;
  logic             sys_reg_request = 1'b0;
  logic             sys_reg_write = 1'b0;
  logic [20:0]      sys_reg_address = '0;
  logic [31:0]      sys_reg_write_data = '0;
  logic             sys_reg_done;
  logic [2:0]       sys_reg_result;
  logic [31:0]      sys_reg_read_data;
  logic             rst_host = 1'b1;
  logic             rst_power = 1'b1;
  logic             trigger_reset_host = 1'b0;
  logic             host_reg_request = 1'b0;
  logic             host_reg_write = 1'b0;
  logic [20:0]      host_reg_address = '0;
  logic [31:0]      host_reg_write_data = '0;
  logic             host_reg_done;
  logic [2:0]       host_reg_result;
  logic [31:0]      host_reg_read_data;

  ofu_spy #(.ORBIT(ORBIT)) dut (.*);

  // REPORTING
  int    errors = 0;
  int    case_errors = 0;
  string case_name = "power-on";

  function automatic void fail(input string message);
    $display("FAIL %s at %0d ns: %s", case_name, $time / 1000, message);
    errors++;
    case_errors++;
    if (errors >= 40) begin
      $display("FAIL spy: too many errors");
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1F12_3BB5;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CROSSING CONTENT
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] crossing_random(input int crossing, input int index);
    return mix({16'(seed), 32'(crossing), 16'(index)});
  endfunction

  function automatic logic [83:0] link_frame(input int crossing, input int link);
    logic [63:0] low;
    logic [63:0] high;
    low  = crossing_random(crossing, 2 * link);
    high = crossing_random(crossing, 2 * link + 1);
    return {high[19:0], low};
  endfunction

  function automatic logic [143:0] output_frame(input int crossing);
    logic [63:0] part0;
    logic [63:0] part1;
    logic [63:0] part2;
    part0 = crossing_random(crossing, 8);
    part1 = crossing_random(crossing, 9);
    part2 = crossing_random(crossing, 10);
    return {part2[15:0], part1, part0};
  endfunction

  function automatic logic [3:0] frames_ok(input int crossing);
    logic [63:0] value;
    value = crossing_random(crossing, 11);
    for (int k = 0; k < 4; k++) frames_ok[k] = value[4 * k +: 2] != 2'd0;
  endfunction

  // MEMORY MODEL
  logic [83:0] playback_memory[4][512];
  logic [11:0] start_bunch = '0;
  logic [3:0]  playback_mask = '0;

  // TIMING AND PATH DRIVER
  // The local bunch counter, the link strobe two ticks after the alignment read with the bunch
  // of the frames three crossings behind, the margin register of the top level, and the output
  // frames sixteen crossings after their crossing.
  event tick_done;
  int   tick = 0;
  int   phase = 2;
  int   crossing = 1000;
  bit   timing_on = 1'b0;
  bit   load_request = 1'b0;
  int   bunch_base = 0;
  int   reset_from = 0;
  int   reset_until = 40;

  // Expected run: the first crossing, and whether a played frame may be missing because the
  // run was aborted or reset.
  bit   run_armed = 1'b0;
  int   run_first = -1;
  bit   run_cut = 1'b0;
  int   played_strobes = 0;

  function automatic int bunch_of(input int n);
    return ((n - bunch_base) % ORBIT + ORBIT) % ORBIT;
  endfunction

  always @(posedge clk_sys) begin
    bit         reset;
    int         link_crossing;
    logic [3:0] link_ok;

    if (tick > 0 && playback_disable !== ~playback_enable)
      fail($sformatf("playback_disable %04b with playback_enable %04b", playback_disable, playback_enable));

    // Playback on the link strobe of the cycle that ends here.
    if (link_strobe) begin
      link_crossing = crossing - READ_OFFSET;
      link_ok       = frames_ok(link_crossing);
      if (run_first >= 0 && link_crossing >= run_first && link_crossing < run_first + 512) begin
        if (playback_enable == playback_mask) begin
          played_strobes++;
          for (int k = 0; k < 4; k++)
            if (playback_mask[k] && playback_frame[k] !== playback_memory[k][link_crossing - run_first])
              fail($sformatf("link %0d entry %0d played %021h, expected %021h", k, link_crossing - run_first,
                             playback_frame[k], playback_memory[k][link_crossing - run_first]));
        end else if (!(run_cut && playback_enable == '0)) begin
          fail($sformatf("playback_enable %04b on entry %0d, expected %04b", playback_enable,
                         link_crossing - run_first, playback_mask));
        end
      end else if (playback_enable != '0) begin
        fail($sformatf("playback_enable %04b outside the run, bunch %0d", playback_enable, link_bunch));
      end

      for (int k = 0; k < 4; k++) begin
        match_frame[k]    <= playback_enable[k] ? playback_frame[k] : link_frame(link_crossing, k);
        match_frame_ok[k] <= playback_enable[k] || link_ok[k];
      end
      match_bunch <= link_bunch;
    end
    match_strobe_in <= link_strobe;

    tick++;
    phase = (phase + 1) % 3;
    if (phase == 0) crossing++;
    reset = tick >= reset_from && tick < reset_until;
    if (reset) begin
      timing_on = 1'b0;
    end else if (phase == 0 && load_request) begin
      timing_on    = 1'b1;
      load_request = 1'b0;
      bunch_base   = crossing;
    end

    // The first bunch-counter reset after the run request has crossed starts the run.
    if (timing_on && phase == 0 && bunch_of(crossing) == 0 && run_armed && run_first < 0)
      run_first = crossing - READ_OFFSET + (int'(start_bunch) - (ORBIT - READ_OFFSET) + ORBIT) % ORBIT;

    rst_sys     <= reset;
    bunch_zero  <= timing_on && phase == 0 && bunch_of(crossing) == 0;
    link_strobe <= timing_on && phase == 2 && crossing - 1 >= bunch_base;
    if (phase == 1) link_bunch <= 12'(bunch_of(crossing - READ_OFFSET));

    out_frame_strobe <= phase == 1 && !reset;
    if (phase == 1) begin
      out_frame       <= timing_on ? output_frame(crossing - OUTPUT_LAG) : output_frame(-crossing);
      out_frame_bunch <= timing_on ? 12'(bunch_of(crossing - OUTPUT_LAG)) : 12'(random_word() % ORBIT);
    end
    -> tick_done;
  end

  // REGISTER ACCESS
  int sys_last_request = -100;
  int host_cycle = 0;
  int host_last_request = -100;

  always @(posedge clk_sys) begin
    if (sys_reg_done && tick - sys_last_request > 9) fail("sys_reg_done without a request");
  end

  always @(posedge clk_host) begin
    host_cycle++;
    if (host_reg_done && host_cycle - host_last_request > 10) fail("host_reg_done without a request");
  end

  // Tasks drive the DUT on the falling edge and read its outputs there, because Verilator lets
  // a write that a task makes on the rising edge reach the DUT on that same edge. A request
  // made in the middle of cycle R is taken at the end of R, and reg_done must come in R + 1 to R + 8
  // on clk_sys and in R + 1 to R + 9 on clk_host.
  task automatic sys_access(input bit write, input logic [20:0] address, input logic [31:0] data,
                            output logic [2:0] result, output logic [31:0] read_data);
    int cycles;
    @(tick_done);
    @(negedge clk_sys);
    sys_reg_request    = 1'b1;
    sys_reg_write      = write;
    sys_reg_address    = address;
    sys_reg_write_data = data;
    sys_last_request   = tick;
    cycles = 0;
    do begin
      @(negedge clk_sys);
      sys_reg_request = 1'b0;
      cycles++;
    end while (!sys_reg_done && cycles < 8);
    result    = sys_reg_result;
    read_data = sys_reg_read_data;
    if (!sys_reg_done) begin
      fail($sformatf("no sys_reg_done within 8 cycles for address %04h", address));
      result = 3'd7;
    end
    @(negedge clk_sys);
    if (sys_reg_done) fail("second sys_reg_done for one request");
  endtask

  // A request may go out in the first cycle after the host reset.
  task automatic host_access(input bit write, input logic [20:0] address, input logic [31:0] data,
                             output logic [2:0] result, output logic [31:0] read_data,
                             input bit release_reset = 1'b0);
    int cycles;
    @(negedge clk_host);
    host_reg_request    = 1'b1;
    host_reg_write      = write;
    host_reg_address    = address;
    host_reg_write_data = data;
    host_last_request   = host_cycle;
    if (release_reset) rst_host = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_host);
      host_reg_request = 1'b0;
      cycles++;
    end while (!host_reg_done && cycles < 9);
    result    = host_reg_result;
    read_data = host_reg_read_data;
    if (!host_reg_done) begin
      fail($sformatf("no host_reg_done within 9 cycles for address %06h", address));
      result = 3'd7;
    end
    @(negedge clk_host);
    if (host_reg_done) fail("second host_reg_done for one request");
  endtask

  task automatic host_write(input logic [20:0] address, input logic [31:0] data, input logic [2:0] code);
    logic [2:0]  result;
    logic [31:0] read_data;
    host_access(1'b1, address, data, result, read_data);
    if (result !== code) fail($sformatf("host write %08h to %06h gave code %0d, expected %0d", data, address, result, code));
    if (read_data !== '0) fail($sformatf("host write to %06h returned data %08h", address, read_data));
  endtask

  task automatic host_expect(input logic [20:0] address, input logic [2:0] code, input logic [31:0] value);
    logic [2:0]  result;
    logic [31:0] read_data;
    host_access(1'b0, address, '0, result, read_data);
    if (result !== code) fail($sformatf("host read of %06h gave code %0d, expected %0d", address, result, code));
    else if (read_data !== value) fail($sformatf("host read of %06h gave %08h, expected %08h", address, read_data, value));
  endtask

  task automatic sys_write(input logic [20:0] address, input logic [31:0] data, input logic [2:0] code);
    logic [2:0]  result;
    logic [31:0] read_data;
    sys_access(1'b1, address, data, result, read_data);
    if (result !== code) fail($sformatf("sys write %08h to %04h gave code %0d, expected %0d", data, address, result, code));
    if (result == CODE_OK && address == SPY_CONFIG) begin
      start_bunch   = data[11:0];
      playback_mask = data[19:16];
    end
  endtask

  task automatic sys_read(input logic [20:0] address, output logic [31:0] value);
    logic [2:0] result;
    sys_access(1'b0, address, '0, result, value);
    if (result !== CODE_OK) fail($sformatf("sys read of %04h gave code %0d", address, result));
  endtask

  // WINDOWS
  function automatic logic [20:0] playback_address(input int link, input int entry, input int word);
    return 21'(32'h0010_0000 + 32'h2000 * link + 16 * entry + 4 * word);
  endfunction

  function automatic logic [20:0] spy_address(input int link, input int entry, input int word);
    return 21'(32'h0010_8000 + 32'h2000 * link + 16 * entry + 4 * word);
  endfunction

  function automatic logic [20:0] output_address(input int entry, input int word);
    return 21'(32'h0011_0000 + 32 * entry + 4 * word);
  endfunction

  task automatic write_playback(input int link, input int entry, input logic [83:0] frame);
    logic [31:0] unused_bits;
    unused_bits = random_word();
    host_write(playback_address(link, entry, 0), frame[31:0], CODE_OK);
    host_write(playback_address(link, entry, 1), frame[63:32], CODE_OK);
    host_write(playback_address(link, entry, 2), {unused_bits[31:20], frame[83:64]}, CODE_OK);
    playback_memory[link][entry] = frame;
  endtask

  task automatic check_playback(input int link, input int entry);
    logic [83:0] frame;
    frame = playback_memory[link][entry];
    host_expect(playback_address(link, entry, 0), CODE_OK, frame[31:0]);
    host_expect(playback_address(link, entry, 1), CODE_OK, frame[63:32]);
    host_expect(playback_address(link, entry, 2), CODE_OK, {12'b0, frame[83:64]});
  endtask

  // Spy and output spy contents after a run from crossing first.
  task automatic check_capture(input int first);
    int differences;
    differences = 0;
    for (int i = 0; i < 512; i++) begin
      for (int k = 0; k < 4; k++) begin
        logic [83:0] frame;
        logic        ok;
        logic [2:0]  result;
        logic [31:0] words[3];
        logic [3:0]  link_ok;
        link_ok = frames_ok(first + i);
        frame   = playback_mask[k] ? playback_memory[k][i] : link_frame(first + i, k);
        ok      = playback_mask[k] || link_ok[k];
        for (int w = 0; w < 3; w++) host_access(1'b0, spy_address(k, i, w), '0, result, words[w]);
        if (result !== CODE_OK || words[0] !== frame[31:0] || words[1] !== frame[63:32] ||
            words[2] !== {ok, 11'b0, frame[83:64]}) begin
          differences++;
          if (differences <= 5)
            fail($sformatf("spy link %0d entry %0d reads %08h %08h %08h, expected %08h %08h %08h", k, i,
                           words[2], words[1], words[0], {ok, 11'b0, frame[83:64]}, frame[63:32], frame[31:0]));
        end
      end
      begin
        logic [143:0] frame;
        logic [2:0]   result;
        logic [31:0]  words[5];
        frame = output_frame(first + i);
        for (int w = 0; w < 5; w++) host_access(1'b0, output_address(i, w), '0, result, words[w]);
        if (result !== CODE_OK || {words[4][15:0], words[3], words[2], words[1], words[0]} !== frame ||
            words[4][31:16] !== '0) begin
          differences++;
          if (differences <= 5)
            fail($sformatf("output spy entry %0d reads %04h_%08h_%08h_%08h_%08h, expected %036h", i, words[4],
                           words[3], words[2], words[1], words[0], frame));
        end
      end
    end
    if (differences > 0) fail($sformatf("%0d spy entries differ", differences));
  endtask

  // RUN HELPERS
  int states_seen[$];

  // Polls SPY_SYS_STATUS until the state returns to idle, and checks the order of the states
  // and the crossings captured.
  task automatic follow_run(input int limit_ticks, input int stop_state);
    logic [31:0] value;
    int          start;
    int          last_state;
    int          last_captured;
    start         = tick;
    last_state    = -1;
    last_captured = 0;
    states_seen.delete();
    forever begin
      sys_read(SPY_SYS_STATUS, value);
      if (int'(value[2:0]) != last_state) states_seen.push_back(int'(value[2:0]));
      if (value[2:0] > 3'd4 || value[31:26] != '0 || value[15:3] != '0) fail($sformatf("SPY_SYS_STATUS %08h", value));
      if (last_state > 0 && value[2:0] != 3'd0 && int'(value[2:0]) < last_state) fail("spy state went back");
      if (value[2:0] == 3'd3 && (int'(value[25:16]) < last_captured || value[25:16] >= 10'd512))
        fail($sformatf("crossings captured %0d while running", value[25:16]));
      if (value[2:0] == 3'd4 && value[25:16] != 10'd512) fail($sformatf("crossings captured %0d when done", value[25:16]));
      if (value[2:0] == 3'd3) last_captured = int'(value[25:16]);
      if (value[2:0] == 3'd0 && last_state > 0) break;
      if (int'(value[2:0]) == stop_state) break;
      last_state = int'(value[2:0]);
      if (tick - start > limit_ticks) begin
        fail($sformatf("run stuck in state %0d", value[2:0]));
        break;
      end
    end
  endtask

  task automatic wait_host_idle();
    logic [2:0]  result;
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      host_access(1'b0, SPY_RUN_STATUS, '0, result, value);
      polls++;
    end while (!value[0] && polls < 200);
    if (!value[0]) fail("SPY_RUN_STATUS never idle");
  endtask

  function automatic string states_text();
    string text;
    text = "";
    foreach (states_seen[i]) text = {text, $sformatf("%0d", states_seen[i])};
    return text;
  endfunction

  // Arms the expected run at a point at least 300 ticks from the next bunch-counter reset.
  task automatic start_run();
    while (bunch_of(crossing) > ORBIT - 200 || bunch_of(crossing) < 100) @(tick_done);
    run_first      = -1;
    run_cut        = 1'b0;
    played_strobes = 0;
    host_write(SPY_RUN, 32'd1, CODE_OK);
    host_expect(playback_address(0, 7, 0), CODE_REFUSED, '0);
    run_armed = 1'b1;
  endtask

  task automatic trigger_reset(input int length);
    @(negedge clk_host);
    trigger_reset_host = 1'b1;
    reset_from  = tick + 3;
    reset_until = tick + 3 + length;
    while (tick < reset_until - 3) @(tick_done);
    @(negedge clk_host);
    trigger_reset_host = 1'b0;
    while (tick < reset_until) @(tick_done);
  endtask

  task automatic begin_case(input string name);
    case_name   = name;
    case_errors = 0;
  endtask

  task automatic end_case(input string summary);
    if (case_errors == 0) $display("PASS case %s: %s", case_name, summary);
    else $display("FAIL case %s: %0d errors", case_name, case_errors);
  endtask

  // SCENARIOS
  initial begin
    logic [31:0] value;
    logic [2:0]  result;
    logic [83:0] frame;
    logic [31:0] hold0;
    logic [31:0] hold1;

    foreach (playback_memory[k, i]) playback_memory[k][i] = '0;

    // POWER-ON
    repeat (10) @(negedge clk_host);
    rst_power = 1'b0;
    repeat (5) @(negedge clk_host);
    rst_host = 1'b0;
    while (tick < reset_until) @(tick_done);
    load_request = 1'b1;
    repeat (30) @(tick_done);

    // REGISTERS
    begin_case("registers");
    host_expect(SPY_RUN, CODE_OK, 32'd0);
    host_expect(SPY_RUN_STATUS, CODE_OK, 32'd1);
    sys_read(SPY_CONFIG, value);
    if (value !== '0) fail($sformatf("SPY_CONFIG %08h at power-on", value));
    sys_read(SPY_SYS_STATUS, value);
    if (value !== '0) fail($sformatf("SPY_SYS_STATUS %08h at power-on", value));
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 3; w++) begin
        host_expect(playback_address(k, 511, w), CODE_OK, '0);
        host_expect(spy_address(k, 0, w), CODE_OK, '0);
      end
    end
    for (int w = 0; w < 5; w++) host_expect(output_address(300, w), CODE_OK, '0);
    host_write(SPY_RUN_STATUS, 32'd0, CODE_REFUSED);
    host_expect(21'h00_0608, CODE_DECODE, '0);
    host_expect(21'h00_0602, CODE_DECODE, '0);
    host_expect(21'h00_06FC, CODE_DECODE, '0);
    host_expect(playback_address(1, 3, 0) | 21'd1, CODE_DECODE, '0);
    sys_access(1'b0, 21'h0408, '0, result, value);
    if (result !== CODE_DECODE) fail("SPY sys offset 0x408 not a decode error");
    sys_access(1'b0, 21'h0401, '0, result, value);
    if (result !== CODE_DECODE) fail("unaligned SPY sys read not a decode error");
    sys_write(SPY_SYS_STATUS, 32'd0, CODE_REFUSED);
    sys_write(SPY_CONFIG, 32'hFFFF_FABC, CODE_OK);
    sys_read(SPY_CONFIG, value);
    if (value !== 32'h000F_0ABC) fail($sformatf("SPY_CONFIG reads %08h after writing FFFFFABC", value));
    end_case("power-on values, decode errors, read-only registers");

    // PLAYBACK MEMORIES
    begin_case("playback memories");
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 512; i++)
        write_playback(k, i, {random_word(), random_word(), random_word()});
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 512; i++)
        check_playback(k, i);

    // The holding register belongs to no entry.
    hold0 = random_word();
    hold1 = random_word();
    host_write(playback_address(2, 5, 0), hold0, CODE_OK);
    host_write(playback_address(2, 5, 1), hold1, CODE_OK);
    check_playback(2, 5);
    host_write(playback_address(3, 9, 2), 32'h000A_BCDE, CODE_OK);
    playback_memory[3][9] = {20'hABCDE, hold1, hold0};
    check_playback(3, 9);
    check_playback(2, 5);

    // A host reset clears it, and an access in the first cycle after the reset is executed.
    host_write(playback_address(0, 10, 0), 32'h1234_5678, CODE_OK);
    host_write(playback_address(0, 10, 1), 32'h9ABC_DEF0, CODE_OK);
    @(negedge clk_host);
    rst_host = 1'b1;
    repeat (4) @(negedge clk_host);
    host_access(1'b1, playback_address(0, 10, 2), 32'h0001_2345, result, value, 1'b1);
    if (result !== CODE_OK) fail("write in the first cycle after the host reset");
    playback_memory[0][10] = {20'h12345, 32'd0, 32'd0};
    check_playback(0, 10);

    // Reserved and read-only words.
    host_expect(playback_address(1, 100, 3), CODE_OK, '0);
    host_write(playback_address(1, 100, 3), 32'hFFFF_FFFF, CODE_REFUSED);
    host_expect(spy_address(2, 100, 3), CODE_OK, '0);
    host_write(spy_address(2, 100, 0), 32'hFFFF_FFFF, CODE_REFUSED);
    host_write(spy_address(2, 100, 3), 32'hFFFF_FFFF, CODE_REFUSED);
    for (int w = 0; w < 8; w++) host_write(output_address(100, w), 32'hFFFF_FFFF, CODE_REFUSED);
    for (int w = 5; w < 8; w++) host_expect(output_address(100, w), CODE_OK, '0);
    check_playback(1, 100);
    end_case("2,048 entries written and read back, holding register, reserved words");

    // RUN ACROSS THE ORBIT WRAP
    begin_case("run across the wrap");
    sys_write(SPY_CONFIG, {12'd0, 4'b1011, 4'd0, 12'd3300}, CODE_OK);
    start_run();
    host_expect(spy_address(1, 7, 0), CODE_REFUSED, '0);
    host_expect(output_address(7, 0), CODE_REFUSED, '0);
    host_write(playback_address(0, 20, 0), 32'hDEAD_BEEF, CODE_REFUSED);
    host_write(playback_address(0, 20, 2), 32'hDEAD_BEEF, CODE_REFUSED);
    host_expect(SPY_RUN, CODE_OK, 32'd1);
    host_expect(SPY_RUN_STATUS, CODE_OK, 32'd2);
    sys_write(SPY_CONFIG, {12'd0, 4'b0001, 4'd0, 12'd5}, CODE_REFUSED);
    follow_run(3 * (2 * ORBIT + 600), -1);
    if (states_text() != "12340" && states_text() != "1230") fail($sformatf("states %s", states_text()));
    wait_host_idle();
    host_expect(SPY_RUN, CODE_OK, 32'd0);
    host_expect(SPY_RUN_STATUS, CODE_OK, 32'd1);
    if (played_strobes != 512) fail($sformatf("%0d played crossings", played_strobes));
    check_capture(run_first);
    check_playback(0, 20);
    run_armed = 1'b0;
    end_case($sformatf("states %s, 512 crossings from bunch 3300 with links 0, 1 and 3 played", states_text()));

    // ABORT
    begin_case("abort");
    sys_write(SPY_CONFIG, {12'd0, 4'b0110, 4'd0, 12'd0}, CODE_OK);
    start_run();
    follow_run(3 * (2 * ORBIT + 600), 3);
    repeat (300) @(tick_done);
    run_cut = 1'b1;
    host_write(SPY_RUN, 32'd0, CODE_OK);
    follow_run(3000, 0);
    wait_host_idle();
    host_expect(SPY_RUN_STATUS, CODE_OK, 32'd1);
    if (played_strobes == 0 || played_strobes >= 512) fail($sformatf("%0d played crossings before the abort", played_strobes));
    sys_write(SPY_CONFIG, {12'd0, 4'b0110, 4'd0, 12'd0}, CODE_OK);
    check_playback(1, 3);
    run_armed = 1'b0;
    run_first = -1;
    end_case($sformatf("start at bunch 0, aborted after %0d played crossings, memories back to the host", played_strobes));

    // TRIGGER RESET DURING A RUN
    begin_case("trigger reset in a run");
    sys_write(SPY_CONFIG, {12'd0, 4'b1001, 4'd0, 12'd2000}, CODE_OK);
    start_run();
    follow_run(3 * (2 * ORBIT + 600), 3);
    repeat (200) @(tick_done);
    run_cut = 1'b1;
    trigger_reset(12);
    sys_read(SPY_SYS_STATUS, value);
    if (value !== '0) fail($sformatf("SPY_SYS_STATUS %08h in the first tick after the trigger reset", value));
    wait_host_idle();
    host_expect(SPY_RUN, CODE_OK, 32'd0);
    host_expect(SPY_RUN_STATUS, CODE_OK, 32'd5);
    sys_read(SPY_CONFIG, value);
    if (value !== {12'd0, 4'b1001, 4'd0, 12'd2000}) fail("SPY_CONFIG lost in the trigger reset");
    run_armed = 1'b0;
    run_first = -1;
    repeat (100) @(tick_done);
    load_request = 1'b1;
    repeat (30) @(tick_done);
    end_case("run ended, status bit 2 set, settings kept");

    // RUN AFTER THE RESET, START AT THE FIRST LINK BUNCH OF THE ORBIT
    begin_case("run after the reset");
    sys_write(SPY_CONFIG, {12'd0, 4'b0100, 4'd0, 12'(ORBIT - READ_OFFSET)}, CODE_OK);
    start_run();
    host_expect(SPY_RUN_STATUS, CODE_OK, 32'd2);
    follow_run(3 * (2 * ORBIT + 600), -1);
    wait_host_idle();
    host_expect(SPY_RUN_STATUS, CODE_OK, 32'd1);
    if (played_strobes != 512) fail($sformatf("%0d played crossings", played_strobes));
    check_capture(run_first);
    run_armed = 1'b0;
    end_case($sformatf("bit 2 cleared by the new run, 512 crossings from bunch %0d", ORBIT - READ_OFFSET));

    repeat (50) @(tick_done);
    if (errors == 0) $display("PASS spy: host period %0d ps", host_period);
    else $display("FAIL spy: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd500_000_000_000);
    $display("FAIL spy: simulation time limit");
    $finish;
  end

endmodule
