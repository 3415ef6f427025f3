// HOST COMMANDS
// Every host action reaches the unit through the RGMII pins of u_host. Commands run in
// plan order, each no earlier than its crossing, and a command that the plan relies on
// being done by a crossing fails when it is late.
localparam int MAX_HOST_ROWS   = 512;
localparam int MAX_WEIGHT_ROWS = 16384;
localparam int HOST_ROW_WORDS  = 8;
localparam int MAX_PLL_FAULTS  = 64;

localparam int HOST_START = 1, HOST_TRIGGER_RESET = 2, HOST_POLL = 3, HOST_WEIGHT_LOAD = 4, HOST_BANK_SWAP = 5,
               HOST_BANK_WAIT = 6, HOST_READOUT = 7, HOST_READOUT_OFF = 8, HOST_SENDER = 9, HOST_LINK_DOWN = 10,
               HOST_TRANSPORT = 11, HOST_RXC_STOP = 12, HOST_RX_RESET = 13, HOST_HOST_RESET = 14, HOST_SPY = 15,
               HOST_TRACE = 16, HOST_PPM = 17, HOST_MDIO = 18, HOST_PING = 19, HOST_ACCOUNT = 20,
               HOST_WEIGHT_WRITE = 21, HOST_BANK_HOST_RESET = 22, HOST_POWER_ON = 23, HOST_SPY_LOAD = 24,
               HOST_ACCESS_IN_FLIGHT = 25, HOST_CONTROLLER_COUNTS = 26, HOST_BANK_SWAP_WRITE = 27,
               HOST_RESET_LEVELS = 28, HOST_PHASE_EXPECTED = 29;

// REGISTERS
localparam logic [31:0] REG_ID = 32'h0000_0000, REG_BUILD_INFO = 32'h0000_000C, REG_SCRATCH = 32'h0000_0010;
localparam logic [31:0] REG_CONTROLLER_STATUS = 32'h0000_0100, REG_TRIGGER_RESET = 32'h0000_0104,
                        REG_HOST_RESET = 32'h0000_0108, REG_PHASE_EXPECTED = 32'h0000_010C,
                        REG_PHASE_MEASURED = 32'h0000_0110,
                        REG_CLOCK_LOSS_COUNT = 32'h0000_0114, REG_TRIGGER_RESET_COUNT = 32'h0000_0118;
localparam logic [31:0] REG_MAC_HIGH = 32'h0000_0200, REG_MAC_LOW = 32'h0000_0204, REG_IP_ADDRESS = 32'h0000_0208,
                        REG_ETHERNET_STATUS = 32'h0000_020C, REG_RX_FRAMES = 32'h0000_0220,
                        REG_RX_FCS_ERRORS = 32'h0000_0224, REG_RX_DISCARDED = 32'h0000_022C,
                        REG_RX_IGNORED = 32'h0000_0230, REG_TX_FRAMES = 32'h0000_0234,
                        REG_ARP_REPLIES = 32'h0000_0238, REG_ICMP_REPLIES = 32'h0000_023C,
                        REG_REQUESTS_EXECUTED = 32'h0000_0240, REG_REQUESTS_REPEATED = 32'h0000_0244,
                        REG_REQUESTS_REJECTED = 32'h0000_0248, REG_REQUESTS_STALE = 32'h0000_024C,
                        REG_MDIO_COMMAND = 32'h0000_0280, REG_MDIO_STATUS = 32'h0000_0284,
                        REG_MDIO_DIVIDER = 32'h0000_0288;
localparam logic [31:0] REG_SNAPSHOT = 32'h0000_0300, REG_SNAPSHOT_STATUS = 32'h0000_0304;
localparam logic [31:0] REG_SENDER_CONTROL = 32'h0000_0400, REG_DESTINATION_MAC_HIGH = 32'h0000_0404,
                        REG_DESTINATION_MAC_LOW = 32'h0000_0408, REG_DESTINATION_IP = 32'h0000_040C,
                        REG_READOUT_PORTS = 32'h0000_0410, REG_PACKET_COUNTER = 32'h0000_0418,
                        REG_PACKETS_SENT = 32'h0000_0420, REG_RECORDS_SENT = 32'h0000_0424;
localparam logic [31:0] REG_WEIGHT_BANK = 32'h0000_0500, REG_WEIGHT_SELECT = 32'h0000_0504,
                        REG_WEIGHT_DATA_LOW = 32'h0000_0508, REG_WEIGHT_WRITE = 32'h0000_050C;
localparam logic [31:0] REG_SPY_RUN = 32'h0000_0600, REG_SPY_RUN_STATUS = 32'h0000_0604,
                        REG_PLAYBACK = 32'h0010_0000, REG_SPY = 32'h0010_8000, REG_OUTPUT_SPY = 32'h0011_0000;
localparam logic [31:0] REG_TRACE_RUN = 32'h0000_0700, REG_TRACE_RUN_STATUS = 32'h0000_0704,
                        REG_TRACE_READ_POINTER = 32'h0000_0708, REG_TRACE_READ_DATA = 32'h0000_070C,
                        REG_TRACE_HOST_TAP = 32'h0000_0710, REG_TRACE_RX_TAP = 32'h0000_0714,
                        REG_TRACE_LOST_HOST = 32'h0000_0718, REG_TRACE_LOST_RX = 32'h0000_071C;
localparam logic [31:0] REG_TIMING_STATUS = 32'h0002_0000, REG_SNAPSHOT_DONE_SYS = 32'h0002_0008,
                        REG_EV_RESETS = 32'h0002_0014, REG_L1_ACCEPTS = 32'h0002_0018, REG_LINKS = 32'h0002_0100;
localparam logic [31:0] REG_READOUT_CONTROL = 32'h0002_0300, REG_ACCEPT_LATENCY = 32'h0002_0304,
                        REG_ACCEPTS_RECORDED = 32'h0002_0310, REG_ACCEPTS_IGNORED = 32'h0002_0314,
                        REG_FULL_RECORDS = 32'h0002_0318, REG_TRUNCATED_RECORDS = 32'h0002_031C,
                        REG_GAP_RECORDS = 32'h0002_0320, REG_GAP_ACCEPTS = 32'h0002_0324;
localparam logic [31:0] REG_SPY_CONFIG = 32'h0002_0400, REG_TRACE = 32'h0002_0800;

// ACCESS CODES
localparam int OK = 0, REFUSED = 2, ABSENT = 3;

logic [63:0] host_rows    [MAX_HOST_ROWS * HOST_ROW_WORDS];
logic [63:0] weight_rows  [MAX_WEIGHT_ROWS];
logic [83:0] playback     [512 * 4];
logic [63:0] crossing_info [MAX_CROSSINGS];
logic [63:0] pll_faults   [2 + 2 * MAX_PLL_FAULTS];

int host_failures = 0;
int host_commands = 0;
bit host_done = 1'b0;

function automatic void host_error(input string message);
  host_failures++;
  if (host_failures <= 60) $display("ERROR [%0t] crossing %0d: %s", $time, crossing_index, message);
endfunction

initial begin : read_host_plan
  wait (plan_dir != "");
  for (int i = 0; i < MAX_HOST_ROWS * HOST_ROW_WORDS; i++) host_rows[i] = '0;
  for (int i = 0; i < 512 * 4; i++) playback[i] = '0;
  for (int i = 0; i < 2 + 2 * MAX_PLL_FAULTS; i++) pll_faults[i] = '0;
  $readmemh({plan_dir, "/host.hex"}, host_rows);
  $readmemh({plan_dir, "/pll_faults.hex"}, pll_faults);
  $readmemh({plan_dir, "/weights.hex"}, weight_rows);
  $readmemh({plan_dir, "/playback.hex"}, playback);
  $readmemh({plan_dir, "/crossing_info.hex"}, crossing_info);
end

// CLOCK EDGES
// clk_host and clk_rx edges counted from power-on, the same count that the unit's cycle counters
// keep. clk_host is counted with the bank return below.
longint host_edge_count = 0;
longint rx_edge_count = 0;

always @(posedge rgmii_rxc) rx_edge_count++;

// CROSSING INFORMATION
// Link state 0 good, 1 masked, 2 either; record 0 none, 1 required, 2 either.
function automatic int link_state(input int n, input int link);
  return int'(crossing_info[n][2 * link +: 2]);
endfunction

function automatic int record_expected(input int n);
  return int'(crossing_info[n][9:8]);
endfunction

function automatic int accept_latency(input int n);
  return int'(crossing_info[n][18:10]);
endfunction

function automatic bit played(input int n, input int link);
  return crossing_info[n][19] && crossing_info[n][20 + link];
endfunction

function automatic int played_entry(input int n);
  return int'(crossing_info[n][35:24]);
endfunction

function automatic bit full_required(input int n);
  return crossing_info[n][36];
endfunction

function automatic bit gap_at_end(input int n);
  return crossing_info[n][37];
endfunction

function automatic bit ring_complete(input int n);
  return crossing_info[n][38];
endfunction

function automatic int sender_bunch(input int n);
  int first;
  first = int'(settings[2]);
  return ((n - first - 1) % ORBIT + ORBIT) % ORBIT;
endfunction

// OUTPUT FRAMES SEEN
// The frame checker keeps every output frame that matched an expected frame, so the
// readout and the output spy can be compared with what left the pins.
logic [143:0] out_seen [MAX_CROSSINGS];
bit           out_known [MAX_CROSSINGS];


// ACCEPTS
// Every accept the testbench drives is listed with the event number the unit must give
// it. An accept whose whole crossing lies inside a trigger reset is not counted.
typedef struct {
  int crossing;
  bit counted;
  int number;
  int expect_record;                            // 0 none, 1 required, 2 either
  bit synchronized;
  int latency;
  int record_type;                              // 0 none yet
  int record_id;
} accept_t;

accept_t accepts [$];
int      event_counter = 0;
bit      event_synchronized = 1'b0;
bit      inject_armed = 1'b0;                   // one accept on the first crossing after the reset ends
bit      inject_accept = 1'b0;
int      accepts_counted = 0;
int      host_resets_seen = 0;

always @(posedge dut.rst_sys) event_synchronized = 1'b0;
always @(posedge dut.rst_host) host_resets_seen++;

always @(negedge dut.rst_sys) begin
  if (inject_armed) begin
    inject_accept = 1'b1;
    inject_armed = 1'b0;
  end
end

task automatic note_timing(input int c, input logic [2:0] value, input bit injected);
  accept_t entry;
  bit reset_start, reset_end;
  if (value[2:1] == 2'b00) return;
  reset_start = dut.rst_sys;
  #(CROSSING_PS - 1000);
  reset_end = dut.rst_sys;
  if (reset_start != reset_end) begin
    host_error($sformatf("timing inputs %b of crossing %0d meet a trigger reset edge", value, c));
    return;
  end
  if (!reset_start && value[1]) begin
    event_counter = 0;
    event_synchronized = 1'b1;
  end
  if (!value[2]) return;
  entry.crossing      = c;
  entry.counted       = !reset_start;
  entry.synchronized  = event_synchronized;
  entry.latency       = accept_latency(c);
  entry.expect_record = injected ? 0 : record_expected(c);
  entry.record_type   = 0;
  entry.record_id     = -1;
  if (entry.counted) begin
    event_counter = (event_counter + 1) % (1 << 24);
    accepts_counted++;
  end
  entry.number = event_counter;
  accepts.push_back(entry);
  if (injected) $display("[%0t] crossing %0d: accept in the first crossing after the trigger reset, counted %0d",
                         $time, c, entry.counted);
endtask

// EXPECTED INPUT FRAMES
// 1 when a frame and frame_ok given to pair matching may be those of link k in crossing n.
function automatic bit input_matches(input int n, input int link, input logic [83:0] frame, input bit frame_ok);
  logic [83:0] sent;
  if (n < 0 || n >= crossings) return 1'b0;
  if (played(n, link)) return frame_ok && frame == playback[4 * played_entry(n) + link];
  sent = sender[4 * n + link][83:0];
  case (link_state(n, link))
    0:       return frame_ok && frame == sent;
    1:       return !frame_ok && frame == '0;
    default: return frame_ok ? frame == sent : frame == '0;
  endcase
endfunction

// READOUT RECORDS
// Records arrive in accept order, so each is matched against the next accepts that can
// have one. A required accept that is passed over has lost its record.
int next_accept = 0;
int records_seen = 0, records_full = 0, records_truncated = 0, records_gap = 0, gap_accepts = 0;
int accepts_covered = 0, record_data_checked = 0;

function automatic int find_accept(input int number);
  while (next_accept < accepts.size()) begin
    if (accepts[next_accept].counted && accepts[next_accept].expect_record != 0
        && accepts[next_accept].number == number) begin
      next_accept++;
      return next_accept - 1;
    end
    if (accepts[next_accept].counted && accepts[next_accept].expect_record == 1)
      host_error($sformatf("accept of crossing %0d (event %0d) has no record before the record of event %0d",
                           accepts[next_accept].crossing, accepts[next_accept].number, number));
    next_accept++;
  end
  host_error($sformatf("record of event %0d matches no accept", number));
  return -1;
endfunction

function automatic void check_record(input logic [143:0] words [$]);
  logic [143:0] header;
  logic [2:0][479:0] crossings;
  int type_code, index, count, triggered, first;
  bit any_played, frame_ok;
  header = words[0];
  type_code = int'(header[143:140]);
  records_seen++;
  if (header[136] || header[47:0] != '0) host_error($sformatf("record header %036h has bits set in zero fields", header));
  if (type_code == 3) begin
    records_gap++;
    count = int'(header[75:52]);
    gap_accepts += count;
    if (count < 1) host_error("gap record with a count of zero");
    for (int k = 0; k < count; k++) begin
      index = find_accept((int'(header[135:112]) + k) % (1 << 24));
      if (index < 0) return;
      accepts[index].record_type = 3;
      accepts[index].record_id = records_seen;
      accepts_covered++;
      if (k == 0) check_bunches(header, index);
    end
    return;
  end
  if (header[75:52] != '0) host_error($sformatf("record header %036h has a gap count", header));
  index = find_accept(int'(header[135:112]));
  if (index < 0) return;
  accepts[index].record_type = type_code;
  accepts[index].record_id = records_seen;
  accepts_covered++;
  check_bunches(header, index);
  if (header[139] != accepts[index].synchronized)
    host_error($sformatf("event %0d: synchronized flag %b", accepts[index].number, header[139]));
  if (type_code == 2) begin
    records_truncated++;
    if (full_required(accepts[index].crossing))
      host_error($sformatf("event %0d of crossing %0d truncated where the builder must keep up",
                           accepts[index].number, accepts[index].crossing));
    return;
  end
  records_full++;

  // EVENT DATA
  for (int w = 1; w <= 9; w++) crossings[(w - 1) / 3][144 * ((w - 1) % 3) +: 144] = words[w];
  for (int j = 0; j < 3; j++) crossings[j][479:432] = words[10][48 * j +: 48];
  triggered = accepts[index].crossing + 1 - accepts[index].latency;
  any_played = 1'b0;
  for (int j = 0; j < 3; j++)
    if (triggered - 1 + j >= 0 && crossing_info[triggered - 1 + j][19]) any_played = 1'b1;
  if (header[137] != any_played)
    host_error($sformatf("event %0d: playback flag %b", accepts[index].number, header[137]));
  if (!ring_complete(accepts[index].crossing)) return;
  if (header[138]) host_error($sformatf("event %0d: ring incomplete", accepts[index].number));
  record_data_checked++;
  for (int j = 0; j < 3; j++) begin
    for (int link = 0; link < 4; link++) begin
      frame_ok = header[76 + 4 * j + link];
      if (!input_matches(triggered - 1 + j, link, crossings[j][84 * link +: 84], frame_ok))
        host_error($sformatf("event %0d: link %0d frame %021h ok %b of crossing %0d, sent %021h state %0d",
                             accepts[index].number, link, crossings[j][84 * link +: 84], frame_ok,
                             triggered - 1 + j, sender[4 * (triggered - 1 + j) + link][83:0],
                             link_state(triggered - 1 + j, link)));
    end
    if (out_known[triggered - 1 + j] && crossings[j][336 +: 144] != out_seen[triggered - 1 + j])
      host_error($sformatf("event %0d: output frame %036h of crossing %0d, the pins carried %036h",
                           accepts[index].number, crossings[j][336 +: 144], triggered - 1 + j,
                           out_seen[triggered - 1 + j]));
  end
endfunction

function automatic void check_bunches(input logic [143:0] header, input int index);
  int accepted, triggered;
  accepted = accepts[index].crossing;
  triggered = accepted + 1 - accepts[index].latency;
  if (int'(header[99:88]) != sender_bunch(accepted + 1) || int'(header[111:100]) != sender_bunch(triggered))
    host_error($sformatf("event %0d of crossing %0d: accept bunch %0d and triggered bunch %0d, expected %0d and %0d",
                         accepts[index].number, accepted, header[99:88], header[111:100],
                         sender_bunch(accepted + 1), sender_bunch(triggered)));
endfunction

initial begin : readout_checker
  logic [143:0] words [$];
  int length;
  forever begin
    while (u_host.record_lengths.size() == 0) #(200000);
    length = u_host.record_lengths.pop_front();
    words.delete();
    for (int w = 0; w < length; w++) words.push_back(u_host.record_words.pop_front());
    check_record(words);
  end
end

function automatic int uncovered_records();
  int count;
  count = 0;
  foreach (accepts[i])
    if (accepts[i].counted && accepts[i].expect_record == 1 && accepts[i].record_type == 0) count++;
  return count;
endfunction

// Accepts with a required record that have none, and link-down trains that do not end in a
// gap record. A train spaced by four crossings can have an earlier gap record of one accept,
// written into the reserved word while the queue was empty.
function automatic int missing_records();
  int missing, gap_id, gap_ids;
  bit in_group;
  missing = 0;
  foreach (accepts[i])
    if (accepts[i].counted && accepts[i].expect_record == 1 && accepts[i].record_type == 0) begin
      missing++;
      if (missing <= 5)
        host_error($sformatf("accept of crossing %0d (event %0d) has no record", accepts[i].crossing,
                             accepts[i].number));
    end
  in_group = 1'b0;
  gap_ids = 0;
  gap_id = -1;
  foreach (accepts[i]) begin
    if (gap_at_end(accepts[i].crossing)) begin
      if (accepts[i].record_type == 3 && accepts[i].record_id != gap_id) begin
        gap_ids++;
        gap_id = accepts[i].record_id;
      end
      in_group = 1'b1;
      if (i + 1 == accepts.size() || !gap_at_end(accepts[i + 1].crossing)) begin
        if (accepts[i].record_type != 3)
          host_error($sformatf("accept train ending at crossing %0d ends in a record of type %0d, not in a gap record",
                               accepts[i].crossing, accepts[i].record_type));
        else
          $display("accept train ending at crossing %0d: %0d gap records, the last one ends it", accepts[i].crossing,
                   gap_ids);
        in_group = 1'b0;
        gap_ids = 0;
        gap_id = -1;
      end
    end
  end
  return missing;
endfunction

// HOST REQUESTS
function automatic logic [31:0] pointer_advance(input logic [31:0] pointer, input int words);
  int entry, word;
  entry = int'(pointer[10:0]);
  word = int'(pointer[17:16]) + words;
  entry = (entry + word / 3) % 2048;
  word = word % 3;
  return {14'h0, 2'(word), 5'h0, 11'(entry)};
endfunction

// Runs the built request and fails unless every operation ended with the given code.
task automatic run_expect(input int expected, input string what);
  bit answered;
  u_host.req_run(answered);
  if (!answered) return;
  if (u_host.result_count != u_host.op_codes.size() && expected == OK)
    host_error($sformatf("%s: %0d of %0d operations executed, last code %0d", what, u_host.result_count,
                         u_host.op_codes.size(), u_host.result_codes[u_host.result_count - 1]));
  foreach (u_host.result_codes[i])
    if (u_host.result_codes[i] != expected && (expected == OK || i == u_host.result_count - 1))
      host_error($sformatf("%s: operation %0d ended with code %0d, expected %0d", what, i, u_host.result_codes[i],
                           expected));
endtask

// Starts a new request when the one being built would pass the size of one frame.
task automatic flush_if_full(input string what);
  if (u_host.req_words() > 330 || u_host.req_reply_words() > 330) begin
    run_expect(OK, what);
    u_host.req_clear();
  end
endtask

task automatic read_pointer(output logic [31:0] pointer);
  u_host.read_expect(REG_TRACE_READ_POINTER, pointer, "trace read pointer");
endtask

// Snapshot: the counters of every domain are latched, and the host waits for both done numbers.
task automatic take_snapshot(output bit latched);
  logic [31:0] status, done_sys;
  int code;
  latched = 1'b0;
  u_host.write_expect(REG_SNAPSHOT, 32'h1, OK, "snapshot");
  for (int attempt = 0; attempt < 40 && !latched; attempt++) begin
    u_host.read_expect(REG_SNAPSHOT_STATUS, status, "snapshot status");
    u_host.read(REG_SNAPSHOT_DONE_SYS, done_sys, code);
    latched = (status[15:8] == status[7:0]) && code == OK && done_sys[7:0] == status[7:0];
    if (!latched) #(2000000);
  end
  if (!latched) host_error("snapshot not latched in every domain within 40 polls");
endtask

// TRIGGER PATH POLLING
// clk_sys registers answer code 3 exactly while CONTROLLER_STATUS shows the trigger reset
// held, except around the start of a loss, when a bridge access can meet the stopped clock.
int absent_unheld = 0;
int polls = 0;
int ignored_sent = 0;
int stale_sent = 0;
int rejected_sent = 0;
int withdraw_attempts = 0;
logic [31:0] pointer_expected = '0;          // TRACE_READ_POINTER after the FIFO reads so far

// A weight row, when given, is written again in every poll, because weight writes to the
// inactive bank must work through a trigger reset.
task automatic poll_trigger(output bit held, output int code, input int weight_row = -1);
  logic [63:0] row;
  bit answered;
  int first;
  u_host.req_clear();
  first = 0;
  if (weight_row >= 0) begin
    row = weight_rows[weight_row];
    u_host.req_write(REG_WEIGHT_SELECT, {19'h0, row[52:48], 1'b0, row[42:36]});
    u_host.req_write(REG_WEIGHT_DATA_LOW, row[31:0]);
    u_host.req_write(REG_WEIGHT_WRITE, {28'h0, row[35:32]});
    first = 3;
  end
  u_host.req_read(REG_CONTROLLER_STATUS);
  u_host.req_read(REG_TIMING_STATUS);
  u_host.req_run(answered);
  held = 1'b0;
  code = -1;
  if (!answered || u_host.result_count < first + 1) begin
    if (answered) host_error($sformatf("weight write during the trigger reset ended with code %0d",
                                       u_host.result_codes[u_host.result_count - 1]));
    return;
  end
  polls++;
  held = u_host.result_data[first][0][4];
  code = (u_host.result_count == first + 2) ? u_host.result_codes[first + 1] : -1;
  if (code != OK && code != ABSENT) host_error($sformatf("TIMING_STATUS read ended with code %0d", code));
  if (code == ABSENT && !held) begin
    absent_unheld++;
    if (absent_unheld > stops_done + trigger_resets)
      host_error("TIMING_STATUS answered code 3 while the trigger reset is not held");
  end
endtask

// TRIGGER PLL
// Planned faults make the PLL model refuse lock for whole attempts. Every PLL reset after
// power-on must last 128 clk_host cycles, and an attempt in which LOCK never rose must end
// in the next reset 2,097,152 cycles after its release.
localparam int PLL_RESET_CYCLES    = 128;
localparam int LOCK_TIMEOUT_CYCLES = 2097152;

int     pll_resets = 0;
int     lock_timeouts = 0;
int     pll_failures = 0;
longint pll_reset_ps = 0;
longint pll_release_ps = -1;
bit     pll_lock_seen = 1'b0;

function automatic void pll_error(input string message);
  pll_failures++;
  if (pll_failures <= 10) $display("ERROR [%0t] crossing %0d: %s", $time, crossing_index, message);
endfunction

function automatic real host_cycles(input longint span_ps);
  return real'(span_ps) * 5.0 / real'(oscillator_ps);
endfunction

`ifndef GATE_NETLIST
initial begin : pll_fault_driver
  wait (plan_dir != "");
  #(1000);
  for (int f = 0; f < int'(pll_faults[1]); f++) begin
    wait (crossing_index >= int'(pll_faults[2 + 2 * f]));
    dut.u_clocking.u_trigger_pll.refused_attempts += int'(pll_faults[3 + 2 * f]);
    $display("[%0t] crossing %0d: trigger PLL refuses lock in its next %0d attempts", $time, crossing_index,
             int'(pll_faults[3 + 2 * f]));
  end
end

always @(posedge dut.trigger_locked) pll_lock_seen = 1'b1;

always @(posedge dut.pll_reset) begin
  pll_reset_ps = $time;
  if (pll_release_ps >= 0) begin
    pll_resets++;
    if (!pll_lock_seen) begin
      lock_timeouts++;
      $display("[%0t] crossing %0d: PLL reset again %0.1f clk_host cycles after its release, without lock", $time,
               crossing_index, host_cycles($time - pll_release_ps));
      if (host_cycles($time - pll_release_ps) < LOCK_TIMEOUT_CYCLES - 4
          || host_cycles($time - pll_release_ps) > LOCK_TIMEOUT_CYCLES + 4)
        pll_error($sformatf("PLL reset again %0.1f clk_host cycles after its release, not %0d",
                            host_cycles($time - pll_release_ps), LOCK_TIMEOUT_CYCLES));
    end
  end
end

always @(negedge dut.pll_reset) begin
  if (pll_release_ps >= 0 && (host_cycles($time - pll_reset_ps) < PLL_RESET_CYCLES - 2
                              || host_cycles($time - pll_reset_ps) > PLL_RESET_CYCLES + 2))
    pll_error($sformatf("PLL reset held for %0.1f clk_host cycles", host_cycles($time - pll_reset_ps)));
  pll_release_ps = $time;
  pll_lock_seen = 1'b0;
end
`endif

function automatic void pll_final_check();
`ifdef GATE_NETLIST
  if (pll_faults[0] != 0 || pll_faults[1] != 0) pll_error("PLL faults and lock time-outs are not checked on a netlist");
`else
  int planned;
  planned = 0;
  for (int f = 0; f < int'(pll_faults[1]); f++) planned += int'(pll_faults[3 + 2 * f]);
  if (dut.u_clocking.u_trigger_pll.attempts_refused != planned)
    pll_error($sformatf("the trigger PLL refused %0d attempts, the plan has %0d",
                        dut.u_clocking.u_trigger_pll.attempts_refused, planned));
  if (lock_timeouts != int'(pll_faults[0]))
    pll_error($sformatf("%0d lock time-outs, the plan expects %0d", lock_timeouts, int'(pll_faults[0])));
`endif
endfunction

// BRIDGE LEVELS
longint bridge_rise_ps = -1;
longint bridge_fall_ps = -1;
longint acknowledge_rise_ps = -1;
int     bridge_rises = 0;

`ifndef GATE_NETLIST
always @(posedge dut.bridge_request) begin
  bridge_rise_ps = $time;
  bridge_rises++;
end

always @(negedge dut.bridge_request) bridge_fall_ps = $time;

always @(posedge dut.bridge_acknowledge) acknowledge_rise_ps = $time;
`endif

// BANK RETURN
// Each value is the clk_host edge count seen at an edge, so a level set at edge m is seen at m + 1.
// The memories take a word at the edge that sees their write enable.
longint bank_return_edge = -1;
longint bank_return_ps = -1;
longint weight_strobe_edge = -1;
longint weight_strobe_ps = -1;
longint memory_write_edge = -1;
longint return_offset_ps = -1;                 // from the edge of the reset crossing, at the last swap
logic   bank_seen = 1'b0;

`ifndef GATE_NETLIST
always @(posedge dut.clk_host) begin
  host_edge_count++;
  if (dut.active_bank_host !== bank_seen) begin
    bank_return_edge = host_edge_count;
    bank_return_ps = $time;
  end
  bank_seen = dut.active_bank_host;
  if (dut.weight_write) begin
    weight_strobe_edge = host_edge_count;
    weight_strobe_ps = $time;
  end
  if (dut.g_engine[0].u_engine.write_enable != '0) memory_write_edge = host_edge_count;
end
`endif

// ACTIONS
task automatic host_start();
  bit resolved, answered, held;
  logic [31:0] value;
  bytes_t packet;
  int code;

  u_host.arp_resolve(resolved);
  if (!resolved) return;
  u_host.ping(56, answered);
  u_host.read_expect(REG_ID, value, "identifier");
  if (value != 32'h4F46_5531) host_error($sformatf("ID reads %08x", value));
  u_host.read_expect(REG_BUILD_INFO, value, "build information");
  if (int'(value[11:0]) != ORBIT) host_error($sformatf("BUILD_INFO orbit %0d, the image has %0d", value[11:0], ORBIT));
  u_host.read_expect(REG_PHASE_EXPECTED, value, "expected phase");
  if (value != {4'h0, 12'd400, 1'b0, 15'd4167}) host_error($sformatf("PHASE_EXPECTED reads %08x", value));
  u_host.read_expect(REG_MAC_LOW, value, "MAC address");
  if (value != 32'h4655_0001) host_error($sformatf("MAC_ADDRESS_LOW reads %08x", value));
  u_host.write_expect(REG_SCRATCH, 32'h5A5A_0F0F, OK, "scratch");
  u_host.read_expect(REG_SCRATCH, value, "scratch");
  if (value != 32'h5A5A_0F0F) host_error($sformatf("SCRATCH reads %08x", value));
  u_host.write_expect(REG_ID, 32'h0, REFUSED, "read-only register");
  u_host.write_expect(32'h0000_0012, 32'h0, 1, "unaligned address");
  u_host.write_expect(32'h0000_0014, 32'h0, 1, "address without a register");

  // FRAMES THE UNIT MUST IGNORE
  packet.delete();
  for (int i = 0; i < 40; i++) packet.push_back(8'(i));
  u_host.u_phy.send_frame(u_host.ethernet(48'h02_00_00_00_00_99, ETHERTYPE_IPV4,
                                          u_host.ipv4(PROTOCOL_UDP, packet)));
  u_host.u_phy.send_frame(u_host.udp_frame(16'd50003, packet));
  packet = u_host.ipv4(PROTOCOL_UDP, u_host.udp_datagram(REGISTER_PORT, packet));
  packet[0] = 8'h46;
  for (int i = 0; i < 4; i++) packet.insert(20, 8'h01);
  {packet[2], packet[3]} = {packet[2], packet[3]} + 16'd4;
  {packet[10], packet[11]} = 16'h0000;
  {packet[10], packet[11]} = ones_sum(packet, 0, 24);
  u_host.u_phy.send_frame(u_host.ethernet(u_host.board_mac, ETHERTYPE_IPV4, packet));
  ignored_sent += 3;

  // READOUT DESTINATION
  u_host.req_clear();
  u_host.req_write(REG_DESTINATION_MAC_HIGH, {16'h0, u_host.host_mac[47:32]});
  u_host.req_write(REG_DESTINATION_MAC_LOW, u_host.host_mac[31:0]);
  u_host.req_write(REG_DESTINATION_IP, u_host.host_ip);
  u_host.req_write(REG_READOUT_PORTS, {u_host.readout_port, u_host.readout_source_port});
  u_host.req_write(REG_SENDER_CONTROL, 32'h1);
  run_expect(OK, "readout destination");
  poll_trigger(held, code);
endtask

task automatic host_power_on(input int weight_row);
  logic [63:0] row;
  bit answered;
  // The same request is sent every microsecond from the first crossing on, so one copy
  // reaches the unit soon after its resets end. The copies carry one number.
  row = weight_rows[weight_row];
  u_host.reply_timeout_ps = 1000000;
  u_host.max_attempts = 200;
  u_host.frames_at_risk += 200;
  u_host.req_clear();
  u_host.req_fifo(REG_TRACE_READ_DATA, 1);
  u_host.req_write(REG_WEIGHT_SELECT, {19'h0, row[52:48], 1'b0, row[42:36]});
  u_host.req_write(REG_WEIGHT_DATA_LOW, row[31:0]);
  u_host.req_write(REG_WEIGHT_WRITE, {28'h0, row[35:32]});
  u_host.req_write(REG_SCRATCH, 32'h0B00_7001);
  run_expect(OK, "first request after power-on");
  $display("[%0t] crossing %0d: first request answered after %0d attempts", $time, crossing_index,
           u_host.attempts_total);
  u_host.reply_timeout_ps = 60000000;
  u_host.max_attempts = 8;
  pointer_expected = pointer_advance(pointer_expected, 1);
  inject_armed = !dut.rst_sys ? 1'b0 : 1'b1;
endtask

task automatic host_trigger_reset(input bit inject, input int weight_row);
  bit held, seen_held;
  int code;
  longint deadline;
  trigger_resets++;
  $display("[%0t] crossing %0d: TRIGGER_RESET command", $time, crossing_index);
  inject_armed = inject;
  u_host.write_expect(REG_TRIGGER_RESET, 32'h1, OK, "trigger reset command");

  // Requests go back to back through the whole restart.
  seen_held = 1'b0;
  deadline = $time + 600000000;
  do begin
    poll_trigger(held, code, weight_row);
    if (held) seen_held = 1'b1;
  end while ((!seen_held || held || code != OK) && $time < deadline);
  if (!seen_held) host_error("CONTROLLER_STATUS never showed the trigger reset held");
  else if ($time >= deadline) host_error("the trigger path did not return within 600 us");
endtask

task automatic host_poll(input int last_crossing, input int period_ns);
  bit held;
  int code;
  while (crossing_index < last_crossing) begin
    poll_trigger(held, code);
    #(longint'(period_ns) * 1000);
  end
endtask

task automatic host_weight_load(input int first, input int count, input int expected);
  logic [63:0] row;
  int ebr, address;
  ebr = -1;
  address = -1;
  u_host.req_clear();
  for (int r = first; r < first + count; r++) begin
    row = weight_rows[r];
    if (int'(row[52:48]) != ebr || int'(row[42:36]) != address) begin
      ebr = int'(row[52:48]);
      address = int'(row[42:36]);
      u_host.req_write(REG_WEIGHT_SELECT, {19'h0, row[52:48], 1'b0, row[42:36]});
    end
    u_host.req_write(REG_WEIGHT_DATA_LOW, row[31:0]);
    u_host.req_write(REG_WEIGHT_WRITE, {28'h0, row[35:32]});
    address = (address + 1) % 128;
    if (expected == OK) flush_if_full("weight load");
  end
  run_expect(expected, "weight load");
endtask

task automatic host_weight_write(input int weight_row, input int expected);
  host_weight_load(weight_row, 1, expected);
endtask

task automatic read_bank(output logic [31:0] value);
  u_host.read_expect(REG_WEIGHT_BANK, value, "weight bank");
endtask

// The swap request must be executed before the planned bunch-counter reset, and no other
// reset lies between them, so the plan knows the first crossing of the new bank.
task automatic host_bank_swap(input int bank, input int reset_crossing, input int flags, input int weight_row);
  logic [31:0] value;
  longint round_trip;
  read_bank(value);
  if (value[0] != value[8] || value[9] || int'(value[8]) == bank)
    host_error($sformatf("WEIGHT_BANK reads %08x before a swap to bank %0d", value, bank));
  u_host.write_expect(REG_WEIGHT_BANK, bank, OK, "bank request");
  round_trip = u_host.result_reply_ps - u_host.result_sent_ps;
  if (reset_crossing > 0 && crossing_index >= reset_crossing - 2)
    host_error($sformatf("bank request answered at crossing %0d, the swap is planned at %0d", crossing_index,
                         reset_crossing));
  read_bank(value);
  if (!value[9] || int'(value[0]) != bank) host_error($sformatf("WEIGHT_BANK reads %08x after the request", value));
  if (flags[0]) host_weight_load(weight_row, 1, REFUSED);

  // Attempts to take the request back must all be refused while armed.
  if (flags[1]) begin
    while (crossing_index + 3 * round_trip / CROSSING_PS < reset_crossing - 4) begin
      u_host.write_expect(REG_WEIGHT_BANK, 1 - bank, REFUSED, "withdrawn bank request");
      withdraw_attempts++;
    end
  end
  if (flags[2]) return;
  host_bank_wait(bank, reset_crossing);
endtask

task automatic host_bank_wait(input int bank, input int reset_crossing);
  logic [31:0] value;
  int polls_left;
  polls_left = 400;
  do begin
    read_bank(value);
    if (int'(value[8]) == bank && reset_crossing > 0 && crossing_index < reset_crossing)
      host_error($sformatf("bank %0d reported active at crossing %0d, before its bunch-counter reset", bank,
                           crossing_index));
    polls_left--;
    if (int'(value[8]) != bank) #(2000000);
  end while ((int'(value[8]) != bank || value[9]) && polls_left > 0);
  if (polls_left == 0) host_error($sformatf("bank %0d not active after 400 polls, WEIGHT_BANK %08x", bank, value));
  else $display("[%0t] crossing %0d: bank %0d reported active", $time, crossing_index, bank);
  if (reset_crossing > 0 && bank_return_ps > edge_time[reset_crossing]) begin
    return_offset_ps = bank_return_ps - edge_time[reset_crossing];
    $display("[%0t] crossing %0d: bank returned to clk_host %0d ps after the edge of crossing %0d", $time,
             crossing_index, return_offset_ps, reset_crossing);
  end
endtask

// WEIGHT WRITE AT THE BANK RETURN
// A weight write to the old bank is timed to reach the host registers in the first cycles after
// the new bank is returned to clk_host. The return comes a fixed time after the edge of the
// reset crossing, measured at the swap before, and a request takes a fixed time from its first
// byte to the write strobe, measured here with a rewrite of the new bank in a request of the same
// shape. The timed request starts on the same RXC phase as the measured one.
localparam int     RETURN_WRITE_LIMIT = 6;      // edges from the return to the memory write
localparam longint RXC_PS             = 8000;

// One cycle is the earliest that the registers take. With none, the write meets the armed
// flag of the cycle before and is refused.
int return_write_guard = 1;                     // clk_host cycles after the predicted return

initial void'($value$plusargs("return_write_guard=%d", return_write_guard));

task automatic send_bank_write(input int weight_row, output longint sent_ps);
  logic [63:0] row;
  row = weight_rows[weight_row];
  u_host.req_clear();
  u_host.req_write(REG_WEIGHT_SELECT, {19'h0, row[52:48], 1'b0, row[42:36]});
  u_host.req_write(REG_WEIGHT_DATA_LOW, row[31:0]);
  u_host.req_write(REG_WEIGHT_WRITE, {28'h0, row[35:32]});
  u_host.req_read(REG_WEIGHT_BANK);
  sent_ps = $time;
  run_expect(OK, "weight write request");
endtask

task automatic host_bank_swap_write(input int bank, input int reset_crossing, input int weight_row,
                                    input int calibration_row);
`ifdef GATE_NETLIST
  host_error("the weight write at the bank return is not timed on a netlist");
`else
  logic [31:0] value;
  longint sent_ps, request_ps, calibration_ps, reset_edge_ps, strobe_target_ps, start_ps, strobe_edge;
  int strobe_cycles, memory_cycles;
  if (return_offset_ps < 0) begin
    host_error("no earlier swap measured the bank return");
    return;
  end
  read_bank(value);
  if (value[0] != value[8] || value[9] || int'(value[8]) == bank)
    host_error($sformatf("WEIGHT_BANK reads %08x before a swap to bank %0d", value, bank));

  // REQUEST TIME
  request_ps = 0;
  for (int attempt = 0; attempt < 3; attempt++) begin
    strobe_edge = weight_strobe_edge;
    send_bank_write(calibration_row, sent_ps);
    if (weight_strobe_edge == strobe_edge) host_error("the rewrite of the new bank gave no write strobe");
    if (weight_strobe_ps - sent_ps > request_ps) request_ps = weight_strobe_ps - sent_ps;
    calibration_ps = sent_ps;
    $display("[%0t] crossing %0d: weight write strobe %0d ps after its request left the host", $time, crossing_index,
             weight_strobe_ps - sent_ps);
  end

  // SWAP AND TIMED WRITE
  u_host.write_expect(REG_WEIGHT_BANK, bank, OK, "bank request");
  if (crossing_index >= reset_crossing - 2)
    host_error($sformatf("bank request answered at crossing %0d, the swap is planned at %0d", crossing_index,
                         reset_crossing));
  reset_edge_ps = edge_time[crossing_index] + longint'(reset_crossing - crossing_index) * CROSSING_PS;
  strobe_target_ps = reset_edge_ps + return_offset_ps + longint'(return_write_guard) * oscillator_ps / 5;
  start_ps = strobe_target_ps - request_ps;
  start_ps = calibration_ps + (start_ps - calibration_ps + RXC_PS - 1) / RXC_PS * RXC_PS;
  if (start_ps <= $time) begin
    host_error($sformatf("the timed weight write would have to leave at %0t, before now", start_ps));
    return;
  end
  #(start_ps - $time);
  send_bank_write(weight_row, sent_ps);
  if (u_host.result_count == 4 && (int'(u_host.result_data[3][0][8]) != bank || u_host.result_data[3][0][9]))
    host_error($sformatf("WEIGHT_BANK reads %08x after the timed write", u_host.result_data[3][0]));

  // LANDING
  strobe_cycles = int'(weight_strobe_edge - bank_return_edge);
  memory_cycles = int'(memory_write_edge - bank_return_edge) + 1;
  $display("[%0t] crossing %0d: bank %0d returned to clk_host, the old bank's weight write strobe came %0d clk_host edges later and its memory write %0d edges later",
           $time, crossing_index, bank, strobe_cycles, memory_cycles);
  if (bank_return_ps < reset_edge_ps || strobe_cycles < 1 || memory_cycles > RETURN_WRITE_LIMIT)
    host_error($sformatf("the weight write reached the memories %0d clk_host edges after the bank return, not 1 to %0d",
                         memory_cycles, RETURN_WRITE_LIMIT));
`endif
endtask

task automatic host_readout(input int latency, input bit check_limits);
  logic [31:0] value;
  u_host.write_expect(REG_READOUT_CONTROL, 32'h0, OK, "readout disable");
  if (check_limits) begin
    u_host.read_expect(REG_ACCEPT_LATENCY, value, "accept latency");
    u_host.write_expect(REG_ACCEPT_LATENCY, 17, REFUSED, "accept latency below the range");
    u_host.write_expect(REG_ACCEPT_LATENCY, 448, REFUSED, "accept latency above the range");
    u_host.read_expect(REG_ACCEPT_LATENCY, value, "accept latency");
    if (value[8:0] == 9'd17 || value[8:0] == 9'd448) host_error("a refused latency was written");
  end
  u_host.write_expect(REG_ACCEPT_LATENCY, latency, OK, "accept latency");
  u_host.write_expect(REG_READOUT_CONTROL, 32'h1, OK, "readout enable");
  if (check_limits) u_host.write_expect(REG_ACCEPT_LATENCY, latency, REFUSED, "accept latency while enabled");
  $display("[%0t] crossing %0d: readout enabled with ACCEPT_LATENCY %0d", $time, crossing_index, latency);
endtask

task automatic host_link_down(input int length);
  logic [31:0] value;
  int last_crossing;
  last_crossing = crossing_index + length;
  $display("[%0t] crossing %0d: PHY link down for %0d crossings", $time, crossing_index, length);
  u_host.u_phy.link_up = 1'b0;
  wait (crossing_index >= last_crossing);
  u_host.u_phy.link_up = 1'b1;
  #(5000000);
  u_host.read_expect(REG_ETHERNET_STATUS, value, "Ethernet status");
  if (value[3:0] != 4'hF) host_error($sformatf("ETHERNET_STATUS reads %08x after the link returned", value));
endtask

// REGISTER TRANSPORT
// A FIFO read of TRACE_READ_DATA moves the trace read pointer by one word, so the pointer
// shows how often a request was executed.
task automatic check_pointer(input string what);
  logic [31:0] pointer;
  read_pointer(pointer);
  if (pointer[17:0] != pointer_expected[17:0])
    host_error($sformatf("%s: TRACE_READ_POINTER %05x, expected %05x", what, pointer[17:0], pointer_expected[17:0]));
  pointer_expected = pointer;
endtask

task automatic host_transport();
  bytes_t payload, reply;
  logic [15:0] number;
  bit got, answered;

  check_pointer("before the transport tests");

  // LOST REPLY
  u_host.drop_replies = 1;
  u_host.reply_timeout_ps = 20000000;
  u_host.req_clear();
  u_host.req_fifo(REG_TRACE_READ_DATA, 1);
  u_host.req_write(REG_SCRATCH, 32'h0000_1057);
  run_expect(OK, "request with a lost reply");
  pointer_expected = pointer_advance(pointer_expected, 1);
  check_pointer("after a lost reply and its retry");

  // TWO COPIES, THEN A LATE THIRD COPY BEHIND A NEWER REQUEST
  u_host.req_clear();
  u_host.req_fifo(REG_TRACE_READ_DATA, 1);
  number = u_host.next_number;
  payload = u_host.req_payload(number);
  u_host.send_payload(payload);
  run_expect(OK, "request sent twice");
  u_host.req_clear();
  u_host.req_fifo(REG_TRACE_READ_DATA, 1);
  run_expect(OK, "request after a duplicate");
  u_host.send_payload(payload);
  u_host.wait_reply(number, 20000000, reply, got);
  while (got && get32(reply, 4) != {4'd0, 4'd5, 8'd0, 16'd1}) u_host.wait_reply(number, 20000000, reply, got);
  if (!got) host_error("no stale reply to a late copy of an older request");
  else if (get16(reply, 10) != u_host.next_number - 1)
    host_error($sformatf("stale reply carries last number %04x, expected %04x", get16(reply, 10), u_host.next_number - 1));
  stale_sent++;
  pointer_expected = pointer_advance(pointer_expected, 2);
  check_pointer("after duplicates and a stale copy");

  // REJECTED REQUESTS
  for (int variant = 0; variant < 3; variant++) begin
    u_host.req_clear();
    if (variant == 2) u_host.req_fifo(REG_TRACE_READ_DATA, 367);
    else u_host.req_fifo(REG_TRACE_READ_DATA, 1);
    payload = u_host.req_payload(u_host.next_number);
    if (variant == 0) payload[0] = 8'h02;
    if (variant == 1) payload.push_back(8'h00);
    u_host.send_payload(payload);
    u_host.wait_reply(u_host.next_number, 20000000, reply, got);
    if (!got || reply.size() != 8 || get32(reply, 4) != {4'd0, 4'd4, 8'd0, 16'd0})
      host_error($sformatf("malformed request %0d not rejected with code 4", variant));
    rejected_sent++;
  end
  check_pointer("after rejected requests");

  // HOST RESET WITH A LOST REPLY, THEN A RETRY DURING THE RESET
  for (int variant = 0; variant < 2; variant++) begin
    int resets;
    resets = host_resets_seen;
    u_host.req_clear();
    u_host.req_fifo(REG_TRACE_READ_DATA, 1);
    u_host.req_write(REG_HOST_RESET, 32'h1);
    if (variant == 0) begin
      u_host.drop_replies = 1;
      run_expect(OK, "host reset with a lost reply");
    end else begin
      number = u_host.next_number;
      payload = u_host.req_payload(number);
      run_expect(OK, "host reset");
      u_host.send_payload(payload);
      u_host.wait_reply(number, 20000000, reply, got);
      if (!got) host_error("no cached reply to a retry sent during the host reset");
    end
    #(2000000);
    if (host_resets_seen != resets + 1)
      host_error($sformatf("%0d host resets for one HOST_RESET command", host_resets_seen - resets));
    pointer_expected = pointer_advance(pointer_expected, 1);
    check_pointer("after a host reset request and its copy");
  end
  u_host.reply_timeout_ps = 60000000;
endtask

// RXC STOPPED INSIDE REQUESTS
// Each request is sent first with RXC stopped after a random byte and the rest of the
// frame sent afterwards, as a fault between PHY and unit would leave it. Its retry goes
// out whole. Every request must execute once and no spliced frame may execute.
task automatic host_rxc_stop(input int count, input int seed);
  int offset, dummy;
  longint length;
  logic [31:0] value;
  dummy = $urandom(seed);
  check_pointer("before the RXC stops");
  u_host.reply_timeout_ps = 15000000;
  for (int i = 0; i < count; i++) begin
    u_host.req_clear();
    u_host.req_fifo(REG_TRACE_READ_DATA, 1);
    u_host.req_write(REG_SCRATCH, 32'h5C00_0000 + i);
    u_host.req_write(REG_SCRATCH, 32'h5D00_0000 + i);
    offset = $urandom_range(1, 8 + 42 + 4 * u_host.req_words() + 3);
    length = longint'($urandom_range(200, 4000)) * 1000;
    u_host.cut_next_after = offset;
    u_host.cut_next_ps = length;
    u_host.cut_next_abandon = (i % 4 == 3);
    u_host.frames_at_risk++;
    run_expect(OK, "request cut by an RXC stop");
  end
  u_host.reply_timeout_ps = 60000000;
  pointer_expected = pointer_advance(pointer_expected, count);
  check_pointer("after the RXC stops");
  u_host.read_expect(REG_SCRATCH, value, "scratch after the RXC stops");
  if (value != 32'h5D00_0000 + count - 1) host_error($sformatf("SCRATCH reads %08x after the RXC stops", value));
endtask

// RECEIVE RESET
// The PHY reports link down and up again, and a request follows the link-up status after
// 0 to steps - 1 clk_rx cycles, so one of them starts in the first cycle after the reset ends.
task automatic host_rx_reset(input int steps);
  logic [31:0] value;
  check_pointer("before the receive resets");
  u_host.reply_timeout_ps = 15000000;
  for (int step = 0; step < steps; step++) begin
    u_host.u_phy.link_up = 1'b0;
    #(3000000);
    u_host.u_phy.link_up = 1'b1;
    #(longint'(step) * 8000);
    u_host.frames_at_risk++;
    u_host.req_clear();
    u_host.req_fifo(REG_TRACE_READ_DATA, 1);
    u_host.req_write(REG_SCRATCH, 32'h7700_0000 + step);
    run_expect(OK, "request right after a receive reset");
  end
  u_host.reply_timeout_ps = 60000000;
  pointer_expected = pointer_advance(pointer_expected, steps);
  check_pointer("after the receive resets");
  u_host.read_expect(REG_CONTROLLER_STATUS, value, "controller status");
  if (value[6]) host_error("receive reset still held");
endtask

// HOST RESET IN MID-TRAFFIC
// The request after the reset and a repeat of the reset request wait in the receive FIFO
// and are executed in the first cycles after the reset ends. The repeat is answered from
// the cache, so the reset and the FIFO read of its request happen once.
task automatic host_host_reset(input int weight_row);
  logic [63:0] row;
  bytes_t payload;
  int resets;
  row = weight_rows[weight_row];
  check_pointer("before the host reset");
  resets = host_resets_seen;
  u_host.req_clear();
  u_host.req_fifo(REG_TRACE_READ_DATA, 1);
  u_host.req_write(REG_HOST_RESET, 32'h1);
  payload = u_host.req_payload(u_host.next_number);
  run_expect(OK, "host reset in mid-traffic");
  u_host.send_payload(payload);
  u_host.req_clear();
  u_host.req_fifo(REG_TRACE_READ_DATA, 1);
  u_host.req_write(REG_WEIGHT_SELECT, {19'h0, row[52:48], 1'b0, row[42:36]});
  u_host.req_write(REG_WEIGHT_DATA_LOW, row[31:0]);
  u_host.req_write(REG_WEIGHT_WRITE, {28'h0, row[35:32]});
  u_host.req_write(REG_SCRATCH, 32'h4057_0001);
  run_expect(OK, "request queued behind the host reset");
  if (host_resets_seen != resets + 1)
    host_error($sformatf("%0d host resets for one HOST_RESET command", host_resets_seen - resets));
  pointer_expected = pointer_advance(pointer_expected, 2);
  check_pointer("after the host reset");
endtask

// A request for bank 0 while bank 1 is live, with a host reset in the same request. The
// weight write queued behind it executes right after the reset and must be refused.
task automatic host_bank_host_reset(input int reset_crossing, input int weight_row);
  logic [63:0] row;
  logic [31:0] value;
  row = weight_rows[weight_row];
  read_bank(value);
  if (value[8] != 1'b1 || value[9]) host_error($sformatf("WEIGHT_BANK reads %08x, bank 1 must be live", value));
  u_host.req_clear();
  u_host.req_write(REG_WEIGHT_BANK, 32'h0);
  u_host.req_write(REG_HOST_RESET, 32'h1);
  run_expect(OK, "bank request with a host reset");
  u_host.req_clear();
  u_host.req_write(REG_WEIGHT_SELECT, {19'h0, row[52:48], 1'b0, row[42:36]});
  u_host.req_write(REG_WEIGHT_DATA_LOW, row[31:0]);
  u_host.req_write(REG_WEIGHT_WRITE, {28'h0, row[35:32]});
  run_expect(REFUSED, "weight write after a host reset while armed");
  if (crossing_index >= reset_crossing - 2)
    host_error($sformatf("bank request answered at crossing %0d, the swap is planned at %0d", crossing_index,
                         reset_crossing));
  read_bank(value);
  if (value[8] != 1'b1 || !value[9]) host_error($sformatf("WEIGHT_BANK reads %08x after the host reset", value));
  host_bank_wait(0, reset_crossing);
endtask

// MDIO
task automatic host_mdio();
  logic [31:0] value;
  int polls_left;
  u_host.write_expect(REG_MDIO_DIVIDER, 24, REFUSED, "MDIO divider below 25");
  u_host.write_expect(REG_MDIO_COMMAND, {5'd0, 1'b0, 5'd1, 5'd4, 16'h05E1}, OK, "MDIO write");
  u_host.write_expect(REG_MDIO_COMMAND, {5'd0, 1'b1, 5'd1, 5'd2, 16'h0}, REFUSED, "MDIO command while busy");
  for (int access = 0; access < 2; access++) begin
    if (access == 1) u_host.write_expect(REG_MDIO_COMMAND, {5'd0, 1'b1, 5'd1, 5'd2, 16'h0}, OK, "MDIO read");
    polls_left = 50;
    do begin
      #(4000000);
      u_host.read_expect(REG_MDIO_STATUS, value, "MDIO status");
      polls_left--;
    end while (value[31] && polls_left > 0);
    if (value[31]) host_error("MDIO transaction still busy after 200 us");
  end
  if (u_host.u_phy.registers[4] != 16'h05E1) host_error($sformatf("PHY register 4 holds %04x", u_host.u_phy.registers[4]));
  if (value[15:0] != 16'h0022) host_error($sformatf("MDIO read of PHY register 2 gave %04x", value[15:0]));
endtask

// SPY AND PLAYBACK
// Words 0 and 1 of an entry go to the holding register, and word 2 writes the entry.
task automatic host_spy_load(input int mask, input int loaded);
  logic [83:0] frame;
  u_host.req_clear();
  for (int link = 0; link < 4; link++) begin
    if (!mask[link]) continue;
    for (int i = 0; i < loaded; i++) begin
      frame = playback[4 * i + link];
      u_host.req_write(REG_PLAYBACK + 32'h2000 * link + 16 * i, frame[31:0]);
      u_host.req_write(REG_PLAYBACK + 32'h2000 * link + 16 * i + 4, frame[63:32]);
      u_host.req_write(REG_PLAYBACK + 32'h2000 * link + 16 * i + 8, {12'h0, frame[83:64]});
      flush_if_full("playback load");
    end
  end
  if (u_host.op_codes.size() > 0) run_expect(OK, "playback load");
  u_host.write_expect(REG_PLAYBACK + 12, 32'h0, REFUSED, "reserved playback word");
endtask

// The run starts at the first bunch-counter reset after the request, which the plan
// places at reset_crossing, so entry i belongs to crossing reset_crossing + 1 + B + i.
task automatic host_spy(input int mask, input int start_bunch, input int reset_crossing, input int loaded,
                        input int reads, input int output_reads);
  logic [31:0] value;
  logic [83:0] frame;
  logic [143:0] output_frame;
  int first, n, polls_left, mismatches;
  first = reset_crossing + 1 + start_bunch;
  u_host.read_expect(REG_SPY_RUN_STATUS, value, "spy status");
  if (!value[0]) host_error($sformatf("SPY_RUN_STATUS reads %08x before the run", value));

  // RUN
  u_host.write_expect(REG_SPY_CONFIG, {12'h0, 4'(mask), 4'h0, 12'(start_bunch)}, OK, "spy configuration");
  u_host.write_expect(REG_SPY_RUN, 32'h1, OK, "spy run request");
  if (crossing_index >= reset_crossing - 2)
    host_error($sformatf("spy run requested at crossing %0d, the run is planned from %0d", crossing_index,
                         reset_crossing));
  u_host.write_expect(REG_PLAYBACK, 32'h0, REFUSED, "playback write during a run");
  u_host.write_expect(REG_SPY_CONFIG, {12'h0, 4'(mask), 4'h0, 12'(start_bunch)}, REFUSED, "spy configuration during a run");
  polls_left = 400;
  do begin
    #(4000000);
    u_host.read_expect(REG_SPY_RUN_STATUS, value, "spy status");
    polls_left--;
  end while (!value[0] && polls_left > 0);
  if (!value[0]) host_error($sformatf("spy run not idle after 1.6 ms, SPY_RUN_STATUS %08x", value));
  if (value[2]) host_error("spy run ended by a trigger reset");
  if (crossing_index < first + 512 + 16)
    host_error($sformatf("spy run idle at crossing %0d, before its last crossing %0d left the path", crossing_index,
                         first + 511 + 16));

  // SPY MEMORIES
  mismatches = 0;
  for (int i0 = 0; i0 < reads; i0 += 8) begin
    u_host.req_clear();
    for (int i = i0; i < i0 + 8 && i < reads; i++)
      for (int link = 0; link < 4; link++)
        for (int w = 0; w < 3; w++) u_host.req_read(REG_SPY + 32'h2000 * link + 16 * i + 4 * w);
    run_expect(OK, "spy read");
    if (u_host.result_count != u_host.op_codes.size()) return;
    for (int i = i0; i < i0 + 8 && i < reads; i++) begin
      n = first + i;
      for (int link = 0; link < 4; link++) begin
        int at;
        at = 12 * (i - i0) + 3 * link;
        frame = {u_host.result_data[at + 2][0][19:0], u_host.result_data[at + 1][0], u_host.result_data[at][0]};
        if (!input_matches(n, link, frame, u_host.result_data[at + 2][0][31])) begin
          mismatches++;
          if (mismatches <= 5)
            host_error($sformatf("spy entry %0d of link %0d: frame %021h ok %b, crossing %0d", i, link, frame,
                                 u_host.result_data[at + 2][0][31], n));
        end
      end
    end
  end
  for (int i0 = 0; i0 < output_reads; i0 += 16) begin
    u_host.req_clear();
    for (int i = i0; i < i0 + 16 && i < output_reads; i++)
      for (int w = 0; w < 5; w++) u_host.req_read(REG_OUTPUT_SPY + 32 * i + 4 * w);
    run_expect(OK, "output spy read");
    if (u_host.result_count != u_host.op_codes.size()) return;
    for (int i = i0; i < i0 + 16 && i < output_reads; i++) begin
      int at;
      at = 5 * (i - i0);
      n = first + i;
      output_frame = {u_host.result_data[at + 4][0][15:0], u_host.result_data[at + 3][0], u_host.result_data[at + 2][0],
                      u_host.result_data[at + 1][0], u_host.result_data[at][0]};
      if (!out_known[n]) begin
        mismatches++;
        if (mismatches <= 5) host_error($sformatf("output spy entry %0d: crossing %0d was not checked on the pins", i, n));
      end else if (output_frame != out_seen[n]) begin
        mismatches++;
        if (mismatches <= 5)
          host_error($sformatf("output spy entry %0d: %036h, the pins carried %036h in crossing %0d", i,
                               output_frame, out_seen[n], n));
      end
    end
  end
  $display("[%0t] crossing %0d: spy run of crossings %0d to %0d read back, %0d entries of each link spy and %0d of the output spy, %0d mismatches",
           $time, crossing_index, first, first + 511, reads, output_reads, mismatches);
endtask

// TRACE CAPTURE
// Each group is shown on the output group wired to it: the clk_rx tap FIFO (groups 48 and
// 49) on output groups 0 and 1, matching and timing (44) on 4, sort and timing (45) on 5 and
// the clk_host tap FIFO (46 and 47) on 6 and 7. Output groups 2 and 3 read zero. C0 is
// bunch_zero, C1 the accept and C2 tick phase 0. Variant 1 stores every tick and fires on
// the first accept after a bunch-counter reset. Variant 2 stores phase-0 ticks and fires
// when counter 0 has seen two accepts after the reset.
task automatic host_trace(input int variant, input int pre_trigger, input int reset_crossing,
                          input int trigger_crossing, input int reads);
  logic [31:0] value, status, window;
  logic [71:0] taps;
  logic [31:0] words [$];
  int entries, oldest, trigger_address, trigger_index, polls_left, bunch, phase, expected_bunch, triggers;
  int last_bunch, last_phase;
  longint lost_host, lost_rx;
  int lost_seen_host, lost_seen_rx;

  // SETTINGS
  u_host.req_clear();
  u_host.req_write(REG_TRACE + 32'h000, {2'b0, 6'd0, 2'b0, 6'd0, 2'b0, 6'd49, 2'b0, 6'd48});
  u_host.req_write(REG_TRACE + 32'h004, {2'b0, 6'd47, 2'b0, 6'd46, 2'b0, 6'd45, 2'b0, 6'd44});
  for (int c = 0; c < 3; c++)
    for (int w = 0; w < 3; w++) begin
      u_host.req_write(REG_TRACE + 32'h020 + 32'h20 * c + 4 * w, (w == 1 && c < 2) ? 32'h1 << (5 - c) : 32'h0);
      u_host.req_write(REG_TRACE + 32'h02C + 32'h20 * c + 4 * w, (w == 1) ? ((c < 2) ? 32'h1 << (5 - c) : 32'hC0) : 32'h0);
    end
  u_host.req_write(REG_TRACE + 32'h0A0, 32'h0202);
  u_host.req_write(REG_TRACE + 32'h0A4, 32'd2);
  u_host.req_write(REG_TRACE + 32'h0C0, 32'h01);
  u_host.req_write(REG_TRACE + 32'h0C4, (variant == 1) ? 32'h02 : 32'h10);
  u_host.req_write(REG_TRACE + 32'h0D0, 32'h1);
  u_host.req_write(REG_TRACE + 32'h0D4, (variant == 1) ? 32'h100 : 32'h004);
  u_host.req_write(REG_TRACE + 32'h0D8, pre_trigger);
  u_host.req_write(REG_TRACE_HOST_TAP, 32'h100);
  u_host.req_write(REG_TRACE_RX_TAP, 32'h100);
  u_host.req_read(REG_TRACE_LOST_HOST);
  u_host.req_read(REG_TRACE_LOST_RX);
  run_expect(OK, "trace settings");
  if (u_host.result_count != u_host.op_codes.size()) return;
  lost_host = u_host.result_data[u_host.result_count - 2][0];
  lost_rx = u_host.result_data[u_host.result_count - 1][0];

  // RUN
  u_host.write_expect(REG_TRACE_RUN, 32'h1, OK, "trace run request");
  if (crossing_index >= reset_crossing - 2)
    host_error($sformatf("trace run requested at crossing %0d, the bunch-counter reset is planned at %0d",
                         crossing_index, reset_crossing));
  u_host.req_clear();
  u_host.req_fifo(REG_TRACE_READ_DATA, 1);
  run_expect(REFUSED, "trace buffer read during a run");
  u_host.write_expect(REG_TRACE_HOST_TAP, 32'h100, REFUSED, "host tap setting during a run");
  u_host.write_expect(REG_TRACE + 32'h0D8, pre_trigger, REFUSED, "pre-trigger depth during a run");
  polls_left = 200;
  do begin
    #(4000000);
    u_host.read_expect(REG_TRACE_RUN_STATUS, value, "trace status");
    polls_left--;
  end while (!value[0] && polls_left > 0);
  if (!value[0]) begin
    host_error($sformatf("trace run not idle after 800 us, TRACE_RUN_STATUS %08x", value));
    return;
  end
  if (value[2]) host_error("trace run ended by a trigger reset");
  u_host.read_expect(REG_TRACE + 32'h0E0, status, "trace state");
  u_host.read_expect(REG_TRACE + 32'h0E4, window, "trace window");
  entries = int'(status[27:16]);
  oldest = int'(window[10:0]);
  trigger_address = int'(window[26:16]);
  trigger_index = (trigger_address - oldest + 2048) % 2048;
  if (entries != 2048 || trigger_index != pre_trigger)
    host_error($sformatf("trace window: %0d entries, trigger %0d entries after the oldest, pre-trigger depth %0d",
                         entries, trigger_index, pre_trigger));

  // BUFFER
  // Only the oldest entries are read when the plan asks for fewer, which keeps the trigger.
  if (reads < entries) entries = reads;
  u_host.write_expect(REG_TRACE_READ_POINTER, oldest, OK, "trace read pointer");
  words.delete();
  for (int w0 = 0; w0 < 3 * entries; w0 += 360) begin
    u_host.req_clear();
    u_host.req_fifo(REG_TRACE_READ_DATA, (3 * entries - w0 < 360) ? 3 * entries - w0 : 360);
    run_expect(OK, "trace buffer read");
    if (u_host.result_count != 1) return;
    foreach (u_host.result_data[0][i]) words.push_back(u_host.result_data[0][i]);
  end
  read_pointer(pointer_expected);

  // ENTRIES
  triggers = 0;
  last_bunch = -1;
  last_phase = 0;
  expected_bunch = sender_bunch(trigger_crossing + 1);
  for (int e = 0; e < entries; e++) begin
    taps = {words[3 * e + 2][7:0], words[3 * e + 1], words[3 * e]};
    bunch = int'(words[3 * e + 2][19:8]);
    phase = int'(words[3 * e + 2][21:20]);
    if (words[3 * e + 2][31]) begin
      triggers++;
      if (e != trigger_index) host_error($sformatf("trigger flag on entry %0d, TRACE_WINDOW puts it at %0d", e, trigger_index));
      if (bunch != expected_bunch || variant == 1 && (phase != 0 || !taps[36]))
        host_error($sformatf("trigger entry at bunch %0d phase %0d accept tap %b, the accept of crossing %0d is at bunch %0d",
                             bunch, phase, taps[36], trigger_crossing, expected_bunch));
    end else if (last_bunch >= 0) begin
      if (variant == 1 && (phase != (last_phase + 1) % 3 || bunch != ((last_phase == 2) ? (last_bunch + 1) % ORBIT : last_bunch)))
        host_error($sformatf("entry %0d at bunch %0d phase %0d follows bunch %0d phase %0d", e, bunch, phase,
                             last_bunch, last_phase));
      if (variant == 2 && (phase != 0 || bunch != (last_bunch + 1) % ORBIT))
        host_error($sformatf("qualified entry %0d at bunch %0d phase %0d follows bunch %0d", e, bunch, phase, last_bunch));
    end
    if (!words[3 * e + 2][31] || variant == 1 || phase == 0) begin
      last_bunch = bunch;
      last_phase = phase;
    end
  end
  if (triggers != 1) host_error($sformatf("%0d trigger entries in the buffer", triggers));

  // LOST SAMPLES
  // The lost-sample counters run for the whole run, so they grow at least by the samples
  // that the stored window shows as lost.
  if (variant == 1) begin
    lost_seen_host = check_stamps(words, entries, host_group_offset, 125.0 * 40000.0 / real'(oscillator_ps), "clk_host");
    lost_seen_rx = check_stamps(words, entries, rx_group_offset, 125.0 * (1.0 + u_host.u_phy.rx_ppm * 1.0e-6), "clk_rx");
    check_domains(words, entries, oldest);
    u_host.read_expect(REG_TRACE_LOST_HOST, value, "clk_host lost samples");
    if (longint'(value) - lost_host < lost_seen_host)
      host_error($sformatf("TRACE_LOST_HOST grew by %0d during a run whose window lost %0d samples",
                           longint'(value) - lost_host, lost_seen_host));
    u_host.read_expect(REG_TRACE_LOST_RX, value, "clk_rx lost samples");
    if (longint'(value) - lost_rx < lost_seen_rx)
      host_error($sformatf("TRACE_LOST_RX grew by %0d during a run whose window lost %0d samples",
                           longint'(value) - lost_rx, lost_seen_rx));
  end
  $display("[%0t] crossing %0d: trace run %0d read, %0d entries, trigger at entry %0d", $time, crossing_index, variant,
           entries, trigger_index);
endtask

// TAP DOMAINS
// The testbench counts the clk_host and clk_rx edges itself and notes both counts at every
// trace buffer write. A sample's stamp is its domain's count at the sample, so the count at
// the write minus the stamp is the sample's age in cycles of that domain. A sample waits at most
// 16 ticks (17 cycles) in a full FIFO and about 6 cycles in the registers around it, the input
// registers of the tap words and of the selection included.
// +trace_groups_swapped checks each output group against the other domain, which must fail.
localparam int TAP_AGE_LIMIT = 24;

logic [7:0] buffer_host_count [2048];
logic [7:0] buffer_rx_count [2048];
int         host_group_offset = 54;
int         rx_group_offset = 0;

initial if ($test$plusargs("trace_groups_swapped")) begin
  host_group_offset = 0;
  rx_group_offset = 54;
end

`ifndef GATE_NETLIST
always @(posedge dut.clk_sys)
  if (dut.u_trace.buffer_write) begin
    buffer_host_count[dut.u_trace.buffer_address] = 8'(host_edge_count);
    buffer_rx_count[dut.u_trace.buffer_address] = 8'(rx_edge_count);
  end
`endif

// Ages of the samples of one output group against both domains: the least and the most, and
// how many samples lie outside 0 to TAP_AGE_LIMIT.
function automatic void sample_ages(input logic [31:0] words [$], input int entries, input int oldest,
                                    input int offset, input bit host_domain, output int least, output int most,
                                    output int outside);
  logic [71:0] taps;
  int address, age;
  least = 256;
  most = -1;
  outside = 0;
  for (int e = 0; e < entries; e++) begin
    taps = {words[3 * e + 2][7:0], words[3 * e + 1], words[3 * e]};
    if (!taps[offset + 8]) continue;
    address = (oldest + e) % 2048;
    age = int'(8'((host_domain ? buffer_host_count[address] : buffer_rx_count[address]) - taps[offset + 16 -: 8]));
    if (age < least) least = age;
    if (age > most) most = age;
    if (age > TAP_AGE_LIMIT) outside++;
  end
endfunction

// Each FIFO's samples must be young in their own domain. The two counts differ by a fixed number
// of cycles, which must make some samples too old for the other domain, or a swap of the two
// groups would pass.
task automatic check_domains(input logic [31:0] words [$], input int entries, input int oldest);
`ifdef GATE_NETLIST
  host_error("the tap FIFO domains are not checked on a netlist");
`else
  int least [2][2], most [2][2], outside [2][2];
  string names [2];
  names[0] = "clk_host";
  names[1] = "clk_rx";
  for (int fifo = 0; fifo < 2; fifo++)
    for (int domain = 0; domain < 2; domain++)
      sample_ages(words, entries, oldest, (fifo == 0) ? host_group_offset : rx_group_offset, domain == 0,
                  least[fifo][domain], most[fifo][domain], outside[fifo][domain]);
  for (int fifo = 0; fifo < 2; fifo++) begin
    $display("%s tap FIFO: sample ages %0d to %0d %s cycles, %0d to %0d %s cycles", names[fifo],
             least[fifo][fifo], most[fifo][fifo], names[fifo], least[fifo][1 - fifo], most[fifo][1 - fifo],
             names[1 - fifo]);
    if (most[fifo][fifo] < 0)
      host_error($sformatf("%s tap FIFO group has no sample in the buffer", names[fifo]));
    else if (outside[fifo][fifo] != 0)
      host_error($sformatf("%0d samples of the %s tap FIFO group are older than %0d %s cycles", outside[fifo][fifo],
                           names[fifo], TAP_AGE_LIMIT, names[fifo]));
  end
  if (outside[0][0] + outside[1][1] == 0 && outside[0][1] + outside[1][0] == 0)
    host_error("the samples of both tap FIFOs also fit the other domain's count, so a swap of their groups would pass");
`endif
endtask

// A tap FIFO sample carries the low 8 bits of its source cycle count. Consecutive samples
// step by one cycle unless the later one has the lost flag, and over the whole buffer the
// stamps advance at the source clock rate (MHz) against the 120 MHz ticks. Returns the
// samples lost between the stored ones.
function automatic int check_stamps(input logic [31:0] words [$], input int entries, input int offset, input real rate,
                                    input string name);
  logic [71:0] taps;
  int samples, lost_flags, gaps, previous, first_entry, last_entry, step, lost;
  longint cycles;
  real expected;
  samples = 0;
  lost_flags = 0;
  lost = 0;
  gaps = 0;
  previous = -1;
  cycles = 0;
  first_entry = -1;
  last_entry = -1;
  for (int e = 0; e < entries; e++) begin
    taps = {words[3 * e + 2][7:0], words[3 * e + 1], words[3 * e]};
    if (!taps[offset + 8]) continue;
    samples++;
    if (taps[offset + 17]) lost_flags++;
    if (previous >= 0) begin
      step = (int'(taps[offset + 16 -: 8]) - previous + 256) % 256;
      cycles += step;
      if (taps[offset + 17]) lost += step - 1;
      if (step != 1 && !taps[offset + 17]) begin
        gaps++;
        if (gaps <= 3) host_error($sformatf("%s tap stamps jump by %0d at entry %0d without the lost flag", name, step, e));
      end
    end else begin
      first_entry = e;
    end
    last_entry = e;
    previous = int'(taps[offset + 16 -: 8]);
  end
  if (samples < entries / 2) begin
    host_error($sformatf("%s tap FIFO gave %0d samples in %0d ticks", name, samples, entries));
    return lost;
  end
  expected = real'(last_entry - first_entry) / 120.0 * rate;
  if (real'(cycles) < expected - 24.0 || real'(cycles) > expected + 24.0)
    host_error($sformatf("%s tap stamps advance %0d cycles over %0d ticks, expected %0.1f", name, cycles,
                         last_entry - first_entry, expected));
  $display("%s tap: %0d samples, %0d with the lost flag, %0d lost, %0d cycles over %0d ticks (expected %0.1f)", name,
           samples, lost_flags, lost, cycles, last_entry - first_entry, expected);
  return lost;
endfunction

// ACCOUNTING
// After the readout has drained, one snapshot is compared with what the host and the
// testbench counted. The snapshot request itself is not in the latched counts.
task automatic host_account();
  logic [31:0] value;
  bit latched;
  int replies, frames_sent, frames_received, missing;
  longint waited;

  // DRAIN
  // The readout is drained when no packet has arrived for 20 us and every required record
  // has come, or when none has arrived for 60 us, or after 400 us.
  waited = 0;
  do begin
    #(5000000);
    waited += 5000000;
  end while (waited < 400000000 && (u_host.record_lengths.size() > 0 || $time - u_host.last_readout_ps < 20000000
                                    || uncovered_records() > 0 && $time - u_host.last_readout_ps < 60000000));
  missing = missing_records();

  replies = u_host.transport_replies;
  frames_received = u_host.u_phy.frames_received;
  frames_sent = u_host.u_phy.frames_sent;
  take_snapshot(latched);
  if (!latched) return;

  u_host.req_clear();
  u_host.req_read(REG_RX_FRAMES);
  u_host.req_read(REG_RX_FCS_ERRORS);
  u_host.req_read(REG_RX_DISCARDED);
  u_host.req_read(REG_RX_IGNORED);
  u_host.req_read(REG_TX_FRAMES);
  u_host.req_read(REG_ARP_REPLIES);
  u_host.req_read(REG_ICMP_REPLIES);
  u_host.req_read(REG_REQUESTS_EXECUTED);
  u_host.req_read(REG_REQUESTS_REPEATED);
  u_host.req_read(REG_REQUESTS_REJECTED);
  u_host.req_read(REG_REQUESTS_STALE);
  u_host.req_read(REG_PACKETS_SENT);
  u_host.req_read(REG_RECORDS_SENT);
  u_host.req_read(REG_L1_ACCEPTS);
  u_host.req_read(REG_ACCEPTS_RECORDED);
  u_host.req_read(REG_FULL_RECORDS);
  u_host.req_read(REG_TRUNCATED_RECORDS);
  u_host.req_read(REG_GAP_RECORDS);
  u_host.req_read(REG_GAP_ACCEPTS);
  for (int link = 0; link < 4; link++) begin
    u_host.req_read(REG_LINKS + 32'h40 * link + 32'h10);
    u_host.req_read(REG_LINKS + 32'h40 * link + 32'h14);
  end
  run_expect(OK, "counter read");
  if (u_host.result_count != 27) return;
  count_between("RX_FRAMES", 0, frames_sent + 1 - u_host.frames_at_risk, frames_sent + 1);
  count_between("RX_FCS_ERRORS", 1, 0, u_host.frames_at_risk);
  count_between("RX_DISCARDED", 2, 0, u_host.frames_at_risk);
  count_between("RX_IGNORED", 3, ignored_sent, ignored_sent + u_host.frames_at_risk);
  count_between("TX_FRAMES", 4, frames_received, frames_received);
  count_between("ARP_REPLIES", 5, u_host.arp_replies, u_host.arp_replies);
  count_between("ICMP_REPLIES", 6, u_host.echo_replies, u_host.echo_replies);
  count_between("register replies", -1, replies, replies);
  count_between("REQUESTS_REJECTED", 9, rejected_sent, rejected_sent);
  count_between("REQUESTS_STALE", 10, stale_sent, stale_sent);
  count_between("PACKETS_SENT", 11, u_host.readout_packets, u_host.readout_packets);
  count_between("RECORDS_SENT", 12, u_host.readout_records, u_host.readout_records);
  count_between("L1_ACCEPTS", 13, accepts_counted, accepts_counted);
  count_between("ACCEPTS_RECORDED", 14, accepts_covered, accepts_covered);
  count_between("FULL_RECORDS", 15, records_full, records_full);
  count_between("TRUNCATED_RECORDS", 16, records_truncated, records_truncated);
  count_between("GAP_RECORDS", 17, records_gap, records_gap);
  count_between("GAP_ACCEPTS", 18, gap_accepts, gap_accepts);
  for (int link = 0; link < 4; link++) begin
    count_between($sformatf("CRC_ERRORS of link %0d", link), 19 + 2 * link, crc_events[link], crc_events[link]);
    count_between($sformatf("BUNCH_ERRORS of link %0d", link), 20 + 2 * link, bunch_events[link], bunch_events[link]);
  end
  check_pointer("at the end");
  $display("[%0t] crossing %0d: counters compared, %0d records (%0d full, %0d truncated, %0d gap) for %0d accepts, %0d missing",
           $time, crossing_index, records_seen, records_full, records_truncated, records_gap, accepts_counted, missing);
endtask

// Index -1 is the sum of the four request counters.
function automatic void count_between(input string name, input int index, input int low, input int high);
  longint value;
  if (index < 0) value = longint'(u_host.result_data[7][0]) + longint'(u_host.result_data[8][0])
                         + longint'(u_host.result_data[9][0]) + longint'(u_host.result_data[10][0]);
  else value = longint'(u_host.result_data[index][0]);
  if (value < low || value > high) begin
    if (low == high) host_error($sformatf("%s reads %0d, expected %0d", name, value, low));
    else host_error($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  end
endfunction

// CLK_SYS ACCESS IN FLIGHT AT A CLOCK STOP
// A SPY_CONFIG write is timed so that the bridge raises its request 12 to 20 ns before the
// crossing clock stops, too late for clk_sys to acknowledge it. The delay from sending the
// request to the bridge request is taken from the same write sent just before. Both frames
// leave the PHY at the same RXC phase, so the delay repeats to the clk_host cycle.
localparam longint RXC_PERIOD_PS = 8000;

task automatic host_access_in_flight(input int stop_crossing);
  logic [31:0] old_value, new_value, value;
  longint delay, stop_ps, calibration_ps, fire_ps, lead, span;
  longint deadline;
  int rises, code;
  bit held, seen_held;

`ifdef GATE_NETLIST
  host_error("the bridge levels are not visible in a netlist");
  return;
`endif
  u_host.read_expect(REG_SPY_CONFIG, old_value, "spy configuration");
  new_value = old_value ^ 32'h0000_0025;

  // DELAY TO THE BRIDGE
  @(posedge rgmii_rxc);
  #(1000);
  calibration_ps = $time;
  rises = bridge_rises;
  u_host.req_clear();
  u_host.req_write(REG_SPY_CONFIG, old_value);
  run_expect(OK, "spy configuration before the stop");
  if (bridge_rises != rises + 1 || u_host.result_sent_ps != calibration_ps) begin
    host_error($sformatf("%0d bridge requests for one write, request sent at %0d ps", bridge_rises - rises,
                         u_host.result_sent_ps));
    return;
  end
  delay = bridge_rise_ps - calibration_ps;

  // TIMED WRITE
  // The stop begins one crossing after the edge of crossing stop_crossing - 1.
  stop_ps = edge_time[crossing_index] + longint'(stop_crossing - crossing_index) * CROSSING_PS;
  fire_ps = calibration_ps + (stop_ps - 20000 - delay - calibration_ps + RXC_PERIOD_PS - 1) / RXC_PERIOD_PS
                             * RXC_PERIOD_PS;
  if (fire_ps - 2000 <= $time) begin
    host_error($sformatf("the clock stop at crossing %0d comes too soon for a timed write", stop_crossing));
    return;
  end
  #(fire_ps - 2000 - $time);
  @(posedge rgmii_rxc);
  #(1000);
  if ($time != fire_ps) host_error($sformatf("RXC edge at %0d ps, %0d ps off its period", $time - 1000,
                                             $time - fire_ps));
  rises = bridge_rises;
  u_host.req_clear();
  u_host.req_write(REG_SPY_CONFIG, new_value);
  run_expect(ABSENT, "SPY_CONFIG write cut by the clock stop");
  if (u_host.result_sent_ps != fire_ps) host_error($sformatf("cut write sent at %0d ps, not %0d ps",
                                                             u_host.result_sent_ps, fire_ps));

  // BRIDGE LEVELS OF THE CUT WRITE
  // The stop outlasts the reply, so the last crossing edge so far is the one before the stop.
  if (crossing_index != stop_crossing - 1 || edge_time[crossing_index] + CROSSING_PS != stop_ps)
    host_error($sformatf("the crossing clock stopped at %0d ps after crossing %0d, the write was timed for %0d ps",
                         edge_time[crossing_index] + CROSSING_PS, crossing_index, stop_ps));
  lead = edge_time[crossing_index] + CROSSING_PS - bridge_rise_ps;
  span = bridge_fall_ps - bridge_rise_ps;
  if (bridge_rises != rises + 1) begin
    host_error($sformatf("%0d bridge requests for the cut write", bridge_rises - rises));
  end else begin
    $display("[%0t] crossing %0d: cut write raised its request %0d ps before the stop, ended after %0.1f clk_host cycles",
             $time, crossing_index, lead, host_cycles(span));
    if (lead <= 0) host_error($sformatf("the cut write raised its request %0d ps after the stop", -lead));
    if (acknowledge_rise_ps >= bridge_rise_ps) host_error("clk_sys acknowledged the write cut by the clock stop");
    if (span < 0 || host_cycles(span) < 252.0 || host_cycles(span) > 260.0)
      host_error($sformatf("bridge request of the cut write held for %0.1f clk_host cycles, not 256", host_cycles(span)));
  end

  // RESTART
  seen_held = 1'b0;
  deadline = $time + 600000000;
  do begin
    poll_trigger(held, code);
    if (held) seen_held = 1'b1;
  end while ((!seen_held || held || code != OK) && $time < deadline);
  if (!seen_held) host_error("CONTROLLER_STATUS never showed the trigger reset held after the stop");
  else if ($time >= deadline) host_error("the trigger path did not return within 600 us of the stop");

  // SETTING AFTER THE RETURN
  // The cut write may or may not have been executed.
  u_host.read_expect(REG_SPY_CONFIG, value, "spy configuration after the stop");
  if (value != old_value && value != new_value)
    host_error($sformatf("SPY_CONFIG reads %08x after the cut write, neither %08x nor %08x", value, old_value,
                         new_value));
  $display("[%0t] crossing %0d: SPY_CONFIG reads %08x after the return, the cut write was %0s", $time, crossing_index,
           value, (value == new_value) ? "executed" : "not executed");
  u_host.write_expect(REG_SPY_CONFIG, old_value ^ 32'h0000_0011, OK, "spy configuration after the stop");
  u_host.read_expect(REG_SPY_CONFIG, value, "spy configuration after the stop");
  if (value != (old_value ^ 32'h0000_0011)) host_error($sformatf("SPY_CONFIG reads %08x after a write of %08x", value,
                                                                 old_value ^ 32'h0000_0011));
  u_host.write_expect(REG_SPY_CONFIG, old_value, OK, "spy configuration restored");
endtask

// CONTROLLER COUNTERS
// Each crossing-clock stop is one clock loss and one trigger reset, however many PLL
// attempts its restart takes, and each TRIGGER_RESET command is one more trigger reset.
task automatic host_controller_counts();
  logic [31:0] status;
  bit latched;
  take_snapshot(latched);
  if (!latched) return;
  u_host.req_clear();
  u_host.req_read(REG_CONTROLLER_STATUS);
  u_host.req_read(REG_CLOCK_LOSS_COUNT);
  u_host.req_read(REG_TRIGGER_RESET_COUNT);
  run_expect(OK, "controller counters");
  if (u_host.result_count != 3) return;
  status = u_host.result_data[0][0];
  if ((status & 32'h0000_037F) != 32'h0000_032F) host_error($sformatf("CONTROLLER_STATUS reads %08x", status));
  count_between("CLOCK_LOSS_COUNT", 1, stops_done, stops_done);
  count_between("TRIGGER_RESET_COUNT", 2, stops_done + trigger_resets, stops_done + trigger_resets);
  $display("[%0t] crossing %0d: CONTROLLER_STATUS %08x, CLOCK_LOSS_COUNT %0d, TRIGGER_RESET_COUNT %0d", $time,
           crossing_index, status, u_host.result_data[1][0], u_host.result_data[2][0]);
endtask

// LEVELS DURING A TRIGGER RESET
// A spy run and a trace run are acknowledged when the trigger reset comes, from a TRIGGER_RESET
// command (cause 0) or from a crossing-clock stop at stop_crossing (cause 1). The levels that
// clk_host takes from clk_sys are read twice while clk_sys is held, at the given times after
// the reset asserts. A lock time in input periods, when given, replaces the shortened one of the
// trigger PLL model for the restart, so that clk_sys stays held through both reads as it does
// behind a real PLL, which takes milliseconds.
int     trigger_asserts = 0;
longint trigger_assert_ps = -1;
longint sys_restart_ps = -1;                    // first clk_sys edge after the last assertion

always @(posedge dut.rst_sys) begin
  trigger_asserts++;
  trigger_assert_ps = $time;
  sys_restart_ps = -1;
end

// clk_sys may finish the edge under way when the reset asserts, so edges in the first 100 ns
// do not count.
always @(posedge dut.clk_sys)
  if (trigger_assert_ps >= 0 && sys_restart_ps < 0 && $time > trigger_assert_ps + 100000) sys_restart_ps = $time;

task automatic check_held_levels(input string when, input bit trace_first, input logic [31:0] phase_before,
                                 input int stop_crossing);
  logic [31:0] value;
  bit answered;
  int spy_at, trace_at;
  string memory;
  u_host.req_clear();
  u_host.req_read(REG_CONTROLLER_STATUS);
  u_host.req_read(REG_PHASE_MEASURED);
  u_host.req_read(REG_SPY_RUN);
  u_host.req_read(REG_SPY_RUN_STATUS);
  u_host.req_read(REG_TRACE_RUN);
  u_host.req_read(REG_TRACE_RUN_STATUS);
  spy_at = trace_first ? 7 : 6;
  trace_at = trace_first ? 6 : 7;
  if (trace_first) u_host.req_fifo(REG_TRACE_READ_DATA, 1);
  u_host.req_read(REG_SPY);
  if (!trace_first) u_host.req_fifo(REG_TRACE_READ_DATA, 1);
  u_host.req_run(answered);
  if (!answered) return;
  $display("[%0t] crossing %0d: %s, %0d ns after the trigger reset asserted", $time, crossing_index, when,
           (u_host.result_reply_ps - trigger_assert_ps) / 1000);

  // CLK_SYS STILL HELD
  if (sys_restart_ps >= 0 && sys_restart_ps <= u_host.result_reply_ps)
    host_error($sformatf("%s: clk_sys ran again %0d ns after the trigger reset asserted, before the reply",
                         when, (sys_restart_ps - trigger_assert_ps) / 1000));
  if (stop_crossing > 0 && crossing_index != stop_crossing - 1)
    host_error($sformatf("%s: reply at crossing %0d, the crossing clock was to stay away after %0d", when,
                         crossing_index, stop_crossing - 1));
  if (u_host.result_count < 6) begin
    host_error($sformatf("%s: %0d of 8 operations executed", when, u_host.result_count));
    return;
  end

  // CONTROLLER
  // Bits 5, 8 and 9 are live, and measurement valid is cleared by the trigger reset.
  value = u_host.result_data[0][0];
  if (!value[4]) host_error($sformatf("%s: CONTROLLER_STATUS reads %08x without the trigger reset held", when, value));
  if ((value & 32'h0000_0320) != 0)
    host_error($sformatf("%s: CONTROLLER_STATUS reads %08x, phase check passed, timing valid or trigger path valid set",
                         when, value));
  value = u_host.result_data[1][0];
  if (value[17]) host_error($sformatf("%s: PHASE_MEASURED reads %08x with measurement valid set", when, value));
  if (value[16:0] != phase_before[16:0])
    host_error($sformatf("%s: PHASE_MEASURED reads %08x, before the reset %08x", when, value, phase_before));

  // RUNS
  // The trigger reset ends both runs, so each request is cleared and its status is idle and
  // ended by a trigger reset.
  if (u_host.result_data[2][0] != 32'h0) host_error($sformatf("%s: SPY_RUN reads %08x", when, u_host.result_data[2][0]));
  if (u_host.result_data[3][0] != 32'h5)
    host_error($sformatf("%s: SPY_RUN_STATUS reads %08x, expected 5", when, u_host.result_data[3][0]));
  if (u_host.result_data[4][0] != 32'h0)
    host_error($sformatf("%s: TRACE_RUN reads %08x", when, u_host.result_data[4][0]));
  if (u_host.result_data[5][0] != 32'h5)
    host_error($sformatf("%s: TRACE_RUN_STATUS reads %08x, expected 5", when, u_host.result_data[5][0]));

  // MEMORIES
  // Both are on clk_host and answer once their run status is idle.
  for (int i = 6; i < 8; i++) begin
    memory = (i == spy_at) ? "spy entry" : "TRACE_READ_DATA";
    if (i >= u_host.result_count) host_error($sformatf("%s: %s read not executed", when, memory));
    else if (u_host.result_codes[i] != OK)
      host_error($sformatf("%s: %s read ended with code %0d", when, memory, u_host.result_codes[i]));
  end
  if (u_host.result_count > trace_at && u_host.result_codes[trace_at] == OK)
    pointer_expected = pointer_advance(pointer_expected, 1);
endtask

task automatic host_reset_levels(input int cause, input int stop_crossing, input longint first_ns,
                                 input longint second_ns, input int lock_cycles);
  logic [31:0] value, phase_before;
  longint deadline, assert_ps;
  bit acknowledged, held, seen_held;
  int asserts, code, shortened;
  string name;
  name = (cause == 0) ? "TRIGGER_RESET command" : "crossing-clock stop";
  shortened = 0;
`ifdef GATE_NETLIST
  if (lock_cycles > 0) begin
    host_error("the trigger PLL lock time is not set on a netlist");
    return;
  end
`endif

  // BEFORE THE RESET
  u_host.read_expect(REG_CONTROLLER_STATUS, value, "controller status");
  if ((value & 32'h0000_037F) != 32'h0000_032F) host_error($sformatf("CONTROLLER_STATUS reads %08x before the runs", value));
  u_host.read_expect(REG_PHASE_MEASURED, phase_before, "measured phase");
  if (!phase_before[17]) host_error($sformatf("PHASE_MEASURED reads %08x before the runs", phase_before));

  // RUNS
  // The trace run has no trigger condition, because state 0 is the last one and its mask is empty.
  u_host.req_clear();
  u_host.req_write(REG_SPY_CONFIG, {12'h0, 4'h0, 4'h0, 12'(ORBIT - 2)});
  u_host.req_write(REG_TRACE + 32'h0C0, 32'h0);
  u_host.req_write(REG_TRACE + 32'h0D0, 32'h0);
  u_host.req_write(REG_SPY_RUN, 32'h1);
  u_host.req_write(REG_TRACE_RUN, 32'h1);
  run_expect(OK, "spy and trace run requests");
  acknowledged = 1'b0;
  for (int poll = 0; poll < 8 && !acknowledged; poll++) begin
    u_host.req_clear();
    u_host.req_read(REG_SPY_RUN_STATUS);
    u_host.req_read(REG_TRACE_RUN_STATUS);
    run_expect(OK, "run status");
    acknowledged = u_host.result_count == 2 && u_host.result_data[0][0] == 32'h2 && u_host.result_data[1][0] == 32'h2;
  end
  if (!acknowledged) begin
    host_error("spy and trace runs not both acknowledged after 8 polls");
    return;
  end
  $display("[%0t] crossing %0d: spy and trace runs acknowledged, waiting for the %s", $time, crossing_index, name);

  // RESET
`ifndef GATE_NETLIST
  if (lock_cycles > 0) begin
    shortened = dut.u_clocking.u_trigger_pll.lock_cycles;
    dut.u_clocking.u_trigger_pll.lock_cycles = lock_cycles;
  end
`endif
  asserts = trigger_asserts;
  if (cause == 0) begin
    trigger_resets++;
    u_host.write_expect(REG_TRIGGER_RESET, 32'h1, OK, "trigger reset command");
    deadline = $time + 10000000;
  end else begin
    if (crossing_index >= stop_crossing) host_error($sformatf("runs acknowledged at crossing %0d, after the stop at %0d",
                                                              crossing_index, stop_crossing));
    deadline = $time + longint'(stop_crossing - crossing_index + 40) * CROSSING_PS;
  end
  while (trigger_asserts == asserts && $time < deadline) #(20000);
  if (trigger_asserts == asserts) begin
    host_error($sformatf("no trigger reset after the %s", name));
    return;
  end
  assert_ps = trigger_assert_ps;
  $display("[%0t] crossing %0d: trigger reset asserted after the %s", assert_ps, crossing_index, name);

  // LEVELS WHILE CLK_SYS IS HELD
  if ($time >= assert_ps + first_ns * 1000) host_error("first check of the levels comes late");
  else #(assert_ps + first_ns * 1000 - $time);
  check_held_levels("first check during the trigger reset", 1'b0, phase_before, cause == 0 ? 0 : stop_crossing);
  if ($time >= assert_ps + second_ns * 1000) host_error("second check of the levels comes late");
  else #(assert_ps + second_ns * 1000 - $time);
  check_held_levels("second check during the trigger reset", 1'b1, phase_before, cause == 0 ? 0 : stop_crossing);

  // RETURN
  seen_held = 1'b0;
  deadline = $time + 600000000;
  do begin
    poll_trigger(held, code);
    if (held) seen_held = 1'b1;
  end while ((!seen_held || held || code != OK) && $time < deadline);
  if ($time >= deadline) host_error($sformatf("the trigger path did not return within 600 us of the %s", name));
`ifndef GATE_NETLIST
  if (shortened > 0) dut.u_clocking.u_trigger_pll.lock_cycles = shortened;
`endif
  u_host.req_clear();
  u_host.req_read(REG_SPY_RUN_STATUS);
  u_host.req_read(REG_TRACE_RUN_STATUS);
  run_expect(OK, "run status after the return");
  if (u_host.result_count == 2 && (u_host.result_data[0][0] != 32'h5 || u_host.result_data[1][0] != 32'h5))
    host_error($sformatf("SPY_RUN_STATUS and TRACE_RUN_STATUS read %08x and %08x after the return, expected 5",
                         u_host.result_data[0][0], u_host.result_data[1][0]));
  read_pointer(pointer_expected);
endtask

task automatic host_phase_expected(input int position_ps);
  logic [31:0] value;
  u_host.write_expect(REG_PHASE_EXPECTED, {4'h0, 12'd400, 1'b0, 15'(position_ps)}, OK, "expected phase");
  u_host.read_expect(REG_PHASE_EXPECTED, value, "expected phase");
  if (value != {4'h0, 12'd400, 1'b0, 15'(position_ps)}) host_error($sformatf("PHASE_EXPECTED reads %08x", value));
  $display("[%0t] crossing %0d: PHASE_EXPECTED %0d ps", $time, crossing_index, position_ps);
endtask

// SEQUENCER
task automatic run_host_command(input int code, input longint a [5]);
  bit answered;
  host_commands++;
  case (code)
    HOST_START:           host_start();
    HOST_POWER_ON:        host_power_on(int'(a[0]));
    HOST_TRIGGER_RESET:   host_trigger_reset(a[0] != 0, int'(a[1]) - 1);
    HOST_POLL:            host_poll(int'(a[0]), int'(a[1]));
    HOST_WEIGHT_LOAD:     host_weight_load(int'(a[0]), int'(a[1]), int'(a[2]));
    HOST_WEIGHT_WRITE:    host_weight_write(int'(a[0]), int'(a[1]));
    HOST_BANK_SWAP:       host_bank_swap(int'(a[0]), int'(a[1]), int'(a[2]), int'(a[3]));
    HOST_BANK_WAIT:       host_bank_wait(int'(a[0]), int'(a[1]));
    HOST_BANK_HOST_RESET: host_bank_host_reset(int'(a[0]), int'(a[1]));
    HOST_READOUT:         host_readout(int'(a[0]), a[1] != 0);
    HOST_READOUT_OFF:     u_host.write_expect(REG_READOUT_CONTROL, 32'h0, OK, "readout disable");
    HOST_SENDER:          u_host.write_expect(REG_SENDER_CONTROL, 32'(a[0]), OK, "sender control");
    HOST_LINK_DOWN:       host_link_down(int'(a[0]));
    HOST_TRANSPORT:       host_transport();
    HOST_RXC_STOP:        host_rxc_stop(int'(a[0]), int'(a[1]));
    HOST_RX_RESET:        host_rx_reset(int'(a[0]));
    HOST_HOST_RESET:      host_host_reset(int'(a[0]));
    HOST_SPY_LOAD:        host_spy_load(int'(a[0]), int'(a[1]));
    HOST_SPY:             host_spy(int'(a[0]), int'(a[1]), int'(a[2]), int'(a[3]), int'(a[4] & 16'hFFFF),
                                   int'(a[4] >> 16));
    HOST_TRACE:           host_trace(int'(a[0]), int'(a[1]), int'(a[2]), int'(a[3]), int'(a[4]));
    HOST_PPM:             begin
                            u_host.u_phy.rx_ppm = real'(a[0]) / 1000.0;
                            $display("[%0t] crossing %0d: RXC offset %0.3f ppm", $time, crossing_index,
                                     u_host.u_phy.rx_ppm);
                          end
    HOST_MDIO:            host_mdio();
    HOST_PING:            u_host.ping(int'(a[0]), answered);
    HOST_ACCOUNT:         host_account();
    HOST_ACCESS_IN_FLIGHT: host_access_in_flight(int'(a[0]));
    HOST_CONTROLLER_COUNTS: host_controller_counts();
    HOST_BANK_SWAP_WRITE: host_bank_swap_write(int'(a[0]), int'(a[1]), int'(a[2]), int'(a[3]));
    HOST_RESET_LEVELS:    host_reset_levels(int'(a[0]), int'(a[1]), a[2], a[3], int'(a[4]));
    HOST_PHASE_EXPECTED:  host_phase_expected(int'(a[0]));
    default:              $fatal(1, "unknown host command %0d", code);
  endcase
endtask

initial begin : host_sequencer
  int code, at, deadline, started;
  longint a [5];
  wait (plan_dir != "");
  #(1000);
  for (int row = 0; row < MAX_HOST_ROWS; row++) begin
    code = int'(host_rows[HOST_ROW_WORDS * row + 1]);
    if (code == 0) break;
    at = int'(host_rows[HOST_ROW_WORDS * row]);
    for (int i = 0; i < 5; i++) a[i] = longint'(host_rows[HOST_ROW_WORDS * row + 2 + i]);
    deadline = int'(host_rows[HOST_ROW_WORDS * row + 7]);
    wait (crossing_index >= at);
    started = crossing_index;
    if (u_host.unit_silent) begin
      host_error($sformatf("host command %0d and the ones after it skipped, because the unit stopped answering", code));
      break;
    end
    $display("[%0t] crossing %0d: host command %0d planned for crossing %0d starts", $time, crossing_index, code, at);
    run_host_command(code, a);
    $display("[%0t] crossing %0d: host command %0d ends after %0d crossings", $time, crossing_index, code,
             crossing_index - started);
    if (deadline > 0 && crossing_index > deadline)
      host_error($sformatf("host command %0d from crossing %0d ended at crossing %0d, after its limit %0d", code,
                           started, crossing_index, deadline));
  end
  host_done = 1'b1;
end

// REPORT
task automatic host_report();
  u_host.report();
  $display("host commands %0d, trigger polls %0d, accepts %0d counted %0d, records %0d (full %0d truncated %0d gap %0d) with data checked %0d",
           host_commands, polls, accepts.size(), accepts_counted, records_seen, records_full, records_truncated,
           records_gap, record_data_checked);
  $display("withdraw attempts %0d, host resets seen %0d", withdraw_attempts, host_resets_seen);
  $display("trigger PLL resets after power-on %0d, lock time-outs %0d (planned %0d)", pll_resets, lock_timeouts,
           int'(pll_faults[0]));
endtask

function automatic int host_final_failures();
  int failures;
  pll_final_check();
  failures = host_failures + u_host.final_errors() + pll_failures;
  if (!host_done) begin
    $display("ERROR the run ended before the host finished its commands");
    failures++;
  end
  return failures;
endfunction
