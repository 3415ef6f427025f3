// Testbench of the trace capture against a reference model of its selection, trigger and buffer.
module tb_ofu_trace;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int ENTRIES = 2048;
  localparam int RECORD  = 131072;     // clk_sys ticks kept per capture
  localparam int TICKS_PER_CODE = 12288;   // bunch and phase repeat after 4096 crossings

  // HOST REGISTERS
  localparam int TRACE_RUN          = 'h00;
  localparam int TRACE_RUN_STATUS   = 'h04;
  localparam int TRACE_READ_POINTER = 'h08;
  localparam int TRACE_READ_DATA    = 'h0C;
  localparam int TRACE_HOST_TAP     = 'h10;
  localparam int TRACE_RX_TAP       = 'h14;
  localparam int TRACE_LOST_HOST    = 'h18;
  localparam int TRACE_LOST_RX      = 'h1C;

  // SYS REGISTERS
  localparam int TRACE_SELECT_LOW  = 'h000;
  localparam int TRACE_SELECT_HIGH = 'h004;
  localparam int COMPARE_VALUE     = 'h020;
  localparam int COMPARE_MASK      = 'h02C;
  localparam int COUNTER_CONFIG    = 'h0A0;
  localparam int COUNTER_LIMIT     = 'h0A4;
  localparam int SEQUENCER_STATE   = 'h0C0;
  localparam int SEQUENCER_CONTROL = 'h0D0;
  localparam int QUALIFIER         = 'h0D4;
  localparam int PRE_TRIGGER       = 'h0D8;
  localparam int TRACE_SYS_STATUS  = 'h0E0;
  localparam int TRACE_WINDOW      = 'h0E4;

  localparam logic [2:0] OK = 3'd0, DECODE_ERROR = 3'd1, REFUSED = 3'd2;

  // WORD STIMULUS MODES
  localparam int HOLD      = 0;
  localparam int FAST      = 1;     // +1 every cycle
  localparam int SLOW      = 2;     // +1 every 24 cycles
  localparam int RANDOM    = 3;     // +1 on half of the cycles
  localparam int STEP_TWO  = 4;     // +2 every cycle, odd
  localparam int HOLD_EVEN = 5;

  // CLOCKS
  int  host_ppm = 0;
  int  rx_ppm = 0;
  int  seed = 1;
  real sys_half = 1000.0 / 120.0 / 2.0;
  real host_half = 4.0;
  real rx_half = 4.0;

  logic clk_sys = 1'b0;
  logic clk_host = 1'b0;
  logic clk_rx = 1'b0;

  initial begin
    void'($value$plusargs("host_ppm=%d", host_ppm));
    void'($value$plusargs("rx_ppm=%d", rx_ppm));
    void'($value$plusargs("seed=%d", seed));
    host_half = 4.0 / (1.0 + host_ppm * 1.0e-6);
    rx_half = 4.0 / (1.0 + rx_ppm * 1.0e-6);
  end

  initial begin
    #(1.3);
    forever #(sys_half) clk_sys = ~clk_sys;
  end

  initial begin
    #(2.9);
    forever #(host_half) clk_host = ~clk_host;
  end

  initial begin
    #(0.4);
    forever #(rx_half) clk_rx = ~clk_rx;
  end

  // RESETS
  logic rst_sys = 1'b1;
  logic rst_host = 1'b1;
  logic rst_power = 1'b1;
  logic rst_rx = 1'b1;
  logic trigger_reset_host = 1'b1;

  // DUT
  logic [413:0]     taps_sys = '0;
  logic [11:0]      bunch = '0;
  logic [1:0]       phase = '0;
  logic [8:0]       host_status = '0;
  logic [15:0][7:0] host_tap_words = '0;
  logic [15:0][7:0] rx_tap_words = '0;

  logic        host_reg_request = 1'b0;
  logic        host_reg_write = 1'b0;
  logic [20:0] host_reg_address = '0;
  logic [31:0] host_reg_write_data = '0;
  logic        host_reg_done;
  logic [2:0]  host_reg_result;
  logic [31:0] host_reg_read_data;

  logic        sys_reg_request = 1'b0;
  logic        sys_reg_write = 1'b0;
  logic [20:0] sys_reg_address = '0;
  logic [31:0] sys_reg_write_data = '0;
  logic        sys_reg_done;
  logic [2:0]  sys_reg_result;
  logic [31:0] sys_reg_read_data;

  ofu_trace dut (
    .clk_sys             (clk_sys),
    .rst_sys             (rst_sys),
    .taps_sys            (taps_sys),
    .bunch               (bunch),
    .phase               (phase),
    .clk_host            (clk_host),
    .rst_host            (rst_host),
    .rst_power           (rst_power),
    .trigger_reset_host  (trigger_reset_host),
    .host_status         (host_status),
    .host_tap_words      (host_tap_words),
    .clk_rx              (clk_rx),
    .rst_rx              (rst_rx),
    .rx_tap_words        (rx_tap_words),
    .host_reg_request    (host_reg_request),
    .host_reg_write      (host_reg_write),
    .host_reg_address    (host_reg_address),
    .host_reg_write_data (host_reg_write_data),
    .host_reg_done       (host_reg_done),
    .host_reg_result     (host_reg_result),
    .host_reg_read_data  (host_reg_read_data),
    .sys_reg_request     (sys_reg_request),
    .sys_reg_write       (sys_reg_write),
    .sys_reg_address     (sys_reg_address),
    .sys_reg_write_data  (sys_reg_write_data),
    .sys_reg_done        (sys_reg_done),
    .sys_reg_result      (sys_reg_result),
    .sys_reg_read_data   (sys_reg_read_data)
  );

  // ERRORS
  int    errors = 0;
  string phase_name = "start";

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("FAIL %s: %s (%0t)", phase_name, text, $time);
  endfunction

  // RANDOM NUMBERS
  int unsigned settings_random = 32'h1234_5678;

  function automatic int unsigned step_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(int limit);
    return int'(step_random(settings_random) % limit);
  endfunction

  function automatic logic [8:0] hash9(int unsigned salt, int n, int g);
    int unsigned h;
    h = salt ^ (n * 32'h9E37_79B1) ^ (g * 32'h85EB_CA77);
    h ^= h >> 16;
    h *= 32'h7FEB_352D;
    h ^= h >> 15;
    h *= 32'h846C_A68B;
    h ^= h >> 16;
    return h[8:0];
  endfunction

  // SETTINGS UNDER TEST
  logic [5:0]  select_group [8];
  logic [71:0] compare_value [4];
  logic [71:0] compare_mask [4];
  logic [3:0]  counter_compares [2];
  logic [3:0]  counter_states [2];
  logic [15:0] counter_limit [2];
  logic [5:0]  next_mask [4];
  logic        next_all [4];
  logic [5:0]  restart_mask [4];
  logic        restart_all [4];
  logic [1:0]  last_state;
  logic [5:0]  qualify_mask;
  logic        qualify_all;
  logic        qualify_every;
  int          pre_depth;
  bit          fifo_groups = 0;     // groups 46 to 49 carry samples

  // TAP STIMULUS
  // Every group is a hash of the tick number, except the control group, which carries sparse
  // events drawn per bit, and the event group, which is zero until event_from.
  int unsigned tap_salt = 1;
  int          control_group = -1;
  bit          control_active = 0;
  bit          control_exclusive = 0;     // bit 1 set clears bit 0
  int          control_threshold [9];     // per 1024 ticks
  int unsigned control_random = 32'h0BAD_CAFE;
  int          event_group = -1;
  int          event_from = 0;
  logic [8:0]  event_value = '1;

  function automatic logic [413:0] make_taps(int n);
    logic [413:0] taps;
    logic [8:0]   bits;
    for (int g = 0; g < 46; g++) taps[9 * g +: 9] = hash9(tap_salt, n, g);
    if (control_group >= 0) begin
      bits = '0;
      if (control_active)
        for (int b = 0; b < 9; b++) bits[b] = (step_random(control_random) % 1024) < control_threshold[b];
      if (control_exclusive && bits[1]) bits[0] = 1'b0;
      taps[9 * control_group +: 9] = bits;
    end
    if (event_group >= 0) taps[9 * event_group +: 9] = (n >= event_from) ? event_value : 9'd0;
    return taps;
  endfunction

  // Output group k shows the groups k, k + 8 and so on up to 50, and zero for any other number.
  function automatic bit wired(int k, int g);
    return g % 8 == k && g <= 50;
  endfunction

  function automatic logic [71:0] select_model(logic [413:0] taps, logic [8:0] status);
    logic [71:0] selected;
    for (int k = 0; k < 8; k++) begin
      int g = int'(select_group[k]);
      if (!wired(k, g)) selected[9 * k +: 9] = '0;
      else if (g < 46) selected[9 * k +: 9] = taps[9 * g +: 9];
      else if (g == 50) selected[9 * k +: 9] = status;
      else selected[9 * k +: 9] = '0;
    end
    return selected;
  endfunction

  // Groups 46 to 49 come from the tap FIFOs. Outside FIFO captures only their valid bits are
  // known (zero).
  function automatic logic [71:0] care_model();
    logic [71:0] care = '1;
    for (int k = 0; k < 8; k++) begin
      int g = int'(select_group[k]);
      if (wired(k, g) && g >= 46 && g <= 49) begin
        care[9 * k +: 9] = '0;
        if (!fifo_groups && (g == 46 || g == 48)) care[9 * k + 8] = 1'b1;
      end
    end
    return care;
  endfunction

  // CLK_SYS TICKS
  // The taps driven on edge m are sampled on edge m + 1, so tick n names the values the DUT
  // samples on its n-th clk_sys edge. bunch * 3 + phase is n modulo 12288.
  int          sys_tick = 0;
  bit          recording = 0;
  int          record_base = 0;
  int          record_last = -1;
  logic [71:0] record_taps [RECORD];
  logic [71:0] record_care;

  always @(posedge clk_sys) begin
    logic [413:0] taps;
    int n;
    sys_tick++;
    n = sys_tick + 1;
    taps = make_taps(n);
    taps_sys <= taps;
    bunch <= 12'((n / 3) % 4096);
    phase <= 2'(n % 3);
    if (recording && n - record_base < RECORD) begin
      record_taps[n - record_base] = select_model(taps, host_status);
      record_last = n;
    end
  end

  // CLK_HOST TAP WORDS
  int unsigned host_noise = 32'h2468_ACE1;
  int          host_cycle = 0;
  int          host_mode = HOLD;
  int          host_select = 0;
  logic [7:0]  host_word = '0;
  logic [7:0]  host_previous = '0;
  bit          host_logging = 0;
  bit          host_on_match = 0;
  logic [7:0]  host_match_value = '0;
  logic [7:0]  host_match_mask = '0;
  int          host_event_cycle [$];
  logic [7:0]  host_event_value [$];

  always @(posedge clk_host) begin
    host_cycle++;
    case (host_mode)
      FAST:      host_word += 8'd1;
      SLOW:      if (host_cycle % 24 == 0) host_word += 8'd1;
      RANDOM:    if (step_random(host_noise) % 2 == 1) host_word += 8'd1;
      STEP_TWO:  host_word = (host_word + 8'd2) | 8'd1;
      HOLD_EVEN: host_word[0] = 1'b0;
      default:   ;
    endcase
    for (int i = 0; i < 16; i++)
      host_tap_words[i] <= (i == host_select) ? host_word : 8'(step_random(host_noise));
    if (host_logging && (host_on_match ? ((host_word ^ host_match_value) & host_match_mask) == 0
                                       : host_word != host_previous)) begin
      host_event_cycle.push_back(host_cycle);
      host_event_value.push_back(host_word);
    end
    host_previous = host_word;
  end

  // CLK_RX TAP WORDS
  int unsigned rx_noise = 32'h1357_9BDF;
  int          rx_cycle = 0;
  int          rx_mode = HOLD;
  int          rx_select = 0;
  logic [7:0]  rx_word = '0;
  logic [7:0]  rx_previous = '0;
  bit          rx_logging = 0;
  bit          rx_on_match = 0;
  logic [7:0]  rx_match_value = '0;
  logic [7:0]  rx_match_mask = '0;
  int          rx_event_cycle [$];
  logic [7:0]  rx_event_value [$];

  always @(posedge clk_rx) begin
    rx_cycle++;
    case (rx_mode)
      FAST:      rx_word += 8'd1;
      SLOW:      if (rx_cycle % 24 == 0) rx_word += 8'd1;
      RANDOM:    if (step_random(rx_noise) % 2 == 1) rx_word += 8'd1;
      STEP_TWO:  rx_word = (rx_word + 8'd2) | 8'd1;
      HOLD_EVEN: rx_word[0] = 1'b0;
      default:   ;
    endcase
    for (int i = 0; i < 16; i++)
      rx_tap_words[i] <= (i == rx_select) ? rx_word : 8'(step_random(rx_noise));
    if (rx_logging && (rx_on_match ? ((rx_word ^ rx_match_value) & rx_match_mask) == 0
                                   : rx_word != rx_previous)) begin
      rx_event_cycle.push_back(rx_cycle);
      rx_event_value.push_back(rx_word);
    end
    rx_previous = rx_word;
  end

  // REGISTER PORTS
  // Requests are driven and results sampled just after the clock edge. Every done pulse is
  // counted on the falling edge, and an access returns only after that edge, so a done without
  // a request or a second done is found at the start of the next access. Each port is driven by
  // one process that the access tasks hand their request to, because Verilator copies a task into
  // every call site and the build would otherwise take minutes.
  int unsigned port_noise = 32'h5EED_F00D;     // write data between requests
  int host_requests = 0;
  int host_dones = 0;
  int sys_requests = 0;
  int sys_dones = 0;

  always @(negedge clk_host) if (host_reg_done === 1'b1) host_dones++;
  always @(negedge clk_sys) if (sys_reg_done === 1'b1) sys_dones++;

  bit          host_go = 0;
  bit          host_go_write;
  int          host_go_offset;
  logic [31:0] host_go_data;
  bit          host_go_first;
  bit          host_go_check_result;
  logic [2:0]  host_go_expected_result;
  bit          host_go_check_data;
  logic [31:0] host_go_expected_data;
  logic [31:0] host_go_mask;
  logic [2:0]  host_done_result;
  logic [31:0] host_done_data;

  initial forever begin
    int cycles;
    wait (host_go);
    if (host_dones != host_requests) begin
      fail($sformatf("host port gave %0d done pulses for %0d requests", host_dones, host_requests));
      host_dones = host_requests;
    end
    if (!host_go_first) begin
      @(posedge clk_host);
      #(0.1);
    end
    host_reg_request = 1'b1;
    host_reg_write = host_go_write;
    host_reg_address = 21'('h700 + host_go_offset);
    host_reg_write_data = host_go_data;
    host_requests++;
    @(posedge clk_host);
    #(0.1);
    host_reg_request = 1'b0;
    host_reg_write = 1'b0;
    host_reg_write_data = 32'(step_random(port_noise));
    cycles = 1;
    while (host_reg_done !== 1'b1 && cycles < 8) begin
      @(posedge clk_host);
      #(0.1);
      cycles++;
    end
    if (host_reg_done !== 1'b1) begin
      fail($sformatf("host access to 0x%03x: no done within 8 cycles", 'h700 + host_go_offset));
      host_done_result = 3'd7;
      host_done_data = '0;
    end else begin
      host_done_result = host_reg_result;
      host_done_data = host_reg_read_data;
      if ((host_go_write || host_done_result != OK) && host_done_data !== '0)
        fail($sformatf("host access to 0x%03x: read data %h with a write or an error", 'h700 + host_go_offset,
                       host_done_data));
      @(negedge clk_host);
      #(0.1);
    end
    if (host_go_check_result && host_done_result !== host_go_expected_result)
      fail($sformatf("host %s 0x%03x: result %0d, expected %0d", string'(host_go_write ? "write" : "read"),
                     'h700 + host_go_offset, host_done_result, host_go_expected_result));
    else if (host_go_check_data && (host_done_data & host_go_mask) !== (host_go_expected_data & host_go_mask))
      fail($sformatf("host read 0x%03x = %h, expected %h under %h", 'h700 + host_go_offset, host_done_data,
                     host_go_expected_data, host_go_mask));
    host_go = 0;
  end

  bit          sys_go = 0;
  bit          sys_go_write;
  int          sys_go_offset;
  logic [31:0] sys_go_data;
  bit          sys_go_first;
  bit          sys_go_check_result;
  logic [2:0]  sys_go_expected_result;
  bit          sys_go_check_data;
  logic [31:0] sys_go_expected_data;
  logic [31:0] sys_go_mask;
  logic [2:0]  sys_done_result;
  logic [31:0] sys_done_data;

  initial forever begin
    int cycles;
    wait (sys_go);
    if (sys_dones != sys_requests) begin
      fail($sformatf("sys port gave %0d done pulses for %0d requests", sys_dones, sys_requests));
      sys_dones = sys_requests;
    end
    if (!sys_go_first) begin
      @(posedge clk_sys);
      #(0.1);
    end
    sys_reg_request = 1'b1;
    sys_reg_write = sys_go_write;
    sys_reg_address = 21'('h800 + sys_go_offset);
    sys_reg_write_data = sys_go_data;
    sys_requests++;
    @(posedge clk_sys);
    #(0.1);
    sys_reg_request = 1'b0;
    sys_reg_write = 1'b0;
    sys_reg_write_data = 32'(step_random(port_noise));
    cycles = 1;
    while (sys_reg_done !== 1'b1 && cycles < 8) begin
      @(posedge clk_sys);
      #(0.1);
      cycles++;
    end
    if (sys_reg_done !== 1'b1) begin
      fail($sformatf("sys access to 0x%03x: no done within 8 cycles", sys_go_offset));
      sys_done_result = 3'd7;
      sys_done_data = '0;
    end else begin
      sys_done_result = sys_reg_result;
      sys_done_data = sys_reg_read_data;
      if ((sys_go_write || sys_done_result != OK) && sys_done_data !== '0)
        fail($sformatf("sys access to 0x%03x: read data %h with a write or an error", sys_go_offset, sys_done_data));
      @(negedge clk_sys);
      #(0.1);
    end
    if (sys_go_check_result && sys_done_result !== sys_go_expected_result)
      fail($sformatf("sys %s 0x%03x: result %0d, expected %0d", string'(sys_go_write ? "write" : "read"),
                     sys_go_offset, sys_done_result, sys_go_expected_result));
    else if (sys_go_check_data && (sys_done_data & sys_go_mask) !== (sys_go_expected_data & sys_go_mask))
      fail($sformatf("sys read 0x%03x = %h, expected %h under %h", sys_go_offset, sys_done_data,
                     sys_go_expected_data, sys_go_mask));
    sys_go = 0;
  end

  task automatic host_request(input bit write, input int offset, input logic [31:0] data, input bit first_cycle,
                              input bit check_result, input logic [2:0] expected_result, input bit check_data,
                              input logic [31:0] expected_data, input logic [31:0] mask);
    host_go_write = write;
    host_go_offset = offset;
    host_go_data = data;
    host_go_first = first_cycle;
    host_go_check_result = check_result;
    host_go_expected_result = expected_result;
    host_go_check_data = check_data;
    host_go_expected_data = expected_data;
    host_go_mask = mask;
    host_go = 1;
    wait (!host_go);
  endtask

  task automatic host_access(input bit write, input int offset, input logic [31:0] data,
                             output logic [2:0] result, output logic [31:0] read_data,
                             input bit first_cycle = 0);
    host_request(write, offset, data, first_cycle, 1'b0, OK, 1'b0, '0, '0);
    result = host_done_result;
    read_data = host_done_data;
  endtask

  task automatic sys_request(input bit write, input int offset, input logic [31:0] data, input bit first_cycle,
                             input bit check_result, input logic [2:0] expected_result, input bit check_data,
                             input logic [31:0] expected_data, input logic [31:0] mask);
    sys_go_write = write;
    sys_go_offset = offset;
    sys_go_data = data;
    sys_go_first = first_cycle;
    sys_go_check_result = check_result;
    sys_go_expected_result = expected_result;
    sys_go_check_data = check_data;
    sys_go_expected_data = expected_data;
    sys_go_mask = mask;
    sys_go = 1;
    wait (!sys_go);
  endtask

  task automatic sys_access(input bit write, input int offset, input logic [31:0] data,
                            output logic [2:0] result, output logic [31:0] read_data,
                            input bit first_cycle = 0);
    sys_request(write, offset, data, first_cycle, 1'b0, OK, 1'b0, '0, '0);
    result = sys_done_result;
    read_data = sys_done_data;
  endtask

  task automatic host_write(input int offset, input logic [31:0] data, input logic [2:0] expected = OK);
    host_request(1'b1, offset, data, 1'b0, 1'b1, expected, 1'b0, '0, '0);
  endtask

  task automatic host_read(input int offset, output logic [31:0] data, input logic [2:0] expected = OK);
    host_request(1'b0, offset, '0, 1'b0, 1'b1, expected, 1'b0, '0, '0);
    data = host_done_data;
  endtask

  task automatic host_expect(input int offset, input logic [31:0] expected, input logic [31:0] mask = '1);
    host_request(1'b0, offset, '0, 1'b0, 1'b1, OK, 1'b1, expected, mask);
  endtask

  task automatic sys_write(input int offset, input logic [31:0] data, input logic [2:0] expected = OK);
    sys_request(1'b1, offset, data, 1'b0, 1'b1, expected, 1'b0, '0, '0);
  endtask

  task automatic sys_read(input int offset, output logic [31:0] data, input logic [2:0] expected = OK);
    sys_request(1'b0, offset, '0, 1'b0, 1'b1, expected, 1'b0, '0, '0);
    data = sys_done_data;
  endtask

  task automatic sys_expect(input int offset, input logic [31:0] expected, input logic [31:0] mask = '1);
    sys_request(1'b0, offset, '0, 1'b0, 1'b1, OK, 1'b1, expected, mask);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge clk_host);
    #(0.1);
  endtask

  task automatic sys_cycles(input int count);
    repeat (count) @(posedge clk_sys);
    #(0.1);
  endtask

  // SETTINGS
  function automatic logic [31:0] settings_word(int offset);
    int c;
    int n;
    int s;
    if (offset == TRACE_SELECT_LOW || offset == TRACE_SELECT_HIGH) begin
      int first = (offset == TRACE_SELECT_LOW) ? 0 : 4;
      return {2'b0, select_group[first + 3], 2'b0, select_group[first + 2],
              2'b0, select_group[first + 1], 2'b0, select_group[first]};
    end
    if (offset >= 'h020 && offset < 'h0A0) begin
      c = (offset - 'h020) / 'h20;
      case ((offset - 'h020) % 'h20)
        'h00: return compare_value[c][31:0];
        'h04: return compare_value[c][63:32];
        'h08: return {24'b0, compare_value[c][71:64]};
        'h0C: return compare_mask[c][31:0];
        'h10: return compare_mask[c][63:32];
        default: return {24'b0, compare_mask[c][71:64]};
      endcase
    end
    if (offset >= 'h0A0 && offset < 'h0B0) begin
      n = (offset - 'h0A0) / 8;
      if (offset % 8 == 0) return {20'b0, counter_states[n], 4'b0, counter_compares[n]};
      return {16'b0, counter_limit[n]};
    end
    if (offset >= 'h0C0 && offset < 'h0D0) begin
      s = (offset - 'h0C0) / 4;
      return {16'b0, restart_all[s], 1'b0, restart_mask[s], next_all[s], 1'b0, next_mask[s]};
    end
    if (offset == SEQUENCER_CONTROL) return {30'b0, last_state};
    if (offset == QUALIFIER) return {23'b0, qualify_every, qualify_all, 1'b0, qualify_mask};
    return 32'(pre_depth);
  endfunction

  int setting_offsets [$];

  initial begin
    setting_offsets = '{TRACE_SELECT_LOW, TRACE_SELECT_HIGH};
    for (int c = 0; c < 4; c++)
      for (int w = 0; w < 3; w++) begin
        setting_offsets.push_back(COMPARE_VALUE + 'h20 * c + 4 * w);
        setting_offsets.push_back(COMPARE_MASK + 'h20 * c + 4 * w);
      end
    for (int n = 0; n < 2; n++) begin
      setting_offsets.push_back(COUNTER_CONFIG + 8 * n);
      setting_offsets.push_back(COUNTER_LIMIT + 8 * n);
    end
    for (int s = 0; s < 4; s++) setting_offsets.push_back(SEQUENCER_STATE + 4 * s);
    setting_offsets.push_back(SEQUENCER_CONTROL);
    setting_offsets.push_back(QUALIFIER);
    setting_offsets.push_back(PRE_TRIGGER);
  end

  task automatic write_settings();
    foreach (setting_offsets[i]) sys_write(setting_offsets[i], settings_word(setting_offsets[i]));
  endtask

  task automatic check_settings();
    foreach (setting_offsets[i]) sys_expect(setting_offsets[i], settings_word(setting_offsets[i]));
  endtask

  function automatic logic [71:0] random72();
    return {8'(step_random(settings_random)), step_random(settings_random), step_random(settings_random)};
  endfunction

  // A clk_sys group that output group k shows.
  function automatic int random_sys_group(int k);
    return k + 8 * below((45 - k) / 8 + 1);
  endfunction

  // A group of another residue, which output group k reads as zero.
  function automatic int random_unwired_group(int k);
    int g;
    do g = below(51); while (g % 8 == k);
    return g;
  endfunction

  // Comparators that always match (empty mask), nothing counted, sequencer never firing,
  // every tick stored.
  task automatic neutral_settings();
    for (int k = 0; k < 8; k++) select_group[k] = 6'(random_sys_group(k));
    for (int c = 0; c < 4; c++) begin
      compare_value[c] = random72();
      compare_mask[c] = '0;
    end
    for (int n = 0; n < 2; n++) begin
      counter_compares[n] = '0;
      counter_states[n] = '0;
      counter_limit[n] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      next_mask[s] = '0;
      next_all[s] = 1'b0;
      restart_mask[s] = '0;
      restart_all[s] = 1'b0;
    end
    last_state = 2'd0;
    qualify_mask = '0;
    qualify_all = 1'b0;
    qualify_every = 1'b1;
    pre_depth = 1024;
    control_group = -1;
    control_active = 0;
    control_exclusive = 0;
    event_group = -1;
    fifo_groups = 0;
    tap_salt = step_random(settings_random);
  endtask

  // Counter 0 counts every tick in state 0 and fires the trigger from state 0 at its limit, so the
  // trigger tick is the first tick of the run plus the limit.
  task automatic count_trigger(input int limit);
    counter_compares[0] = 4'b1000;
    counter_states[0] = 4'b0001;
    counter_limit[0] = 16'(limit);
    next_mask[0] = 6'b010000;
    last_state = 2'd0;
  endtask

  // REFERENCE MODEL
  int  model_ticks [$];         // stored ticks, oldest first
  int  model_trigger_index;
  int  model_trigger_tick;
  bit  model_fired;
  bit  model_done;
  int  model_pre;
  int  model_restarts;
  int  model_all_steps;
  int  model_counter_steps;

  function automatic bit holds(logic [5:0] mask, logic all, logic [5:0] conditions);
    if (mask == '0) return 1'b0;
    return all ? ((conditions & mask) == mask) : ((conditions & mask) != '0);
  endfunction

  function automatic void model_run(int first, int last);
    int       state = 0;
    int       count [2] = '{0, 0};
    int       post = 0;
    int       earlier [$];
    logic [71:0] taps;
    logic [5:0]  conditions;
    logic        restart;
    logic        next;
    logic        qualified;
    logic [1:0]  increment;
    model_ticks.delete();
    model_fired = 0;
    model_done = 0;
    model_trigger_tick = -1;
    model_trigger_index = -1;
    model_pre = 0;
    model_restarts = 0;
    model_all_steps = 0;
    model_counter_steps = 0;
    for (int t = first; t <= last; t++) begin
      taps = record_taps[t - record_base];
      for (int c = 0; c < 4; c++) conditions[c] = ((taps ^ compare_value[c]) & compare_mask[c]) == '0;
      conditions[4] = count[0] >= int'(counter_limit[0]);
      conditions[5] = count[1] >= int'(counter_limit[1]);
      qualified = qualify_every || holds(qualify_mask, qualify_all, conditions);
      if (!model_fired) begin
        restart = holds(restart_mask[state], restart_all[state], conditions);
        next = holds(next_mask[state], next_all[state], conditions);
        if (next && !restart && next_all[state] && $countones(next_mask[state]) > 1) model_all_steps++;
        if (next && !restart && (next_mask[state] & 6'b110000 & conditions) != '0) model_counter_steps++;
        for (int n = 0; n < 2; n++)
          increment[n] = (counter_compares[n] & conditions[3:0]) != '0 && counter_states[n][state];
        if (next && !restart && state == int'(last_state)) begin
          // The trigger tick is still counted, then the sequencer and the counters stop.
          for (int n = 0; n < 2; n++) if (increment[n] && count[n] < 65535) count[n]++;
          model_fired = 1;
          model_trigger_tick = t;
          model_pre = earlier.size();
          while (earlier.size() > pre_depth) void'(earlier.pop_front());
          model_ticks = earlier;
          model_trigger_index = model_ticks.size();
          model_ticks.push_back(t);
          if (pre_depth == ENTRIES - 1) begin
            model_done = 1;
            return;
          end
          continue;
        end
        if (restart) begin
          model_restarts++;
          state = 0;
          count = '{0, 0};
        end else begin
          if (next) state++;
          for (int n = 0; n < 2; n++) if (increment[n] && count[n] < 65535) count[n]++;
        end
        if (qualified) begin
          earlier.push_back(t);
          if (earlier.size() > ENTRIES) void'(earlier.pop_front());
        end
      end else if (qualified) begin
        model_ticks.push_back(t);
        post++;
        if (post == ENTRIES - 1 - pre_depth) begin
          model_done = 1;
          return;
        end
      end
    end
  endfunction

  // OBSERVED BUFFER
  int           window_oldest;
  int           window_trigger;
  int           window_count;
  int           entries_stored;
  logic [95:0]  window_entries [ENTRIES];   // {word 2, word 1, word 0}

  function automatic string entry_error(logic [95:0] entry, int n, bit trigger);
    logic [71:0] expected;
    if (n <= record_base || n > record_last) return $sformatf("tick %0d was not recorded", n);
    expected = record_taps[n - record_base];
    if (((entry[71:0] ^ expected) & record_care) != '0)
      return $sformatf("taps %h, expected %h of tick %0d", entry[71:0], expected & record_care, n);
    if (entry[83:72] != 12'((n / 3) % 4096) || entry[85:84] != 2'(n % 3))
      return $sformatf("stamp bunch %0d phase %0d, expected %0d and %0d", entry[83:72], entry[85:84],
                       (n / 3) % 4096, n % 3);
    if (entry[95] != trigger) return $sformatf("trigger bit %0d, expected %0d", entry[95], trigger);
    if (entry[94:86] != '0) return $sformatf("word 2 bits 30:22 = %h", entry[94:86]);
    return "";
  endfunction

  function automatic string model_error(int first);
    string why;
    model_run(first, record_last);
    if (!model_done)
      return $sformatf("model not done (fired %0d at tick %0d, %0d stored)", model_fired, model_trigger_tick,
                       model_ticks.size());
    if (model_ticks.size() != window_count)
      return $sformatf("window of %0d entries, model %0d", window_count, model_ticks.size());
    if (model_trigger_index != ((window_trigger - window_oldest) & (ENTRIES - 1)))
      return $sformatf("trigger %0d entries after the oldest, model %0d",
                       (window_trigger - window_oldest) & (ENTRIES - 1), model_trigger_index);
    for (int i = 0; i < window_count; i++) begin
      why = entry_error(window_entries[i], model_ticks[i], i == model_trigger_index);
      if (why != "") return $sformatf("entry %0d (address %0d): %s", i, (window_oldest + i) % ENTRIES, why);
    end
    return "";
  endfunction

  // COVERAGE OF THE MODEL RUNS THAT MATCHED
  int covered_fewer = 0;
  int covered_more = 0;
  int covered_restart = 0;
  int covered_all_step = 0;
  int covered_counter_step = 0;
  int covered_unqualified_trigger = 0;
  int covered_qualify_condition = 0;
  int covered_abort = 0;
  int covered_wrap = 0;
  int captures = 0;

  // RUN HANDSHAKE
  int  run_write_tick;
  int  armed_tick;
  int  lost_host_before;
  int  lost_rx_before;

  task automatic start_recording();
    record_care = care_model();
    record_base = sys_tick;
    record_last = record_base;
    recording = 1;
    sys_cycles(2);
  endtask

  // The host port refuses buffer reads and tap settings from the cycle of the request on. A run
  // that triggers at once can end before the tap writes, which then rewrite the same values.
  task automatic start_run();
    logic [31:0] status;
    logic [31:0] pointer;
    logic [31:0] data;
    logic [31:0] host_tap;
    logic [31:0] rx_tap;
    logic [2:0]  host_tap_result;
    logic [2:0]  rx_tap_result;
    host_read(TRACE_READ_POINTER, pointer);
    host_read(TRACE_HOST_TAP, host_tap);
    host_read(TRACE_RX_TAP, rx_tap);
    host_write(TRACE_RUN, 32'd1);
    run_write_tick = sys_tick;
    host_read(TRACE_READ_DATA, data, REFUSED);
    host_access(1'b1, TRACE_HOST_TAP, host_tap, host_tap_result, data);
    host_access(1'b1, TRACE_RX_TAP, rx_tap, rx_tap_result, data);
    host_read(TRACE_RUN_STATUS, status);
    if (status[2]) fail($sformatf("TRACE_RUN_STATUS %h after TRACE_RUN", status));
    if (!status[0] && (host_tap_result != REFUSED || rx_tap_result != REFUSED))
      fail($sformatf("tap setting writes during a run gave %0d and %0d", host_tap_result, rx_tap_result));
    host_expect(TRACE_READ_POINTER, pointer);
  endtask

  // Waits for the first TRACE_SYS_STATUS that is not idle, or for the host to see the end of a
  // run that was shorter than the polling.
  task automatic wait_armed();
    logic [31:0] status;
    logic [31:0] host_view;
    int start = sys_tick;
    forever begin
      sys_read(TRACE_SYS_STATUS, status);
      if (status[1:0] != 2'd0) break;
      host_read(TRACE_RUN_STATUS, host_view);
      if (host_view[0]) break;
      if (sys_tick - start > 400) begin
        fail("clk_sys did not take the run request");
        break;
      end
    end
    armed_tick = sys_tick;
  endtask

  // Polls until the host sees idle. Returns 0 when the run is still armed after trigger_wait
  // ticks (stalled_armed set) or not done after done_wait more, with the tick of the last status
  // read in stalled_tick.
  int stalled_tick;
  bit stalled_armed;

  task automatic wait_idle(input int trigger_wait, input int done_wait, output bit idle);
    logic [31:0] host_status_word;
    logic [31:0] status;
    int start = sys_tick;
    idle = 0;
    stalled_armed = 0;
    forever begin
      host_read(TRACE_RUN_STATUS, host_status_word);
      if (host_status_word[0]) begin
        idle = 1;
        if (host_status_word[2:1] !== 2'b00)
          fail($sformatf("TRACE_RUN_STATUS %h at the end of a run", host_status_word));
        return;
      end
      sys_read(TRACE_SYS_STATUS, status);
      if (status[1:0] == 2'd2 && status[5:4] != last_state)
        fail($sformatf("sequencer state %0d after the trigger, last state %0d", status[5:4], last_state));
      if (status[1:0] == 2'd1 && sys_tick - start > trigger_wait) begin
        stalled_tick = sys_tick;
        stalled_armed = 1;
        return;
      end
      if (sys_tick - start > trigger_wait + done_wait) begin
        fail($sformatf("run not done after %0d ticks (state %0d)", sys_tick - start, status[1:0]));
        stalled_tick = sys_tick;
        return;
      end
      host_cycles(40);
    end
  endtask

  task automatic abort_run();
    logic [31:0] status;
    int start = sys_tick;
    host_write(TRACE_RUN, 32'd0);
    do begin
      host_read(TRACE_RUN_STATUS, status);
      if (sys_tick - start > 400) begin
        fail("no idle after the host cleared TRACE_RUN");
        break;
      end
    end while (status[0] !== 1'b1);
    if (status[2:1] !== 2'b00) fail($sformatf("TRACE_RUN_STATUS %h after an abort", status));
    sys_expect(TRACE_SYS_STATUS, 32'd0, 32'h0000_0003);
  endtask

  task automatic read_window_step();
    logic [31:0] window;
    logic [31:0] status;
    logic [31:0] word;
    host_expect(TRACE_RUN, 32'd0);
    sys_read(TRACE_SYS_STATUS, status);
    if (status[1:0] != 2'd0) fail($sformatf("TRACE_SYS_STATUS %h with the host idle", status));
    sys_read(TRACE_WINDOW, window);
    window_oldest = int'(window[10:0]);
    window_trigger = int'(window[26:16]);
    window_count = ((window_trigger - window_oldest) & (ENTRIES - 1)) + ENTRIES - pre_depth;
    entries_stored = int'(status[27:16]);
    if (window_count > ENTRIES) begin
      fail($sformatf("TRACE_WINDOW %h gives %0d entries with P %0d", window, window_count, pre_depth));
      window_count = ENTRIES;
    end
    if (entries_stored != window_count)
      fail($sformatf("entries stored %0d, window holds %0d", entries_stored, window_count));
    if (window_oldest + window_count > ENTRIES) covered_wrap++;
    host_write(TRACE_READ_POINTER, 32'(window_oldest));
    for (int i = 0; i < window_count; i++)
      for (int w = 0; w < 3; w++) begin
        host_read(TRACE_READ_DATA, word);
        window_entries[i][32 * w +: 32] = word;
      end
    host_expect(TRACE_READ_POINTER, 32'((window_oldest + window_count) % ENTRIES));
  endtask

  // The first tick of a run is not visible at the ports, so the model is run from every tick
  // between 20 before the TRACE_RUN write and 8 after the read that first showed the run armed.
  task automatic check_model_step(input string name);
    string why;
    string best_why = "";
    bit    matched = 0;
    int    first_low = run_write_tick - 20;
    int    first_high = armed_tick + 8;
    if (first_low <= record_base) first_low = record_base + 1;
    for (int first = first_low; first <= first_high; first++) begin
      why = model_error(first);
      if (why == "") begin
        matched = 1;
        break;
      end
      if (best_why == "") best_why = $sformatf("first tick %0d: %s", first - run_write_tick, why);
    end
    captures++;
    if (!matched) begin
      fail($sformatf("%s does not match the model: %s", name, best_why));
      return;
    end
    $display("     %s: trigger %0d ticks after the TRACE_RUN write, %0d of P %0d before it, %0d entries",
             name, model_trigger_tick - run_write_tick, model_pre, pre_depth, window_count);
    if (model_pre < pre_depth) covered_fewer++;
    else covered_more++;
    if (model_restarts > 0) covered_restart++;
    if (model_all_steps > 0) covered_all_step++;
    if (model_counter_steps > 0) covered_counter_step++;
    if (!qualify_every) begin
      covered_qualify_condition++;
      if (!holds(qualify_mask, qualify_all, conditions_at(model_trigger_tick))) covered_unqualified_trigger++;
    end
  endtask

  function automatic logic [5:0] conditions_at(int t);
    logic [71:0] taps = record_taps[t - record_base];
    logic [5:0]  conditions = '0;
    for (int c = 0; c < 4; c++) conditions[c] = ((taps ^ compare_value[c]) & compare_mask[c]) == '0;
    return conditions;
  endfunction

  // A run that never triggered is aborted. The model must not fire on any tick that the last
  // armed status covers.
  task automatic check_no_trigger_step(input string name);
    int first_low = run_write_tick - 20;
    int first_high = armed_tick + 8;
    bit quiet = 0;
    if (first_low <= record_base) first_low = record_base + 1;
    for (int first = first_low; first <= first_high && !quiet; first++) begin
      model_run(first, stalled_tick - 16);
      if (!model_fired) quiet = 1;
    end
    if (!quiet)
      fail($sformatf("%s stayed armed, the model fired at tick %0d", name, model_trigger_tick - run_write_tick));
    covered_abort++;
    $display("     %s: no trigger in %0d ticks, aborted", name, stalled_tick - run_write_tick);
  endtask

  // One capture from settings to model check. Runs that stay armed are aborted.
  task automatic capture_step(input string name, input int trigger_wait);
    bit idle;
    write_settings();
    start_recording();
    start_run();
    wait_armed();
    wait_idle(trigger_wait, 40000, idle);
    if (!idle) begin
      recording = 0;
      if (stalled_armed) check_no_trigger_step(name);
      abort_run();
      return;
    end
    recording = 0;
    read_window_step();
    check_model_step(name);
  endtask

  // SERVICE PROCESS
  // The long steps run in one process and are called through small tasks, so that Verilator
  // copies their code only once.
  localparam int READ_WINDOW = 0, CHECK_MODEL = 1, CAPTURE = 2, FIFO_CAPTURE = 3;

  bit    service_go = 0;
  int    service_command;
  string service_name;
  int    service_wait;
  int    service_host_phases [$];
  int    service_rx_phases [$];
  bit    service_host_loss;
  bit    service_rx_loss;
  bit    service_rx_reset;

  initial forever begin
    wait (service_go);
    case (service_command)
      READ_WINDOW: read_window_step();
      CHECK_MODEL: check_model_step(service_name);
      CAPTURE:     capture_step(service_name, service_wait);
      default:     fifo_capture_step(service_name, service_host_phases, service_rx_phases, service_host_loss,
                                     service_rx_loss, service_rx_reset);
    endcase
    service_go = 0;
  end

  task automatic service(input int command, input string name, input int trigger_wait);
    service_command = command;
    service_name = name;
    service_wait = trigger_wait;
    service_go = 1;
    wait (!service_go);
  endtask

  task automatic read_window();
    service(READ_WINDOW, "", 0);
  endtask

  task automatic check_model(input string name);
    service(CHECK_MODEL, name, 0);
  endtask

  task automatic capture(input string name, input int trigger_wait = 12000);
    service(CAPTURE, name, trigger_wait);
  endtask

  task automatic fifo_capture(input string name, input int host_phases [$], input int rx_phases [$],
                              input bit host_loss, input bit rx_loss, input bit rx_held_in_reset);
    service_host_phases = host_phases;
    service_rx_phases = rx_phases;
    service_host_loss = host_loss;
    service_rx_loss = rx_loss;
    service_rx_reset = rx_held_in_reset;
    service(FIFO_CAPTURE, name, 0);
  endtask

  // RANDOM SETTINGS
  function automatic int pick_threshold();
    int choices [6] = '{512, 256, 128, 64, 16, 4};
    return choices[below(6)];
  endfunction

  task automatic random_settings();
    int control_output;
    int bits;
    neutral_settings();
    for (int k = 0; k < 8; k++) begin
      int r = below(100);
      select_group[k] = 6'(r < 72 ? random_sys_group(k) : r < 80 ? 50 : r < 88 ? random_unwired_group(k)
                                                                                 : 51 + below(13));
    end
    control_output = below(8);
    control_group = random_sys_group(control_output);
    select_group[control_output] = 6'(control_group);
    control_active = 1;
    control_exclusive = below(4) == 0;
    for (int b = 0; b < 9; b++) control_threshold[b] = pick_threshold();
    control_threshold[0] = 512;

    // Comparator 0 is a control bit that holds on half of the ticks, so a qualified run fills.
    for (int c = 0; c < 4; c++) begin
      int kind = below(10);
      compare_value[c] = random72();
      compare_mask[c] = '0;
      if (c == 0) kind = 0;
      if (kind <= 6) begin
        bits = (kind <= 4 || c == 0) ? 1 : 2;
        for (int i = 0; i < bits; i++) begin
          int b = (c == 0) ? 0 : below(9);
          compare_mask[c][9 * control_output + b] = 1'b1;
          compare_value[c][9 * control_output + b] = 1'b1;
        end
      end else if (kind <= 8) begin
        bits = 1 + below(3);
        for (int i = 0; i < bits; i++) compare_mask[c][below(72)] = 1'b1;
      end
    end

    for (int n = 0; n < 2; n++) begin
      int r = below(5);
      counter_compares[n] = 4'(1 + below(15));
      counter_states[n] = 4'(below(16));
      counter_limit[n] = 16'(r == 0 ? 0 : r == 1 ? 1 : r == 2 ? 2 + below(20) : r == 3 ? below(100) : below(600));
    end

    // Restarts are kept rare, so that most runs reach their trigger.
    last_state = 2'(below(4));
    for (int s = 0; s < 4; s++) begin
      next_mask[s] = (below(12) == 0) ? 6'd0 : 6'((1 << below(6)) | (below(3) == 0 ? 1 << below(6) : 0));
      next_all[s] = below(2) == 1;
      restart_mask[s] = (below(10) < 8) ? 6'd0 : 6'((below(8) == 0) ? 1 << (4 + below(2)) : 1 << (1 + below(3)));
      restart_mask[s] &= ~next_mask[s];
      restart_all[s] = below(2) == 1;
      for (int n = 0; n < 2; n++) if (next_mask[s][4 + n]) counter_states[n][s] = 1'b1;
    end

    qualify_every = below(2) == 1;
    qualify_all = below(3) == 0;
    qualify_mask = qualify_all ? 6'b000001 : 6'(1 | below(64));

    case (below(8))
      0: pre_depth = 0;
      1: pre_depth = 1;
      2: pre_depth = ENTRIES - 1;
      3: pre_depth = ENTRIES - 2;
      4: pre_depth = 1 + below(40);
      default: pre_depth = below(ENTRIES);
    endcase
    host_status = 9'(below(512));
  endtask

  // TAP FIFO CHECKS
  // Samples of one domain in buffer order: value, lost bit and stamp.
  logic [7:0] sample_value [$];
  bit         sample_lost [$];
  logic [7:0] sample_stamp [$];

  task automatic collect_samples(input int valid_output);
    sample_value.delete();
    sample_lost.delete();
    sample_stamp.delete();
    for (int i = 0; i < window_count; i++) begin
      logic [71:0] taps = window_entries[i][71:0];
      if (taps[9 * valid_output + 8]) begin
        sample_value.push_back(taps[9 * valid_output +: 8]);
        sample_lost.push_back(taps[9 * (valid_output + 1) + 8]);
        sample_stamp.push_back(taps[9 * (valid_output + 1) +: 8]);
      end
    end
  endtask

  // Every logged event must be a sample or be covered by the lost bit of the next sample, and
  // the stamps must step by the cycles between the events.
  task automatic check_stream(input string name, input int event_cycle [$], input logic [7:0] event_value [$],
                              input int lost_delta, input bit expect_loss);
    int next_event = 0;
    int previous = -1;
    int missing_total = 0;
    for (int i = 0; i < sample_value.size(); i++) begin
      int found = -1;
      for (int j = next_event; j < event_value.size() && j < next_event + 64; j++)
        if (event_value[j] == sample_value[i]) begin
          found = j;
          break;
        end
      if (found < 0) begin
        fail($sformatf("%s sample %0d value %h is no logged event", name, i, sample_value[i]));
        return;
      end
      if ((found > next_event) != sample_lost[i])
        fail($sformatf("%s sample %0d: lost bit %0d after %0d missing samples", name, i, sample_lost[i],
                       found - next_event));
      if (previous >= 0 && sample_stamp[i] - sample_stamp[i - 1] != 8'(event_cycle[found] - event_cycle[previous]))
        fail($sformatf("%s sample %0d: stamp step %0d, expected %0d cycles", name, i,
                       8'(sample_stamp[i] - sample_stamp[i - 1]), event_cycle[found] - event_cycle[previous]));
      missing_total += found - next_event;
      next_event = found + 1;
      previous = found;
    end
    if (next_event != event_value.size())
      fail($sformatf("%s: %0d samples after the last stored one are missing", name, event_value.size() - next_event));
    if (missing_total != lost_delta)
      fail($sformatf("%s: %0d samples missing in the buffer, lost counter moved by %0d", name, missing_total,
                     lost_delta));
    if (expect_loss && missing_total == 0)
      fail($sformatf("%s: no sample was lost, the overflow was not tested", name));
    if (!expect_loss && missing_total != 0)
      fail($sformatf("%s: %0d samples lost at a low rate", name, missing_total));
    $display("     %s: %0d events, %0d samples, %0d lost", name, event_value.size(), sample_value.size(),
             missing_total);
  endtask

  // Groups 48 and 49 in outputs 0 and 1, 46 and 47 in outputs 6 and 7, the only outputs wired
  // to them, and the trigger event in output 4. Only ticks with a sample are stored, and the
  // trigger ends the run (P = 2047).
  task automatic fifo_settings();
    neutral_settings();
    fifo_groups = 1;
    select_group[0] = 6'd48;
    select_group[1] = 6'd49;
    select_group[6] = 6'd46;
    select_group[7] = 6'd47;
    event_group = random_sys_group(4);
    event_from = 32'h7FFF_FFFF;
    event_value = '1;
    select_group[4] = 6'(event_group);
    compare_mask[0] = 72'(1) << 62;
    compare_value[0] = 72'(1) << 62;
    compare_mask[1] = 72'(1) << 8;
    compare_value[1] = 72'(1) << 8;
    compare_mask[2] = 72'h1FF << 36;
    compare_value[2] = 72'h1FF << 36;
    next_mask[0] = 6'b000100;
    qualify_every = 1'b0;
    qualify_mask = 6'b000011;
    pre_depth = ENTRIES - 1;
  endtask

  function automatic logic [31:0] tap_setting(int select, bit on_match, logic [7:0] value, logic [7:0] mask);
    return {mask, value, 7'b0, on_match, 4'b0, 4'(select)};
  endfunction

  task automatic set_taps(input int host_sel, input bit host_match, input logic [7:0] host_value,
                          input logic [7:0] host_mask, input int rx_sel, input bit rx_match,
                          input logic [7:0] rx_value, input logic [7:0] rx_mask);
    host_mode = HOLD;
    rx_mode = HOLD;
    host_word = host_match ? 8'h00 : 8'h5A;
    rx_word = rx_match ? 8'h00 : 8'hA5;
    host_select = host_sel;
    rx_select = rx_sel;
    host_on_match = host_match;
    host_match_value = host_value;
    host_match_mask = host_mask;
    rx_on_match = rx_match;
    rx_match_value = rx_value;
    rx_match_mask = rx_mask;
    host_write(TRACE_HOST_TAP, tap_setting(host_sel, host_match, host_value, host_mask));
    host_write(TRACE_RX_TAP, tap_setting(rx_sel, rx_match, rx_value, rx_mask));
    host_expect(TRACE_HOST_TAP, tap_setting(host_sel, host_match, host_value, host_mask));
    host_expect(TRACE_RX_TAP, tap_setting(rx_sel, rx_match, rx_value, rx_mask));
    host_cycles(20);
  endtask

  task automatic quiet_taps();
    set_taps(0, 0, 8'h00, 8'h00, 0, 0, 8'h00, 8'h00);
  endtask

  // The stimulus runs through its phases while the run is armed. Each domain ends with slow
  // samples so that nothing is lost after the last stored sample.
  task automatic fifo_capture_step(input string name, input int host_phases [$], input int rx_phases [$],
                                  input bit host_loss, input bit rx_loss, input bit rx_held_in_reset);
    logic [31:0] data;
    bit idle;
    write_settings();
    host_read(TRACE_LOST_HOST, data);
    lost_host_before = int'(data);
    host_read(TRACE_LOST_RX, data);
    lost_rx_before = int'(data);
    host_event_cycle.delete();
    host_event_value.delete();
    rx_event_cycle.delete();
    rx_event_value.delete();
    start_recording();
    start_run();
    wait_armed();
    host_cycles(10);
    host_logging = 1;
    rx_logging = 1;
    fork
      for (int i = 0; i < host_phases.size(); i += 2) begin
        host_mode = host_phases[i];
        repeat (host_phases[i + 1]) @(posedge clk_host);
      end
      for (int i = 0; i < rx_phases.size(); i += 2) begin
        rx_mode = rx_phases[i];
        repeat (rx_phases[i + 1]) @(posedge clk_rx);
      end
    join
    host_mode = host_on_match ? HOLD_EVEN : HOLD;
    rx_mode = rx_on_match ? HOLD_EVEN : HOLD;
    host_cycles(200);
    host_logging = 0;
    rx_logging = 0;
    event_from = sys_tick + 2;
    wait_idle(2000, 2000, idle);
    recording = 0;
    event_from = 32'h7FFF_FFFF;
    if (!idle) begin
      if (stalled_armed) fail($sformatf("%s: no trigger on the event", name));
      abort_run();
      return;
    end
    host_cycles(40);
    read_window_step();
    captures++;
    if (window_trigger != (window_oldest + window_count - 1) % ENTRIES)
      fail($sformatf("%s: trigger entry is not the last of the window", name));
    for (int i = 0; i < window_count; i++) begin
      logic [71:0] taps = window_entries[i][71:0];
      int code = int'(window_entries[i][83:72]) * 3 + int'(window_entries[i][85:84]);
      int n = record_base + ((code - record_base) % TICKS_PER_CODE + TICKS_PER_CODE) % TICKS_PER_CODE;
      string why = entry_error(window_entries[i], n, i == window_count - 1);
      if (why != "") fail($sformatf("%s entry %0d: %s", name, i, why));
      if (i < window_count - 1 && !taps[62] && !taps[8])
        fail($sformatf("%s entry %0d holds no sample, qualifier failed", name, i));
    end
    host_read(TRACE_LOST_HOST, data);
    collect_samples(6);
    check_stream({name, " clk_host"}, host_event_cycle, host_event_value, int'(data) - lost_host_before, host_loss);
    host_read(TRACE_LOST_RX, data);
    collect_samples(0);
    if (rx_held_in_reset) begin
      if (sample_value.size() != 0)
        fail($sformatf("%s: %0d clk_rx samples during the receive reset", name, sample_value.size()));
      if (int'(data) != lost_rx_before) fail($sformatf("%s: TRACE_LOST_RX moved during the receive reset", name));
    end else begin
      check_stream({name, " clk_rx"}, rx_event_cycle, rx_event_value, int'(data) - lost_rx_before, rx_loss);
    end
  endtask

  // TESTS
  task automatic test_registers();
    logic [31:0] data;
    phase_name = "registers";

    // Reset values
    host_expect(TRACE_RUN, 32'd0);
    host_expect(TRACE_RUN_STATUS, 32'd1);
    host_expect(TRACE_READ_POINTER, 32'd0);
    host_expect(TRACE_HOST_TAP, 32'd0);
    host_expect(TRACE_RX_TAP, 32'd0);
    host_expect(TRACE_LOST_HOST, 32'd0);
    host_expect(TRACE_LOST_RX, 32'd0);
    foreach (setting_offsets[i]) begin
      logic [31:0] expected = 32'd0;
      if (setting_offsets[i] == QUALIFIER) expected = 32'h100;
      if (setting_offsets[i] == PRE_TRIGGER) expected = 32'd1024;
      sys_expect(setting_offsets[i], expected);
    end
    sys_expect(TRACE_SYS_STATUS, 32'd0);
    sys_expect(TRACE_WINDOW, 32'd0);

    // Fields
    host_write(TRACE_HOST_TAP, 32'hFFFF_FFFF);
    host_expect(TRACE_HOST_TAP, 32'hFFFF_010F);
    host_write(TRACE_RX_TAP, 32'hFFFF_FFFF);
    host_expect(TRACE_RX_TAP, 32'hFFFF_010F);
    host_write(TRACE_READ_POINTER, 32'hFFFE_FFFF);
    host_expect(TRACE_READ_POINTER, 32'h0002_07FF);
    host_write(TRACE_READ_POINTER, 32'h0003_0005, REFUSED);
    host_expect(TRACE_READ_POINTER, 32'h0002_07FF);
    foreach (setting_offsets[i]) begin
      int offset = setting_offsets[i];
      logic [31:0] fields = 32'hFFFF_FFFF;
      if (offset == TRACE_SELECT_LOW || offset == TRACE_SELECT_HIGH) fields = 32'h3F3F_3F3F;
      if (offset >= COUNTER_CONFIG && offset < SEQUENCER_STATE) fields = (offset % 8 == 0) ? 32'h0F0F : 32'hFFFF;
      if (offset >= SEQUENCER_STATE && offset < SEQUENCER_CONTROL) fields = 32'hBFBF;
      if (offset == SEQUENCER_CONTROL) fields = 32'h3;
      if (offset == QUALIFIER) fields = 32'h1BF;
      if (offset == PRE_TRIGGER) fields = 32'h7FF;
      sys_write(offset, 32'hFFFF_FFFF);
      if (offset >= COMPARE_VALUE && offset < COUNTER_CONFIG && ((offset - COMPARE_VALUE) % 'h20) % 'h0C == 8)
        sys_expect(offset, 32'hFF, 32'hFF);
      else
        sys_expect(offset, fields);
    end

    // Decode errors and read-only registers
    host_write(TRACE_RUN_STATUS, 32'd0, REFUSED);
    host_write(TRACE_LOST_HOST, 32'd0, REFUSED);
    host_write(TRACE_LOST_RX, 32'd0, REFUSED);
    host_read('h20, data, DECODE_ERROR);
    host_read('hFC, data, DECODE_ERROR);
    host_write('h40, 32'd1, DECODE_ERROR);
    host_read('h02, data, DECODE_ERROR);
    host_write('h09, 32'd1, DECODE_ERROR);
    sys_write(TRACE_SYS_STATUS, 32'd0, REFUSED);
    sys_write(TRACE_WINDOW, 32'd0, REFUSED);
    sys_read('h008, data, DECODE_ERROR);
    sys_read('h038, data, DECODE_ERROR);
    sys_read('h0DC, data, DECODE_ERROR);
    sys_read('h0E8, data, DECODE_ERROR);
    sys_write('h0FC, 32'd1, DECODE_ERROR);
    sys_read('h001, data, DECODE_ERROR);
    sys_write('h0D6, 32'd1, DECODE_ERROR);

    host_write(TRACE_READ_POINTER, 32'd0);
    quiet_taps();
  endtask

  // Beside the model, an output group must read zero in every entry for a number that is not
  // wired to it, and must show every wired group at least once. Groups 46 to 49 are left to the
  // tap FIFO captures, because their FIFOs are idle here.
  bit shown [8][51];

  function automatic void check_wiring(string name);
    if (window_count == 0) begin
      fail($sformatf("%s: no window to check the wiring", name));
      return;
    end
    for (int k = 0; k < 8; k++) begin
      int g = int'(select_group[k]);
      bit nonzero = 0;
      for (int i = 0; i < window_count; i++) if (window_entries[i][9 * k +: 9] != '0) nonzero = 1;
      if (!wired(k, g) && nonzero) fail($sformatf("%s: output group %0d shows unwired group %0d", name, k, g));
      if (wired(k, g) && nonzero) shown[k][g] = 1;
    end
  endfunction

  // Every output group is given every group number once, then all eight show groups 8j to 8j + 7
  // together. Each run stores 21 ticks: the first twenty and the trigger at the counter limit.
  // Group 50 is kept nonzero, so that it can be seen.
  task automatic test_selection();
    phase_name = "selection";
    for (int rotation = 0; rotation < 64; rotation++) begin
      neutral_settings();
      for (int k = 0; k < 8; k++) select_group[k] = 6'((rotation + 8 * k + (k > 3 ? 5 : 0)) % 64);
      count_trigger(20);
      pre_depth = ENTRIES - 1;
      host_status = 9'(1 + below(511));
      window_count = 0;
      capture($sformatf("selection %0d", rotation));
      check_wiring($sformatf("selection %0d", rotation));
    end

    for (int row = 0; row < 7; row++) begin
      neutral_settings();
      for (int k = 0; k < 8; k++) select_group[k] = 6'(8 * row + k);
      count_trigger(20);
      pre_depth = ENTRIES - 1;
      host_status = 9'(1 + below(511));
      window_count = 0;
      capture($sformatf("groups %0d to %0d", 8 * row, 8 * row + 7));
      check_wiring($sformatf("groups %0d to %0d", 8 * row, 8 * row + 7));
    end

    for (int k = 0; k < 8; k++)
      for (int g = k; g <= 50; g += 8)
        if ((g < 46 || g > 49) && !shown[k][g]) fail($sformatf("output group %0d never showed group %0d", k, g));
  endtask

  task automatic test_depths();
    phase_name = "depths";

    neutral_settings();
    count_trigger(300);
    pre_depth = 1500;
    capture("fewer than P before the trigger");

    neutral_settings();
    count_trigger(100);
    pre_depth = 0;
    capture("P = 0");

    neutral_settings();
    count_trigger(2500);
    pre_depth = ENTRIES - 1;
    capture("P = 2047");

    neutral_settings();
    count_trigger(3000);
    pre_depth = 1024;
    capture("more than P before the trigger");
  endtask

  // Uses the full buffer of the last capture.
  task automatic test_read_pointer();
    logic [31:0] word;
    int index;
    phase_name = "read pointer";
    if (window_count != ENTRIES) begin
      fail("the last capture did not fill the buffer");
      return;
    end
    index = (ENTRIES - 1 - window_oldest) & (ENTRIES - 1);
    host_write(TRACE_READ_POINTER, 32'h0001_07FF);
    host_expect(TRACE_READ_DATA, window_entries[index][63:32]);
    host_expect(TRACE_READ_DATA, window_entries[index][95:64]);
    host_expect(TRACE_READ_POINTER, 32'h0000_0000);
    host_expect(TRACE_READ_DATA, window_entries[(index + 1) % ENTRIES][31:0]);
    host_expect(TRACE_READ_POINTER, 32'h0001_0000);
    host_write(TRACE_READ_POINTER, 32'h0003_0010, REFUSED);
    host_expect(TRACE_READ_POINTER, 32'h0001_0000);
    index = (1000 - window_oldest) & (ENTRIES - 1);
    host_write(TRACE_READ_POINTER, 32'h0002_03E8);
    host_expect(TRACE_READ_DATA, window_entries[index][95:64]);
    host_expect(TRACE_READ_DATA, window_entries[(index + 1) % ENTRIES][31:0]);
    host_expect(TRACE_READ_POINTER, 32'h0001_03E9);
  endtask

  // Sparse control events drive comparators, counters and sequencer in chosen shapes.
  task automatic test_directed_trigger();
    phase_name = "directed trigger";

    // The trigger tick is never qualified: bit 1 of the control group clears bit 0.
    neutral_settings();
    control_group = random_sys_group(2);
    select_group[2] = 6'(control_group);
    control_active = 1;
    control_exclusive = 1;
    control_threshold = '{512, 16, 256, 8, 0, 0, 0, 0, 0};
    for (int c = 0; c < 4; c++) begin
      compare_mask[c] = 72'(1) << (18 + c);
      compare_value[c] = 72'(1) << (18 + c);
    end
    qualify_every = 1'b0;
    qualify_mask = 6'b000001;
    last_state = 2'd1;
    next_mask[0] = 6'b000010;
    next_mask[1] = 6'b010010;
    next_all[1] = 1'b1;
    restart_mask[1] = 6'b001000;
    counter_compares[0] = 4'b0100;
    counter_states[0] = 4'b0010;
    counter_limit[0] = 16'd3;
    pre_depth = 200;
    capture("unqualified trigger with all of C1 and K0, restart on C3");

    // Stored only where both C0 and C2 hold, trigger on all of K0 and C1.
    neutral_settings();
    control_group = random_sys_group(6);
    select_group[6] = 6'(control_group);
    control_active = 1;
    control_threshold = '{512, 64, 512, 0, 0, 0, 0, 0, 0};
    for (int c = 0; c < 3; c++) begin
      compare_mask[c] = 72'(1) << (54 + c);
      compare_value[c] = 72'(1) << (54 + c);
    end
    qualify_every = 1'b0;
    qualify_all = 1'b1;
    qualify_mask = 6'b000101;
    counter_compares[0] = 4'b1000;
    counter_states[0] = 4'b0001;
    counter_limit[0] = 16'd500;
    next_mask[0] = 6'b010010;
    next_all[0] = 1'b1;
    pre_depth = 300;
    capture("all-of qualifier");

    // A chain through all four states, counter 1 restarting the sequencer.
    neutral_settings();
    control_group = random_sys_group(7);
    select_group[7] = 6'(control_group);
    control_active = 1;
    control_threshold = '{256, 64, 64, 32, 0, 0, 0, 0, 0};
    for (int c = 0; c < 4; c++) begin
      compare_mask[c] = 72'(1) << (63 + c);
      compare_value[c] = 72'(1) << (63 + c);
    end
    last_state = 2'd3;
    next_mask[0] = 6'b000001;
    next_mask[1] = 6'b000010;
    next_mask[2] = 6'b000100;
    next_mask[3] = 6'b001001;
    next_all[3] = 1'b0;
    counter_compares[1] = 4'b0001;
    counter_states[1] = 4'b1110;
    counter_limit[1] = 16'd12;
    restart_mask[2] = 6'b100000;
    restart_mask[3] = 6'b100000;
    pre_depth = 900;
    capture("four-state chain with a counter restart");

    // Frequent restarts in both states clear counter 0, which the step to the trigger needs.
    neutral_settings();
    control_group = random_sys_group(3);
    select_group[3] = 6'(control_group);
    control_active = 1;
    control_threshold = '{512, 64, 256, 50, 0, 0, 0, 0, 0};
    for (int c = 0; c < 4; c++) begin
      compare_mask[c] = 72'(1) << (27 + c);
      compare_value[c] = 72'(1) << (27 + c);
    end
    counter_compares[0] = 4'b0001;
    counter_states[0] = 4'b0010;
    counter_limit[0] = 16'd24;
    last_state = 2'd1;
    next_mask[0] = 6'b000010;
    next_mask[1] = 6'b010100;
    next_all[1] = 1'b1;
    restart_mask[0] = 6'b001000;
    restart_mask[1] = 6'b001000;
    pre_depth = 500;
    capture("restarts clearing a counter");

    // Counter 1 fires the trigger at its limit, and counter 0 reaches its limit only with the
    // count of the trigger tick. Only K0 qualifies, so the window fills after the trigger only if
    // the trigger tick was counted.
    neutral_settings();
    counter_compares[0] = 4'b1000;
    counter_states[0] = 4'b0001;
    counter_limit[0] = 16'd100;
    counter_compares[1] = 4'b1000;
    counter_states[1] = 4'b0001;
    counter_limit[1] = 16'd99;
    next_mask[0] = 6'b100000;
    qualify_every = 1'b0;
    qualify_mask = 6'b010000;
    pre_depth = 10;
    capture("trigger tick counted");

    // Empty masks in all-of mode never hold, so this run is aborted.
    neutral_settings();
    next_all[0] = 1'b1;
    restart_all[0] = 1'b1;
    qualify_every = 1'b0;
    qualify_all = 1'b1;
    qualify_mask = 6'b000000;
    capture("empty all-of masks", 3000);
  endtask

  // K0 must hold beyond 65,536 counted ticks, so the qualified window fills only if the
  // counter saturates.
  task automatic test_saturation();
    phase_name = "saturation";
    neutral_settings();
    event_group = random_sys_group(5);
    select_group[5] = 6'(event_group);
    event_from = 32'h7FFF_FFFF;
    event_value = 9'h100;
    compare_mask[0] = 72'h100 << 45;
    compare_value[0] = 72'h100 << 45;
    counter_compares[0] = 4'b1000;
    counter_states[0] = 4'b1111;
    counter_limit[0] = 16'hFFFF;
    counter_compares[1] = 4'b1000;
    counter_states[1] = 4'b1111;
    counter_limit[1] = 16'hFFFE;
    qualify_every = 1'b0;
    qualify_mask = 6'b010000;
    next_mask[0] = 6'b000001;
    pre_depth = 1024;
    write_settings();
    start_recording();
    start_run();
    wait_armed();
    event_from = armed_tick + 67200;
    begin
      bit idle;
      wait_idle(80000, 4000, idle);
      recording = 0;
      event_from = 32'h7FFF_FFFF;
      if (!idle) begin
        if (stalled_armed) fail("no trigger on the saturation event");
        abort_run();
        return;
      end
    end
    read_window();
    check_model("saturating counter");
  endtask

  task automatic test_random(input int count);
    phase_name = "random";
    for (int i = 0; i < count; i++) begin
      random_settings();
      capture($sformatf("random settings %0d", i));
    end
  endtask

  // Refusals while a run is acknowledged, then a trigger reset ends the run.
  task automatic test_trigger_reset();
    logic [31:0] data;
    int start;
    phase_name = "trigger reset";
    neutral_settings();
    next_all[0] = 1'b1;
    write_settings();
    start_run();
    wait_armed();
    start = sys_tick;
    do begin
      host_read(TRACE_RUN_STATUS, data);
      if (sys_tick - start > 400) begin
        fail("no acknowledge seen in clk_host");
        break;
      end
    end while (data[1] !== 1'b1);
    host_expect(TRACE_RUN_STATUS, 32'h2);

    foreach (setting_offsets[i]) sys_write(setting_offsets[i], ~settings_word(setting_offsets[i]), REFUSED);
    check_settings();
    host_read(TRACE_READ_DATA, data, REFUSED);
    host_write(TRACE_HOST_TAP, 32'h0000_0003, REFUSED);
    host_write(TRACE_RX_TAP, 32'h0000_0003, REFUSED);
    host_expect(TRACE_HOST_TAP, 32'h0);
    host_expect(TRACE_RX_TAP, 32'h0);
    host_write(TRACE_READ_POINTER, 32'h0002_0123);
    host_expect(TRACE_READ_POINTER, 32'h0002_0123);
    host_write(TRACE_READ_POINTER, 32'h0000_0000);

    // Trigger reset
    @(posedge clk_host);
    #(0.1);
    trigger_reset_host = 1'b1;
    @(posedge clk_sys);
    #(0.1);
    rst_sys = 1'b1;
    host_cycles(20);
    host_expect(TRACE_RUN, 32'd0);
    host_cycles(20);
    host_expect(TRACE_RUN_STATUS, 32'h5);
    host_cycles(100);
    @(posedge clk_sys);
    #(0.1);
    rst_sys = 1'b0;
    sys_expect(TRACE_SYS_STATUS, 32'd0, '1);
    sys_expect(TRACE_WINDOW, 32'd0);
    check_settings();
    @(posedge clk_host);
    #(0.1);
    trigger_reset_host = 1'b0;
    host_expect(TRACE_RUN_STATUS, 32'h5);
    sys_cycles(200);
    sys_expect(TRACE_SYS_STATUS, 32'd0);

    // The first access after the reset, and a new run clears bit 2.
    @(posedge clk_sys);
    #(0.1);
    rst_sys = 1'b1;
    trigger_reset_host = 1'b1;
    sys_cycles(10);
    rst_sys = 1'b0;
    begin
      logic [2:0] result;
      sys_access(1'b0, TRACE_SYS_STATUS, '0, result, data, 1'b1);
      if (result != OK || data != 32'd0)
        fail($sformatf("first access after the trigger reset: %0d, %h", result, data));
    end
    host_cycles(2);
    trigger_reset_host = 1'b0;
    host_cycles(4);

    neutral_settings();
    count_trigger(700);
    pre_depth = 200;
    write_settings();
    start_recording();
    host_write(TRACE_RUN, 32'd1);
    run_write_tick = sys_tick;
    host_expect(TRACE_RUN_STATUS, 32'h0, 32'h5);
    wait_armed();
    begin
      bit idle;
      wait_idle(8000, 8000, idle);
      recording = 0;
      if (!idle) begin
        if (stalled_armed) fail("no trigger in the run after the trigger reset");
        abort_run();
        return;
      end
    end
    read_window();
    check_model("run after a trigger reset");
  endtask

  // A request that is already high while clk_sys is in reset never starts a run.
  task automatic test_request_during_reset();
    logic [31:0] data;
    phase_name = "request during reset";
    @(posedge clk_sys);
    #(0.1);
    rst_sys = 1'b1;
    host_cycles(4);
    host_write(TRACE_RUN, 32'd1);
    host_cycles(20);
    @(posedge clk_sys);
    #(0.1);
    rst_sys = 1'b0;
    sys_cycles(300);
    sys_expect(TRACE_SYS_STATUS, 32'd0, 32'h3);
    host_expect(TRACE_RUN_STATUS, 32'h0);
    host_write(TRACE_RUN, 32'd0);
    host_cycles(10);
    host_expect(TRACE_RUN_STATUS, 32'h1);
  endtask

  // A host reset during a run leaves TRACE_RUN and the capture alone.
  task automatic test_host_reset();
    logic [31:0] data;
    logic [2:0]  result;
    bit idle;
    phase_name = "host reset";
    neutral_settings();
    count_trigger(6000);
    pre_depth = 700;
    write_settings();
    host_write(TRACE_READ_POINTER, 32'h0001_0222);
    host_write(TRACE_HOST_TAP, tap_setting(0, 0, 8'h12, 8'h34));
    start_recording();
    start_run();
    wait_armed();
    host_cycles(100);
    host_read(TRACE_LOST_HOST, data);
    lost_host_before = int'(data);
    @(posedge clk_host);
    #(0.1);
    rst_host = 1'b1;
    host_cycles(50);
    rst_host = 1'b0;
    host_access(1'b0, TRACE_RUN, '0, result, data, 1'b1);
    if (result != OK || data != 32'd1)
      fail($sformatf("first access after the host reset: %0d, TRACE_RUN %h", result, data));
    host_expect(TRACE_READ_POINTER, 32'h0001_0222);
    host_expect(TRACE_HOST_TAP, tap_setting(0, 0, 8'h12, 8'h34));
    host_expect(TRACE_LOST_HOST, 32'(lost_host_before));
    wait_idle(12000, 8000, idle);
    recording = 0;
    if (!idle) begin
      if (stalled_armed) fail("no trigger in the run across a host reset");
      abort_run();
      return;
    end
    read_window();
    check_model("run across a host reset");
    quiet_taps();
  endtask

  task automatic test_abort();
    logic [31:0] status;
    phase_name = "abort";
    neutral_settings();
    write_settings();
    start_recording();
    start_run();
    wait_armed();
    sys_cycles(2600);
    sys_read(TRACE_SYS_STATUS, status);
    if (status[1:0] != 2'd1 || status[5:4] != 2'd0 || status[27:16] != 12'd2048)
      fail($sformatf("TRACE_SYS_STATUS %h after 2,600 ticks armed", status));
    recording = 0;
    abort_run();
    host_expect(TRACE_RUN_STATUS, 32'h1);
  endtask

  task automatic test_tap_fifos();
    phase_name = "tap fifos";

    // Change on the host word, match on the clk_rx word.
    fifo_settings();
    set_taps(3, 0, 8'h00, 8'h00, 9, 1, 8'h01, 8'h01);
    fifo_capture("change and match", '{FAST, 1500, SLOW, 200}, '{STEP_TWO, 1000, FAST, 300, SLOW, 100},
                 1, 1, 0);

    // Match on the host word, change on the clk_rx word.
    fifo_settings();
    set_taps(12, 1, 8'h35, 8'h01, 5, 0, 8'h00, 8'h00);
    fifo_capture("match and change", '{STEP_TWO, 1400, FAST, 200, SLOW, 100},
                 '{RANDOM, 300, FAST, 1100, SLOW, 200}, 1, 1, 0);

    // Slow samples never overflow.
    fifo_settings();
    set_taps(15, 0, 8'h00, 8'h00, 0, 0, 8'h00, 8'h00);
    fifo_capture("low rate", '{RANDOM, 200, SLOW, 400}, '{SLOW, 500, RANDOM, 100}, 0, 0, 0);

    // The clk_rx FIFO takes nothing during a receive reset.
    fifo_settings();
    set_taps(7, 0, 8'h00, 8'h00, 2, 0, 8'h00, 8'h00);
    @(posedge clk_rx);
    #(0.1);
    rst_rx = 1'b1;
    fifo_capture("receive reset", '{SLOW, 300}, '{FAST, 800}, 0, 0, 1);
    @(posedge clk_rx);
    #(0.1);
    rst_rx = 1'b0;
    quiet_taps();
  endtask

  // MAIN SEQUENCE
  initial begin
    static int random_count = 32;
    void'($value$plusargs("random=%d", random_count));
    #(1);
    settings_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    control_random ^= seed;
    host_status = 9'h15A;
    repeat (20) @(posedge clk_host);
    #(0.1);
    rst_power = 1'b0;
    rst_host = 1'b0;
    @(posedge clk_rx);
    #(0.1);
    rst_rx = 1'b0;
    repeat (30) @(posedge clk_sys);
    #(0.1);
    rst_sys = 1'b0;
    @(posedge clk_host);
    #(0.1);
    trigger_reset_host = 1'b0;
    host_cycles(20);

    test_registers();
    test_selection();
    test_depths();
    test_read_pointer();
    test_directed_trigger();
    test_abort();
    test_trigger_reset();
    test_request_during_reset();
    test_host_reset();
    test_saturation();
    test_tap_fifos();
    test_random(random_count);

    phase_name = "coverage";
    if (covered_fewer == 0) fail("no run with fewer than P entries before the trigger");
    if (covered_more == 0) fail("no run with more than P entries before the trigger");
    if (covered_restart == 0) fail("no run with a sequencer restart");
    if (covered_all_step == 0) fail("no run with an all-of step");
    if (covered_counter_step == 0) fail("no run with a counter step");
    if (covered_unqualified_trigger == 0) fail("no run with an unqualified trigger tick");
    if (covered_qualify_condition == 0) fail("no run qualified on a condition");
    if (covered_abort == 0) fail("no aborted run");
    if (covered_wrap == 0) fail("no window across entry 2047");
    $display("     %0d captures: %0d fewer than P, %0d more, %0d with restarts, %0d all-of steps, %0d counter steps,",
             captures, covered_fewer, covered_more, covered_restart, covered_all_step, covered_counter_step);
    $display("     %0d qualified on a condition, %0d with an unqualified trigger, %0d aborted, %0d wrapped",
             covered_qualify_condition, covered_unqualified_trigger, covered_abort, covered_wrap);
    if (host_dones != host_requests || sys_dones != sys_requests) fail("done pulses do not match the requests");
    if (errors == 0)
      $display("PASS trace: seed %0d, clk_host %0d ppm, clk_rx %0d ppm, %0d captures, %0d ns",
               seed, host_ppm, rx_ppm, captures, $time);
    else
      $display("FAIL trace: %0d errors", errors);
    $finish;
  end

  initial begin
    #(40ms);
    $display("FAIL trace: time-out at %0t in %s", $time, phase_name);
    $finish;
  end

endmodule
