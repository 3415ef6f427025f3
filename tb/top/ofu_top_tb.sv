// Self-checking top-level testbench that replays a plan written by plan.py.
`timescale 1ps/1ps

module ofu_top_tb;
  import ofu_tb_net_pkg::*;

  parameter int    ORBIT             = 60;
  parameter        INIT_DIR          = "";
  parameter        BARREL_TABLE_FILE = "";
  parameter        ENDCAP_TABLE_FILE = "";

  localparam int     MAX_CROSSINGS = 1 << 18;
  localparam int     MAX_FRAMES    = 1 << 22;   // a step of the full R9 sweep needs 2.9 million
  localparam int     MAX_EVENTS    = 4096;
  localparam int     MAX_GROUPS    = 1024;
  localparam int     RING          = 64;
  localparam longint CROSSING_PS   = 25000;
  localparam real    UNIT_PS       = 25000.0 / 12.0;
  localparam logic [11:0] SYNC_WORD = 12'hF34;

  // CLASSES AND KINDS
  localparam int IGNORE = 0, EXACT = 1, TRANSITION = 2, OUTAGE = 3;
  localparam int DATA = 0, ZERO = 1, SYNC = 2;
  localparam int EVENT_END = 0, CLOCK_STOP = 2, CLOCK_STOP_OPTIONAL = 3,
                 REFERENCE_SKEW = 4, EXPECT_LOCKED = 5;

  // PINS
  logic [27:0] link_in;
  wire  [11:0] out_link;
  logic        crossing_clk = 1'b0;
  logic        crossing_ref = 1'b0;
  logic        bc_reset     = 1'b0;
  logic        ev_reset     = 1'b0;
  logic        l1_accept    = 1'b0;
  logic        osc_clk      = 1'b0;
  wire         rgmii_rxc;
  wire         rgmii_rx_ctl;
  wire  [3:0]  rgmii_rxd;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         mdc;
  wire         mdio;
  wire         phy_reset_n;

  // A synthesized netlist has its parameters built in.
  ofu_top
`ifndef GATE_NETLIST
  #(
    .ORBIT             (ORBIT),
    .INIT_DIR          (INIT_DIR),
    .BARREL_TABLE_FILE (BARREL_TABLE_FILE),
    .ENDCAP_TABLE_FILE (ENDCAP_TABLE_FILE)
  )
`endif
  dut (
    .link_in      (link_in),
    .out_link     (out_link),
    .crossing_clk (crossing_clk),
    .crossing_ref (crossing_ref),
    .bc_reset     (bc_reset),
    .ev_reset     (ev_reset),
    .l1_accept    (l1_accept),
    .osc_clk      (osc_clk),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n)
  );

  // HOST
  pullup (mdio);

  ofu_tb_host u_host (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n)
  );

  // PLAN
  string       plan_dir = "";
  logic [63:0] settings  [32];
  logic [63:0] lanes     [28 * 4];
  logic [63:0] events    [MAX_EVENTS * 4];
  logic [63:0] counts    [8];
  logic [95:0] sender    [MAX_CROSSINGS * 4];
  logic [2:0]  timing    [MAX_CROSSINGS];
  logic [47:0] expect_index  [MAX_CROSSINGS];
  logic [151:0] expect_frame [MAX_FRAMES];

  int     crossings;
  longint input_nominal_ps;
  longint timing_output_ps;
  longint reference_skew_ps;
  longint reference_jitter_ps;
  longint oscillator_ps;
  longint latency_ps;
  longint latency_tolerance_ps;
  longint phase_tolerance_ps;
  int     window_bits;
  int     count_check;
  int     divided_phase_starts;         // 1 requires divided-phase checks after starts on both CLKDIVF edges
  int     sender_lead;                  // 1 sends a negative nominal phase from the previous edge
  longint edge_time [MAX_CROSSINGS];

  task automatic load(input string name, output int handle);
    handle = $fopen({plan_dir, "/", name}, "r");
    if (handle == 0) $fatal(1, "missing plan file %s/%s", plan_dir, name);
    $fclose(handle);
  endtask

  initial begin : read_plan
    int handle;
    if (!$value$plusargs("plan=%s", plan_dir)) $fatal(1, "no +plan=DIR given");
    load("settings.hex", handle);
    load("lanes.hex", handle);
    load("events.hex", handle);
    load("counts.hex", handle);
    load("sender.hex", handle);
    load("timing.hex", handle);
    load("expect_index.hex", handle);
    load("expect_frames.hex", handle);
    for (int i = 0; i < 32; i++) settings[i] = '1;
    $readmemh({plan_dir, "/settings.hex"}, settings);
    $readmemh({plan_dir, "/lanes.hex"}, lanes);
    $readmemh({plan_dir, "/events.hex"}, events);
    $readmemh({plan_dir, "/counts.hex"}, counts);
    $readmemh({plan_dir, "/sender.hex"}, sender);
    $readmemh({plan_dir, "/timing.hex"}, timing);
    $readmemh({plan_dir, "/expect_index.hex"}, expect_index);
    $readmemh({plan_dir, "/expect_frames.hex"}, expect_frame);
    crossings            = int'(settings[0]);
    input_nominal_ps     = longint'(settings[3]);
    timing_output_ps     = longint'(settings[4]);
    reference_skew_ps    = longint'(settings[5]);
    oscillator_ps        = longint'(settings[6]);
    latency_ps           = longint'(settings[7]);
    latency_tolerance_ps = longint'(settings[8]);
    phase_tolerance_ps   = longint'(settings[9]);
    window_bits          = int'(settings[10]);
    count_check          = int'(settings[11]);
    reference_jitter_ps  = longint'(settings[12]);
    divided_phase_starts = int'(settings[13]);
    sender_lead          = (input_nominal_ps < 0) ? 1 : 0;
    if (input_nominal_ps < -CROSSING_PS) $fatal(1, "nominal input phase before the previous crossing");
    if (settings[13] === '1 || settings[14] !== '1)
      $fatal(1, "settings.hex of %s does not have 14 entries", plan_dir);
    if (int'(settings[1]) != ORBIT)
      $fatal(1, "plan orbit %0d differs from the ORBIT parameter %0d", int'(settings[1]), ORBIT);
    if (crossings > MAX_CROSSINGS) $fatal(1, "plan longer than %0d crossings", MAX_CROSSINGS);
  end

  // FREE-RUNNING CLOCKS
  initial begin : oscillator
    #1;
    forever begin
      #(oscillator_ps / 2) osc_clk = 1'b1;
      #(oscillator_ps - oscillator_ps / 2) osc_clk = 1'b0;
    end
  end

  // CROSSING REFERENCE
  // The reference pair is the crossing clock behind a board skew, which only changes
  // while the clock is stopped.
  task automatic delay_reference(input logic value, input longint skew);
    if (reference_jitter_ps > 0)
      skew += longint'($urandom_range(0, 32'(reference_jitter_ps))) - reference_jitter_ps / 2;
    #((skew < 0) ? 0 : skew);
    crossing_ref = value;
  endtask


  // SENDERS
  logic [27:0][11:0] lane_word;
  logic [27:0][1:0]  lane_mode;
  longint            lane_start [28];

  for (genvar lane = 0; lane < 28; lane++) begin : sender_lane
    ofu_tb_lane_sender serializer (
      .crossing_clk (crossing_clk),
      .word         (lane_word[lane]),
      .mode         (lane_mode[lane]),
      .start_ps     (lane_start[lane]),
      .pad          (link_in[lane])
    );
  end

  // Triangle drift of amplitude A and period P, A * 4 / P ps per crossing at most.
  function automatic longint drift(input int lane, input int c);
    longint amplitude, period, position;
    amplitude = longint'(lanes[4 * lane + 1]);
    period    = longint'(lanes[4 * lane + 2]);
    if (amplitude == 0 || period < 2) return 0;
    position = (longint'(c) + longint'(lanes[4 * lane + 3])) % period;
    if (2 * position < period) return -amplitude + 4 * amplitude * position / period;
    return 3 * amplitude - 4 * amplitude * position / period;
  endfunction

  task automatic prepare_senders(input int c);
    logic [95:0] entry;
    int frame_index;
    frame_index = c + sender_lead;
    for (int link = 0; link < 4; link++) begin
      entry = (frame_index < crossings) ? sender[4 * frame_index + link] : {8'd0, 2'd1, 86'd0};
      for (int l = 0; l < 7; l++) begin
        lane_mode[7 * link + l]  = entry[87:86];
        lane_word[7 * link + l]  = (entry[87:86] == 2'd1) ? SYNC_WORD : entry[12 * l +: 12];
        lane_start[7 * link + l] = input_nominal_ps + sender_lead * CROSSING_PS
                                   + longint'(lanes[4 * (7 * link + l)])
                                   + drift(7 * link + l, frame_index)
                                   + (longint'(entry[95:88]) * CROSSING_PS + 6) / 12;
      end
    end
  endtask

  function automatic longint input_time(input int n);
    return edge_time[n - sender_lead] + sender_lead * CROSSING_PS + input_nominal_ps;
  endfunction

  // TIMING INPUTS
  task automatic drive_timing(input logic [2:0] value, input longint delay);
    #(delay);
    {l1_accept, ev_reset, bc_reset} = value;
  endtask

  // CROSSING CLOCK AND EVENTS
  int     crossing_index = -1;
  int     event_next = 0;
  int     group_restarts [MAX_GROUPS];
  int     group_starts   [MAX_GROUPS][2];
  int     start_edge_choice = 0;
  int     stops_done = 0;
  int     stops_skipped = 0;
  int     trigger_resets = 0;
  int     lock_failures = 0;
  bit     run_done = 1'b0;

  task automatic handle_events(input int c);
    int kind, group;
    longint first;
    while (int'(events[4 * event_next]) == c && events[4 * event_next + 1] != 0) begin
      kind  = int'(events[4 * event_next + 1]);
      first = longint'(events[4 * event_next + 2]);
      group = int'(events[4 * event_next + 3]);
      event_next++;
      case (kind)
        EXPECT_LOCKED: begin
          if (!dut.link_locked[first]) begin
            lock_failures++;
            $display("ERROR crossing %0d: link %0d is not locked at the end of its step", c, first);
          end
        end
        REFERENCE_SKEW: begin
          reference_skew_ps = first;
          $display("[%0t] crossing %0d: reference skew %0d ps", $time, c, first);
        end
        CLOCK_STOP, CLOCK_STOP_OPTIONAL: begin
          if (kind == CLOCK_STOP_OPTIONAL && group_starts[group][0] > 0 && group_starts[group][1] > 0) begin
            stops_skipped++;
          end else begin
            // Alternate the CLKDIVF start edge so that both start phases are covered.
`ifndef GATE_NETLIST
            dut.u_clocking.u_clkdiv_left.start_edge = start_edge_choice;
`endif
            start_edge_choice = 1 - start_edge_choice;
            stops_done++;
            $display("[%0t] crossing %0d: crossing clock stopped for %0d ps", $time, c, first);
            #(first);
          end
        end
        default: $fatal(1, "unknown event kind %0d at crossing %0d", kind, c);
      endcase
    end
  endtask

  initial begin : crossing_source
    logic [2:0] timing_value;
    bit         injected_now;
    for (int i = 0; i < MAX_GROUPS; i++) begin
      group_restarts[i] = 0;
      group_starts[i][0] = 0;
      group_starts[i][1] = 0;
    end
    #(CROSSING_PS);
    for (int c = 0; c < crossings; c++) begin
      handle_events(c);
      if (c % 2000 == 0) $display("[%0t] crossing %0d", $time, c);
      prepare_senders(c);
      crossing_index = c;
      edge_time[c] = $time;
      crossing_clk = 1'b1;
      // Task arguments of the forked processes are taken at the next delay.
      injected_now = inject_accept;
      timing_value = timing[c] | {injected_now, 2'b00};
      fork
        delay_reference(1'b1, reference_skew_ps);
        drive_timing(timing_value, timing_output_ps);
        note_timing(c, timing_value, injected_now);
      join_none
      #(CROSSING_PS / 2);
      if (injected_now) inject_accept = 1'b0;
      crossing_clk = 1'b0;
      fork
        delay_reference(1'b0, reference_skew_ps);
      join_none
      #(CROSSING_PS - CROSSING_PS / 2);
    end
    run_done = 1'b1;
  end

  // OUTPUT BIT PHASE
  // The phase of every output transition within the bit is measured from the crossing
  // edges. The first transition of a checked crossing fixes it.
  bit     phase_known = 1'b0;
  longint phase_twelfths;               // ps times 12, 0 to 24999
  longint phase_ps;
  int     phase_errors = 0;
  longint phase_worst = 0;
  int     start_bit;                    // nominal start bit of a frame within its slot

  function automatic int class_of(input int n);
    if (n < 0 || n >= crossings) return IGNORE;
    return int'(expect_index[n][33:32]);
  endfunction

  always @(out_link) begin
    longint position, difference;
    int m;
    m = crossing_index;
    if (m >= 0) begin
      position = (($time - edge_time[m]) * 12) % 25000;
      if (!phase_known && class_of(m - 16) != IGNORE) begin
        phase_known    = 1'b1;
        phase_twelfths = position;
        phase_ps       = position / 12;
        start_bit      = $rtoi((real'(input_nominal_ps) - real'(phase_ps)) / UNIT_PS + 100.5) - 100;
        $display("[%0t] output bit phase %0d ps after the crossing edge, frames start at bit %0d of a slot",
                 $time, phase_ps, start_bit);
      end else if (phase_known && class_of(m - 16) == EXACT && class_of(m - 17) == EXACT) begin
        difference = position - phase_twelfths;
        if (difference > 12500) difference -= 25000;
        if (difference < -12500) difference += 25000;
        if (difference < 0) difference = -difference;
        if (difference / 12 > phase_worst) phase_worst = difference / 12;
        if (difference / 12 > phase_tolerance_ps) begin
          phase_errors++;
          if (phase_errors <= 5)
            $display("ERROR [%0t] output transition %0d ps off the bit grid in crossing %0d",
                     $time, difference / 12, m);
        end
      end
    end
  end

  // OUTPUT SAMPLING
  logic [11:0] out_ring [RING][12];

  task automatic sample_slot(input int m);
    longint offset, at;
    offset = 0;
    for (int b = 0; b < 12; b++) begin
      at = phase_ps + (longint'(2 * b + 1) * CROSSING_PS + 12) / 24;
      #(at - offset);
      offset = at;
      for (int l = 0; l < 12; l++) out_ring[m % RING][l][11 - b] = out_link[l];
    end
  endtask

  always @(posedge crossing_clk) begin
    fork
      sample_slot(crossing_index);
    join_none
  end

  function automatic logic [143:0] frame_at(input int position);
    logic [143:0] value;
    int slot, offset;
    for (int b = 0; b < 12; b++) begin
      slot   = (position + b) / 12;
      offset = (position + b) % 12;
      for (int l = 0; l < 12; l++) value[12 * l + 11 - b] = out_ring[slot % RING][l][11 - offset];
    end
    return value;
  endfunction

  // Index of the matching expected frame of crossing n, or -1.
  function automatic int find_expected(input int n, input logic [143:0] value);
    int first, count;
    first = int'(expect_index[n][23:0]);
    count = int'(expect_index[n][31:24]);
    for (int a = 0; a < count; a++)
      if (expect_frame[first + a][143:0] == value) return first + a;
    return -1;
  endfunction

  // Before a bunch-counter reset the tick phase is free, so the sync words may
  // sit at any bit position of the slot.
  function automatic bit sync_rotation(input logic [143:0] value);
    logic [23:0] doubled;
    doubled = {SYNC_WORD, SYNC_WORD};
    for (int l = 1; l < 12; l++) if (value[12 * l +: 12] != value[11:0]) return 1'b0;
    for (int r = 0; r < 12; r++) if (doubled[r +: 12] == value[11:0]) return 1'b1;
    return 1'b0;
  endfunction

  // While the trigger reset is held the output pins are low, and while the edge
  // clocks are stopped they keep a static level.
  function automatic bit silent(input logic [143:0] value);
    for (int l = 0; l < 12; l++)
      if (value[12 * l +: 12] != 12'h000 && value[12 * l +: 12] != 12'hFFF) return 1'b0;
    return 1'b1;
  endfunction

  // FRAME CHECK
  int     checked [4];
  int     matched [4];
  int     mismatches = 0;
  int     silent_frames = 0;
  int     class_mismatches [4];
  int     latency_errors = 0;
  int     frames_data = 0, frames_zero = 0, frames_sync = 0, frames_silent = 0, outage_cut = 0;
  int     masked_seen [4];
  real    latency_min = 1.0e12, latency_max = -1.0e12;
  real    group_latency [MAX_GROUPS];
  bit     group_seen [MAX_GROUPS];
  int     group_frames [MAX_GROUPS];
  int     group_offset [MAX_GROUPS];

  task automatic report_mismatch(input int n, input int kind, input logic [143:0] value);
    int first, found, position;
    mismatches++;
    class_mismatches[kind]++;
    if (class_mismatches[kind] > 6) return;
    first = int'(expect_index[n][23:0]);
    $display("ERROR crossing %0d class %0d: output frame %036h", n, kind, value);
    if (int'(expect_index[n][31:24]) > 0)
      $display("      expected (%0d alternatives) %036h", int'(expect_index[n][31:24]),
               expect_frame[first][143:0]);
    for (int d = -window_bits; d <= window_bits; d++) begin
      position = 12 * (n + 16) + start_bit + group_offset[int'(expect_index[n][47:36])] + d;
      if (d != 0 && position >= 0) begin
        found = find_expected(n, frame_at(position));
        if (found >= 0)
          $display("      expected frame found %0d bits away, latency %0.2f ticks", d,
                   48.0 + real'(group_offset[int'(expect_index[n][47:36])] + d) / 4.0);
      end
    end
  endtask

  task automatic check_frame(input int n);
    int kind, found, position, group;
    logic [143:0] value;
    real latency;
    kind = class_of(n);
    if (kind == IGNORE) return;
    if (!phase_known) begin
      checked[kind]++;
      if (kind != OUTAGE) begin
        silent_frames++;
        if (silent_frames <= 3) $display("ERROR crossing %0d: no output transition seen yet", n);
      end
      return;
    end
    // A timing group that is free of the 48-tick rule takes its bit offset from its
    // first matching exact frame and keeps it.
    group = int'(expect_index[n][47:36]);
    position = 12 * (n + 16) + start_bit + group_offset[group];
    value = frame_at(position);
    found = find_expected(n, value);
    if (found < 0 && kind != TRANSITION && !expect_index[n][35] && !group_seen[group]) begin
      for (int d = -window_bits; d <= window_bits && found < 0; d++) begin
        found = find_expected(n, frame_at(position + d));
        if (found >= 0 && int'(expect_frame[found][151:148]) == SYNC) found = -1;
        if (found >= 0) begin
          group_offset[group] = d;
          position += d;
          value = frame_at(position);
          $display("[%0t] crossing %0d: timing group %0d frames found %0d bits from nominal", $time, n,
                   group, d);
        end
      end
    end
    checked[kind]++;
    if (found < 0 && kind != EXACT && sync_rotation(value)) begin
      matched[kind]++;
      frames_sync++;
      return;
    end
    if (found < 0 && kind == OUTAGE && silent(value)) begin
      matched[kind]++;
      frames_silent++;
      return;
    end

    // A frame cut where the pins stop, go low, start or realign at the first bunch-counter
    // reset is none of these, and four of them are allowed for every outage.
    if (found < 0 && kind == OUTAGE) begin
      outage_cut++;
      if (outage_cut > 4 * (stops_done + trigger_resets)) report_mismatch(n, kind, value);
      return;
    end
    if (found < 0) begin
      report_mismatch(n, kind, value);
      return;
    end
    matched[kind]++;
    out_seen[n] = value;
    out_known[n] = 1'b1;
    case (int'(expect_frame[found][151:148]))
      DATA: frames_data++;
      ZERO: frames_zero++;
      default: frames_sync++;
    endcase
    for (int link = 0; link < 4; link++)
      if (!expect_frame[found][144 + link] && int'(expect_frame[found][151:148]) == DATA) masked_seen[link]++;
    if (int'(expect_frame[found][151:148]) == SYNC || kind != EXACT) return;

    // The check word ties the frame to its bunch, so its start time gives the latency.
    latency = real'(edge_time[position / 12]) + real'(phase_ps) + real'(position % 12) * UNIT_PS
              - real'(input_time(n));
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    group_frames[group]++;
    if (!group_seen[group]) begin
      group_seen[group] = 1'b1;
      group_latency[group] = latency;
      $display("[%0t] crossing %0d: latency %0.1f ps (%0.3f ticks), timing group %0d", $time, n,
               latency, latency * 3.0 / 25000.0, group);
    end else if (latency - group_latency[group] > real'(phase_tolerance_ps)
                 || group_latency[group] - latency > real'(phase_tolerance_ps)) begin
      latency_errors++;
      if (latency_errors <= 12)
        $display("ERROR crossing %0d: latency %0.1f ps differs from %0.1f ps of timing group %0d",
                 n, latency, group_latency[group], group);
    end
    if (expect_index[n][35] && (latency - real'(latency_ps) > real'(latency_tolerance_ps)
                                || real'(latency_ps) - latency > real'(latency_tolerance_ps))) begin
      latency_errors++;
      if (latency_errors <= 12)
        $display("ERROR crossing %0d: latency %0.1f ps, not %0d ps", n, latency, latency_ps);
    end
  endtask

  // A dump of the sampled output slots, for diagnosis with tb/top/slots.py.
  int dump_handle = 0;

  initial if ($test$plusargs("dump")) dump_handle = $fopen({plan_dir, "/out_slots.hex"}, "w");

  always @(posedge crossing_clk) begin
    logic [143:0] slot_bits;
    if (crossing_index >= 22 + sender_lead) check_frame(crossing_index - 22);
    if (dump_handle != 0 && crossing_index >= 2) begin
      for (int l = 0; l < 12; l++) slot_bits[12 * l +: 12] = out_ring[(crossing_index - 2) % RING][l];
      $fdisplay(dump_handle, "%0d %036h", crossing_index - 2, slot_bits);
    end
  end

  // INTERNAL PROBES
  `include "ofu_top_probes.svh"
  `include "ofu_top_host.svh"

  // RESULT
  initial begin : finish_run
    int failures;
    int host_failed;
    wait (run_done);
    #(CROSSING_PS);
    probe_report();
    host_report();
    for (int g = 0; g < MAX_GROUPS; g++)
      if (group_seen[g])
        $display("timing group %0d: %0d frames, latency %0.1f ps (%0.3f ticks)", g, group_frames[g],
                 group_latency[g], group_latency[g] * 3.0 / 25000.0);
    $display("crossings %0d, checked exact %0d transition %0d outage %0d, matched exact %0d transition %0d outage %0d",
             crossings, checked[EXACT], checked[TRANSITION], checked[OUTAGE], matched[EXACT],
             matched[TRANSITION], matched[OUTAGE]);
    $display("frames data %0d zero %0d sync %0d silent %0d cut %0d, link masked in matched data frames %0d %0d %0d %0d",
             frames_data, frames_zero, frames_sync, frames_silent, outage_cut, masked_seen[0], masked_seen[1], masked_seen[2],
             masked_seen[3]);
    $display("latency %0.1f to %0.1f ps, output phase %0d ps, worst transition offset %0d ps",
             latency_min, latency_max, phase_ps, phase_worst);
    $display("clock stops %0d (skipped %0d), trigger resets %0d, lock failures %0d", stops_done,
             stops_skipped, trigger_resets, lock_failures);
    host_failed = host_final_failures();
    failures = mismatches + silent_frames + lock_failures + latency_errors + phase_errors + probe_failures()
               + host_failed;
    if (checked[EXACT] == 0) begin
      $display("ERROR no exact frame was checked");
      failures++;
    end
    if (failures != 0) begin
      $display("FAIL: %0d mismatches, %0d frames without output, %0d latency errors, %0d phase errors, %0d probe failures, %0d host failures",
               mismatches, silent_frames, latency_errors, phase_errors, probe_failures(), host_failed);
      $fatal(1, "top-level testbench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
