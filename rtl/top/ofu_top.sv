// Top level of the overlap fusion unit.
module ofu_top
  import ofu_pkg::*;
#(
  parameter int    ORBIT                = 3564,
  parameter        INIT_DIR             = "",       // engine weight images
  parameter        BARREL_TABLE_FILE    = "",       // unpaired pt tables
  parameter        ENDCAP_TABLE_FILE    = "",
  parameter int    LOCK_TIMEOUT_CYCLES  = 2097152,
  parameter int    LOCK_STABLE_CYCLES   = 1024,
  parameter int    PHY_RESET_CYCLES     = 1500000,  // 12 ms of clk_host
  parameter logic [31:0] BUILD_COMMIT   = 32'h0000_0000,
  parameter logic        BUILD_MODIFIED = 1'b0
) (
  // LINKS
  input  logic [27:0] link_in,
  output logic [11:0] out_link,

  // CROSSING CLOCK AND TIMING
  input  logic        crossing_clk,
  input  logic        crossing_ref,
  input  logic        bc_reset,
  input  logic        ev_reset,
  input  logic        l1_accept,

  // HOST PORT
  input  logic        osc_clk,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n
);

  // The main path from the alignment read to the output link strobe, in ticks.
  localparam int READ_OFFSET     = 3;   // crossings
  localparam int LINK_READ_TICKS = 2;
  localparam int PATH_TICKS      = LINK_READ_TICKS + MATCH_LATENCY + ENGINE_LATENCY + SORT_LATENCY + MARGIN_TICKS;
  localparam int PATH_CROSSINGS  = PATH_TICKS / TICKS_PER_CROSSING;

  // CLOCKS
  logic clk_edge_left;
  logic clk_edge_right;
  logic clk_sys;
  logic clk_host;
  logic clk_host_90;
  logic clk_rx;
  logic trigger_locked;
  logic host_locked;
  logic pll_reset;
  logic eclk_stop;
  logic clkdiv_reset;
  logic clkdiv_align;

  ofu_clocking u_clocking (
    .crossing_clk   (crossing_clk),
    .osc_clk        (osc_clk),
    .pll_reset      (pll_reset),
    .eclk_stop      (eclk_stop),
    .clkdiv_reset   (clkdiv_reset),
    .clkdiv_align   (clkdiv_align),
    .clk_edge_left  (clk_edge_left),
    .clk_edge_right (clk_edge_right),
    .clk_sys        (clk_sys),
    .clk_host       (clk_host),
    .clk_host_90    (clk_host_90),
    .trigger_locked (trigger_locked),
    .host_locked    (host_locked)
  );

  assign clk_rx = rgmii_rxc;

  // CLOCK AND RESET CONTROL
  logic        rst_power;
  logic        rst_host;
  logic        host_reset_request;
  logic        trigger_reset_request;
  logic        heartbeat;
  logic        phase_done;
  logic        phase_lost;
  logic        phase_corrected;
  logic        phase_marginal;
  logic [13:0] phase_edge_ps;
  logic        trigger_reset;
  logic        trigger_reset_spy;
  logic        trigger_reset_trace;
  logic        trigger_reset_host;
  logic        measure_reset;
  logic        receive_reset;
  logic [2:0]  controller_state;
  logic        trigger_running;
  logic        host_pll_locked;
  logic        trigger_pll_locked;
  logic        clock_present;
  logic        heartbeat_present;
  logic        phase_passed;
  logic        phase_failed;
  logic        receive_clock_present;
  logic        receive_link_up;
  logic [31:0] clock_loss_count;
  logic [31:0] trigger_reset_count;
  logic [31:0] start_failure_count;
  logic [31:0] phase_correction_count;
  logic        rx_heartbeat;
  logic        rx_link_up;

  ofu_reset_control #(
    .LOCK_TIMEOUT_CYCLES (LOCK_TIMEOUT_CYCLES),
    .LOCK_STABLE_CYCLES  (LOCK_STABLE_CYCLES)
  ) u_reset_control (
    .clk_host               (clk_host),
    .host_locked            (host_locked),
    .trigger_locked         (trigger_locked),
    .heartbeat              (heartbeat),
    .phase_done             (phase_done),
    .phase_lost             (phase_lost),
    .phase_corrected        (phase_corrected),
    .rx_heartbeat           (rx_heartbeat),
    .rx_link_up             (rx_link_up),
    .host_reset_request     (host_reset_request),
    .trigger_reset_request  (trigger_reset_request),
    .rst_power              (rst_power),
    .rst_host               (rst_host),
    .trigger_reset          (trigger_reset),
    .trigger_reset_spy      (trigger_reset_spy),
    .trigger_reset_trace    (trigger_reset_trace),
    .trigger_reset_host     (trigger_reset_host),
    .measure_reset          (measure_reset),
    .receive_reset          (receive_reset),
    .pll_reset              (pll_reset),
    .eclk_stop              (eclk_stop),
    .clkdiv_reset           (clkdiv_reset),
    .state                  (controller_state),
    .trigger_running        (trigger_running),
    .host_pll_locked        (host_pll_locked),
    .trigger_pll_locked     (trigger_pll_locked),
    .clock_present          (clock_present),
    .heartbeat_present      (heartbeat_present),
    .phase_passed           (phase_passed),
    .phase_failed           (phase_failed),
    .receive_clock_present  (receive_clock_present),
    .receive_link_up        (receive_link_up),
    .clock_loss_count       (clock_loss_count),
    .trigger_reset_count    (trigger_reset_count),
    .start_failure_count    (start_failure_count),
    .phase_correction_count (phase_correction_count)
  );

  logic       rst_sys;
  logic       rst_sys_timing;
  logic [3:0] rst_sys_link;     // for the timing unit's copies at each link receiver
  logic       rst_sys_out_link;
  logic       rst_sys_readout;
  logic       rst_sys_spy;
  logic       rst_sys_trace;    // sets the trace capture's copy
  logic       rst_measure;

  // The clk_sys registers, the weight bank, the timing unit, its copies at the links, the output
  // link, the readout and the spy take registered copies of the synchronizer's output, asserted
  // with it while clk_sys is stopped and released together one tick after it. Each copy is placed
  // with its unit, and the three flops of the synchronizer stay together.
  logic rst_sys_synced;

  ofu_reset_sync u_rst_sys_sync (
    .clk       (clk_sys),
    .reset_in  (trigger_reset),
    .reset_out (rst_sys_synced)
  );

  ofu_reset_copies #(.COPIES(10)) u_rst_sys_copies (
    .clk          (clk_sys),
    .reset_in     (trigger_reset),
    .reset_synced (rst_sys_synced),
    .reset_out    ({rst_sys_trace, rst_sys_spy, rst_sys_readout, rst_sys_out_link, rst_sys_link, rst_sys_timing,
                    rst_sys})
  );

  // UNIT RESETS
  // One registered copy of the trigger reset per unit, kept apart so that synthesis cannot merge
  // them back into one flop whose net spans the die. Every copy is one tick behind rst_sys, so
  // the units still leave reset together. The output link keeps a synchronizer stage, because its
  // ODDRX2F reset must assert while clk_sys is stopped. Each copy is a scalar of its own in a
  // kept process: Yosys merges the flops of a kept variable alone, and the bits of one kept
  // vector, and then drives every copy from one flop (flow/replicas.py checks the netlist).
  logic [3:0] rst_link;
  logic [3:0] rst_engine;
  logic       rst_match;
  logic       rst_sort;
  logic       rst_trace;

  for (genvar k = 0; k < 4; k++) begin : g_unit_reset
    logic link_copy;
    logic engine_copy;

    (* keep *) always_ff @(posedge clk_sys) begin
      link_copy   <= rst_sys;
      engine_copy <= rst_sys;
    end

    assign rst_link[k]   = link_copy;
    assign rst_engine[k] = engine_copy;
  end

  (* keep *) always_ff @(posedge clk_sys) begin
    rst_match <= rst_sys;
    rst_sort  <= rst_sys;
  end

  // The trace copy is also set without a clock edge by a synchronizer stage of its own, so that
  // the trace buffer, which the host reads from the assertion of the trigger reset on, takes no
  // write on the first edges after clk_sys restarts.
  (* keep *) always_ff @(posedge clk_sys or posedge rst_sys_trace) begin
    if (rst_sys_trace) rst_trace <= 1'b1;
    else               rst_trace <= 1'b0;
  end

  ofu_reset_sync u_rst_measure_sync (
    .clk       (clk_sys),
    .reset_in  (measure_reset),
    .reset_out (rst_measure)
  );

  logic rst_rx;

  ofu_reset_sync u_rst_rx_sync (
    .clk       (clk_rx),
    .reset_in  (receive_reset),
    .reset_out (rst_rx)
  );

  // POWER-ON IN CLK_SYS AND CLK_RX
  // Neither clock runs while rst_power is asserted (the trigger PLL is held in reset and the PHY
  // too), so the power-on reset of these domains comes from flops preset by the configuration
  // and lasts their first four edges. In clk_sys the fourth stage is two flops, one for the
  // clk_sys registers and one for the readout, which hold the loads, kept apart as the unit
  // resets above.
  logic [2:0] power_sys = 3'b111;
  logic [3:0] power_rx  = 4'b1111;
  logic       power_sys_registers = 1'b1;
  logic       power_sys_readout   = 1'b1;
  logic       rst_power_rx;

  always_ff @(posedge clk_sys) power_sys <= {power_sys[1:0], 1'b0};
  always_ff @(posedge clk_rx)  power_rx  <= {power_rx[2:0], 1'b0};

  (* keep *) always_ff @(posedge clk_sys) begin
    power_sys_registers <= power_sys[2];
    power_sys_readout   <= power_sys[2];
  end

  assign rst_power_rx = power_rx[3];

  // SETTINGS INTO CLK_SYS
  // The phase settings are clk_host registers that the measurement uses only while it is held in
  // reset or restarted, so they cross as quasi-static bits.
  logic [14:0] setting_phase_expected;
  logic [11:0] setting_phase_tolerance;
  logic [13:0] phase_expected;
  logic [11:0] phase_tolerance;

  ofu_setting_sync #(.WIDTH(14 + 12)) u_setting_sync (
    .clk (clk_sys),
    .d   ({setting_phase_expected[13:0], setting_phase_tolerance}),
    .q   ({phase_expected, phase_tolerance})
  );

  // SETTINGS FROM THE REGISTERS
  logic [1:0]        timing_config;
  logic [3:0]        link_mask;
  logic [3:0][15:0]  link_threshold;
  logic [6:0]        phi_window;
  logic [4:0]        eta_window;
  logic              table_write;
  logic              table_endcap;
  logic [6:0]        table_index;
  logic [8:0]        table_data;
  logic              requested_bank;
  logic              weight_write;
  logic [4:0]        weight_ebr;
  logic [6:0]        weight_address;
  logic [35:0]       weight_data;

  // PHASE MEASUREMENT
  logic crossing_mark;

  ofu_phase_measure u_phase_measure (
    .clk_edge        (clk_edge_left),
    .clk_sys         (clk_sys),
    .rst_measure     (rst_measure),
    .reference_pad   (crossing_ref),
    .expected_ps     (phase_expected),
    .tolerance_ps    (phase_tolerance),
    .clkdiv_align    (clkdiv_align),
    .phase_done      (phase_done),
    .phase_lost      (phase_lost),
    .phase_corrected (phase_corrected),
    .phase_marginal  (phase_marginal),
    .edge_ps         (phase_edge_ps),
    .crossing_mark   (crossing_mark),
    .heartbeat       (heartbeat)
  );

  // TIMING
  // Outputs with a region suffix are copies of the output without it, one per region of loads.
  logic [1:0]  phase;
  logic [1:0]  phase_out_link;
  logic [1:0]  phase_registers;
  logic [1:0]  phase_trace;
  logic [11:0] bunch;
  logic        bunch_zero;
  logic        bunch_zero_spy;
  logic        bunch_zero_trace;
  logic        timing_valid;
  logic        timing_valid_host;
  logic        timing_valid_readout;
  logic        timing_valid_registers;
  logic        timing_valid_trace;
  logic        read_strobe;
  logic [3:0]  read_strobe_link;   // copies of read_strobe, one per link receiver
  logic [11:0] read_bunch;
  logic [3:0][11:0] read_bunch_link;
  logic        accept;
  logic        accept_registers;
  logic        accept_trace;
  logic        event_reset;
  logic        event_reset_registers;
  logic        event_reset_trace;
  logic        bunch_reset;
  logic        orbit_error;

  ofu_timing #(
    .ORBIT       (ORBIT),
    .READ_OFFSET (READ_OFFSET)
  ) u_timing (
    .clk_sys       (clk_sys),
    .rst_sys       (rst_sys_timing),
    .rst_sys_link  (rst_sys_link),
    .bc_reset_pin  (bc_reset),
    .ev_reset_pin  (ev_reset),
    .l1_accept_pin (l1_accept),
    .crossing_mark (crossing_mark),
    .sample_select (timing_config),
    .phase         (phase),
    .phase_out_link   (phase_out_link),
    .phase_registers  (phase_registers),
    .phase_trace      (phase_trace),
    .bunch         (bunch),
    .bunch_zero    (bunch_zero),
    .bunch_zero_spy   (bunch_zero_spy),
    .bunch_zero_trace (bunch_zero_trace),
    .timing_valid  (timing_valid),
    .timing_valid_host      (timing_valid_host),
    .timing_valid_readout   (timing_valid_readout),
    .timing_valid_registers (timing_valid_registers),
    .timing_valid_trace     (timing_valid_trace),
    .read_strobe   (read_strobe),
    .read_strobe_link (read_strobe_link),
    .read_bunch    (read_bunch),
    .read_bunch_link (read_bunch_link),
    .l1_accept     (accept),
    .l1_accept_registers (accept_registers),
    .l1_accept_trace     (accept_trace),
    .ev_reset      (event_reset),
    .ev_reset_registers  (event_reset_registers),
    .ev_reset_trace      (event_reset_trace),
    .bc_reset      (bunch_reset),
    .orbit_error   (orbit_error)
  );

  // INPUT LINKS
  // Nets rather than variables, because each instance of the loop drives its own bits.
  wire  [3:0]        frame_strobe;
  wire  [3:0][83:0]  frame;
  wire  [3:0]        frame_ok;
  wire  [3:0]        link_locked;
  wire  [3:0][6:0]   lane_locked;
  wire  [3:0]        link_masked;
  wire  [3:0][7:0]   link_margin;
  wire  [3:0]        crc_error;
  wire  [3:0]        bunch_error;
  wire  [3:0]        missing_frame;

  for (genvar k = 0; k < 4; k++) begin : g_link
    // The edge clock is selected on a net, because Icarus rejects the indexed output
    // connections of an instance that has a conditional expression on an input port.
    wire clk_edge;

    assign clk_edge = k < 2 ? clk_edge_left : clk_edge_right;

    // The threshold comes from the clk_sys registers across the die and is held beside the
    // receiver first, so a new threshold reaches the relock decision a tick after a new mask.
    logic [15:0] threshold_held;

    always_ff @(posedge clk_sys) threshold_held <= link_threshold[k];

    ofu_link_rx #(.ORBIT(ORBIT)) u_link_rx (
      .clk_edge        (clk_edge),
      .clk_sys         (clk_sys),
      .rst_sys         (rst_link[k]),
      .lane_pad        (link_in[7 * k +: 7]),
      .phase           (phase),
      .read_strobe     (read_strobe_link[k]),
      .read_bunch      (read_bunch_link[k]),
      .mask_force      (link_mask[k]),
      .error_threshold (threshold_held),
      .frame_strobe    (frame_strobe[k]),
      .frame           (frame[k]),
      .frame_ok        (frame_ok[k]),
      .locked          (link_locked[k]),
      .lane_locked     (lane_locked[k]),
      .masked          (link_masked[k]),
      .margin          (link_margin[k]),
      .crc_error       (crc_error[k]),
      .bunch_error     (bunch_error[k]),
      .missing_frame   (missing_frame[k])
    );
  end

  // LINK-TO-MATCHING BOUNDARY
  // The margin tick of the latency budget sits here, so the frames of the right-side links have a
  // whole tick to cross the die. Each link has a register for its aligned frame and one for its
  // playback frame, each loaded straight from its source, and matching takes their OR. The one
  // not selected is held at zero by its synchronous reset, which keeps the select out of the path.
  // The bunch of the frames at the link strobe is the read bunch of the alignment read two ticks
  // before, which the next read replaces only a tick after the strobe.
  logic [11:0]       link_bunch;
  logic [3:0]        playback_enable;
  logic [3:0]        playback_disable;
  logic [3:0][83:0]  playback_frame;
  logic              match_in_strobe;
  logic              readout_in_strobe_ahead;
  logic              readout_in_strobe;
  logic              spy_in_strobe;
  logic [3:0][83:0]  match_frame_link;
  logic [3:0][83:0]  match_frame_play;
  logic [3:0]        match_frame_link_ok;
  logic [3:0]        match_frame_enable;   // playback_enable at the link strobe
  logic [3:0][83:0]  match_frame_spy;
  logic [3:0][83:0]  match_frame_readout;
  logic [3:0]        match_frame_ok_spy;
  logic [3:0]        match_frame_ok_readout;
  logic [11:0]       match_bunch_spy;
  logic [11:0]       match_bunch_readout;
  logic              match_played;

  always_ff @(posedge clk_sys) begin
    if (read_strobe) link_bunch <= read_bunch;
  end

  // The strobe has a flop for matching and one for the readout, kept apart as the unit resets.
  // The readout and the spy take their copies of the frames a tick after matching, on strobes of
  // their own a tick later. The readout's first stage has no reset, because two equal reset gates
  // are merged into one LUT that feeds both regions. rst_match lasts at least three ticks, so the
  // reset of the second stage blocks the same strobes.
  (* keep *) always_ff @(posedge clk_sys) begin
    match_in_strobe         <= rst_match ? 1'b0 : frame_strobe[0];
    readout_in_strobe_ahead <= frame_strobe[0];
    readout_in_strobe       <= rst_match ? 1'b0 : readout_in_strobe_ahead;
    spy_in_strobe           <= match_in_strobe;
  end

  // The registers load on the link strobe and hold for the crossing, because the playback frames
  // are valid on the strobe tick only. The resets follow playback_enable on every tick, so a run
  // that starts or ends between strobes can clear a frame before the next strobe. Matching reads
  // the frames only on the tick after the strobe, and the copies are loaded on that tick, so all
  // of them see exactly the values that the strobe loaded.
  always_ff @(posedge clk_sys) begin
    for (int link = 0; link < 4; link++) begin
      if (playback_enable[link])  match_frame_link[link] <= '0;
      else if (frame_strobe[0])   match_frame_link[link] <= frame[link];
      if (playback_disable[link]) match_frame_play[link] <= '0;
      else if (frame_strobe[0])   match_frame_play[link] <= playback_frame[link];
    end

    if (frame_strobe[0]) begin
      match_frame_enable  <= playback_enable;
      match_frame_link_ok <= frame_ok;
    end
  end

  // Copies for the spy and the readout
  // The spy and the readout have a copy each, in a kept process, because Yosys merges equal
  // registers and one register would then load two regions besides its own (flow/replicas.py).
  // The copies take the XOR of the two frames, which equals their OR on this tick because one of
  // them is zero. With the OR, Yosys shares one LUT between the copies and matching's operand
  // selects, which then take a second LUT level in matching's scorer tick.
  (* keep *) always_ff @(posedge clk_sys) begin
    if (frame_strobe[0]) begin
      match_bunch_spy     <= link_bunch;
      match_bunch_readout <= link_bunch;
    end

    if (match_in_strobe) begin
      match_frame_spy        <= match_frame_link ^ match_frame_play;
      match_frame_readout    <= match_frame_link ^ match_frame_play;
      match_frame_ok_spy     <= match_frame_enable | match_frame_link_ok;
      match_frame_ok_readout <= match_frame_enable | match_frame_link_ok;
      match_played           <= |match_frame_enable;
    end
  end

  // CANDIDATES
  // Barrel b is candidate b mod 3 of link b / 3, endcap e is candidate e mod 3 of link 2 + e / 3.
  logic [11:0][23:0] candidates;
  logic [11:0][23:0] candidates_played;

  for (genvar b = 0; b < 6; b++) begin : g_barrel
    assign candidates[b]        = match_frame_link[b / 3][24 * (b % 3) +: 24];
    assign candidates_played[b] = match_frame_play[b / 3][24 * (b % 3) +: 24];
  end

  for (genvar e = 0; e < 6; e++) begin : g_endcap
    assign candidates[6 + e]        = match_frame_link[2 + e / 3][24 * (e % 3) +: 24];
    assign candidates_played[6 + e] = match_frame_play[2 + e / 3][24 * (e % 3) +: 24];
  end

  // PAIR MATCHING
  logic              match_strobe;
  logic [4:0]        match_strobe_unit;   // copies of match_strobe: engines 0 to 3, sort
  logic [3:0]        pair_valid;
  logic [3:0][79:0]  pair_features;
  logic [3:0][3:0]   pair_region;
  logic [3:0][2:0]   pair_barrel;
  logic [3:0][2:0]   pair_endcap;
  logic [11:0]       used;
  logic [11:0][23:0] match_candidates;

  ofu_match u_match (
    .clk            (clk_sys),
    .rst            (rst_match),
    .in_strobe      (match_in_strobe),
    .candidates     (candidates),
    .candidates_played (candidates_played),
    .phi_window     (phi_window),
    .eta_window     (eta_window),
    .out_strobe     (match_strobe),
    .out_strobe_copy (match_strobe_unit),
    .pair_valid     (pair_valid),
    .pair_features  (pair_features),
    .pair_region    (pair_region),
    .pair_barrel    (pair_barrel),
    .pair_endcap    (pair_endcap),
    .used           (used),
    .candidates_out (match_candidates)
  );

  // WEIGHT BANK
  logic       active_bank;
  logic [3:0] active_bank_engine;   // copies of active_bank, one per engine
  logic       active_bank_host;
  logic       bank_armed;

  ofu_weight_bank u_weight_bank (
    .clk_host         (clk_host),
    .rst_host         (rst_host),
    .requested_bank   (requested_bank),
    .active_bank_host (active_bank_host),
    .armed            (bank_armed),
    .clk_sys          (clk_sys),
    .rst_sys          (rst_sys),
    .bunch_zero         (bunch_zero),
    .active_bank        (active_bank),
    .active_bank_engine (active_bank_engine)
  );

  // NETWORK ENGINES
  wire  [3:0]       engine_strobe;
  wire  [3:0]       engine_valid;
  wire  [3:0][8:0]  engine_pt;
  wire  [3:0][5:0]  engine_displacement;

  for (genvar k = 0; k < 4; k++) begin : g_engine
    ofu_engine #(.INIT_DIR(INIT_DIR)) u_engine (
      .clk_sys        (clk_sys),
      .rst_sys        (rst_engine[k]),
      .in_strobe      (match_strobe_unit[k]),
      .in_valid       (pair_valid[k]),
      .features       (pair_features[k]),
      .region         (pair_region[k]),
      .bank           (active_bank_engine[k]),
      .out_strobe     (engine_strobe[k]),
      .out_valid      (engine_valid[k]),
      .pt             (engine_pt[k]),
      .displacement   (engine_displacement[k]),
      .clk_host       (clk_host),
      .weight_write   (weight_write),
      .weight_ebr     (weight_ebr),
      .weight_address (weight_address),
      .weight_data    (weight_data)
    );
  end

  // MERGE AND SORT
  logic             sort_strobe;
  logic [3:0][31:0] sort_muons;

  ofu_sort #(
    .BARREL_TABLE_FILE (BARREL_TABLE_FILE),
    .ENDCAP_TABLE_FILE (ENDCAP_TABLE_FILE)
  ) u_sort (
    .clk                 (clk_sys),
    .rst                 (rst_sort),
    .match_strobe        (match_strobe_unit[4]),
    .candidates          (match_candidates),
    .used                (used),
    .pair_valid          (pair_valid),
    .pair_barrel         (pair_barrel),
    .pair_endcap         (pair_endcap),
    .engine_strobe       (engine_strobe[0]),
    .engine_valid        (engine_valid),
    .engine_pt           (engine_pt),
    .engine_displacement (engine_displacement),
    .table_write         (table_write),
    .table_endcap        (table_endcap),
    .table_index         (table_index),
    .table_data          (table_data),
    .out_strobe          (sort_strobe),
    .muons               (sort_muons)
  );

  // OUTPUT LINK
  // The crossing at the output link strobe was read PATH_CROSSINGS crossings earlier. The
  // bunch number is registered from the read point of the previous tick to keep the
  // subtraction out of the check-word path, which takes one crossing less on the phase-0
  // tick. The register holds a stale number on the tick of the first bunch-counter load,
  // so the output link sees timing_valid one tick late and sends the sync word there.
  logic [11:0] out_bunch;
  logic        out_timing_valid;
  logic        path_valid;

  always_ff @(posedge clk_sys) begin
    out_bunch <= (read_bunch >= 12'(PATH_CROSSINGS - 1)) ? read_bunch - 12'(PATH_CROSSINGS - 1)
                                                         : read_bunch + 12'(ORBIT - PATH_CROSSINGS + 1);
    if (rst_sys_out_link) out_timing_valid <= 1'b0;
    else                  out_timing_valid <= timing_valid;
    if (rst_sys_timing)   path_valid <= 1'b0;
    else if (sort_strobe) path_valid <= 1'b1;
  end

  logic         out_frame_strobe;
  logic [143:0] out_frame;
  logic [11:0]  out_frame_bunch;

  ofu_out_link #(.ORBIT(ORBIT)) u_out_link (
    .clk_edge     (clk_edge_left),
    .clk_sys      (clk_sys),
    .rst_sys      (rst_sys_out_link),
    .phase        (phase_out_link),
    .in_strobe    (sort_strobe),
    .muons        (sort_muons),
    .bunch        (out_bunch),
    .timing_valid (out_timing_valid),
    .path_valid   (path_valid || sort_strobe),
    .lane_pad     (out_link),
    .sent_strobe  (out_frame_strobe),
    .sent_frame   (out_frame),
    .sent_bunch   (out_frame_bunch)
  );

  // ETHERNET LINK
  logic        mdio_out;
  logic        mdio_enable;
  logic        mdio_in;
  logic        rx_valid;
  logic [7:0]  rx_data;
  logic        rx_last;
  logic        rx_ready;
  logic        rx_speed_1000;
  logic        rx_full_duplex;
  logic [31:0] rx_frames_count;
  logic [31:0] rx_fcs_errors_count;
  logic [31:0] rx_dropped_count;
  logic [31:0] rx_discarded_count;
  logic        tx_valid;
  logic [7:0]  tx_data;
  logic        tx_last;
  logic        tx_ready;
  logic        tx_idle;
  logic        mdio_start;
  logic        mdio_read;
  logic [4:0]  mdio_phy;
  logic [4:0]  mdio_register;
  logic [15:0] mdio_write_data;
  logic [7:0]  mdio_divider;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic        phy_reset_command;

  ofu_eth_link #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_eth_link (
    .clk_host            (clk_host),
    .clk_host_90         (clk_host_90),
    .rst_host            (rst_host),
    .rst_power           (rst_power),
    .clk_rx              (clk_rx),
    .rst_rx              (rst_rx),
    .rst_power_rx        (rst_power_rx),
    .rgmii_txc           (rgmii_txc),
    .rgmii_tx_ctl        (rgmii_tx_ctl),
    .rgmii_txd           (rgmii_txd),
    .rgmii_rx_ctl        (rgmii_rx_ctl),
    .rgmii_rxd           (rgmii_rxd),
    .mdc                 (mdc),
    .mdio_out            (mdio_out),
    .mdio_enable         (mdio_enable),
    .mdio_in             (mdio_in),
    .phy_reset_n         (phy_reset_n),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_last             (rx_last),
    .rx_ready            (rx_ready),
    .rx_link_up          (rx_link_up),
    .rx_speed_1000       (rx_speed_1000),
    .rx_full_duplex      (rx_full_duplex),
    .rx_heartbeat        (rx_heartbeat),
    .rx_frames_count     (rx_frames_count),
    .rx_fcs_errors_count (rx_fcs_errors_count),
    .rx_dropped_count    (rx_dropped_count),
    .rx_discarded_count  (rx_discarded_count),
    .tx_valid            (tx_valid),
    .tx_data             (tx_data),
    .tx_last             (tx_last),
    .tx_ready            (tx_ready),
    .tx_idle             (tx_idle),
    .mdio_start          (mdio_start),
    .mdio_read           (mdio_read),
    .mdio_phy            (mdio_phy),
    .mdio_register       (mdio_register),
    .mdio_write_data     (mdio_write_data),
    .mdio_divider        (mdio_divider),
    .mdio_busy           (mdio_busy),
    .mdio_read_data      (mdio_read_data),
    .phy_reset_command   (phy_reset_command)
  );

  BB u_mdio_buffer (.I (mdio_out), .T (!mdio_enable), .O (mdio_in), .B (mdio));

  // NETWORK LAYER AND READOUT SENDER
  logic [47:0]   unit_mac;
  logic [31:0]   unit_ip;
  logic          host_reset_pending;
  logic          transmit_idle;
  logic          request_valid;
  logic [10:0]   request_length;
  logic [47:0]   request_source_mac;
  logic [31:0]   request_source_ip;
  logic [15:0]   request_source_port;
  logic [8:0]    request_read_address;
  logic [31:0]   request_read_data;
  logic          request_done;
  logic          reply_valid;
  logic [8:0]    reply_words;
  logic [47:0]   reply_mac;
  logic [31:0]   reply_ip;
  logic [15:0]   reply_port;
  logic [8:0]    reply_read_address;
  logic [31:0]   reply_read_data;
  logic          reply_sent;
  logic [9:0]    event_words_waiting;
  logic [8:0]    event_read_pointer;
  logic [8:0]    event_read_address;
  logic [143:0]  event_word;
  logic          event_release;
  logic          sender_enable;
  logic [47:0]   destination_mac;
  logic [31:0]   destination_ip;
  logic [15:0]   destination_port;
  logic [15:0]   source_port;
  logic          sender_busy;
  logic [31:0]   packet_counter;
  logic          packet_sent;
  logic          record_sent;
  logic          rx_ignored;
  logic          tx_frame;
  logic          arp_reply;
  logic          icmp_reply;

  // The sender starts no packet while the PHY reports the link down, so readout records wait
  // in the event FIFO instead of being sent into a dead link.
  ofu_host_net u_host_net (
    .clk_host             (clk_host),
    .rst_host             (rst_host),
    .rst_power            (rst_power),
    .unit_mac             (unit_mac),
    .unit_ip              (unit_ip),
    .host_reset_pending   (host_reset_pending),
    .transmit_idle        (transmit_idle),
    .rx_valid             (rx_valid),
    .rx_data              (rx_data),
    .rx_last              (rx_last),
    .rx_ready             (rx_ready),
    .tx_valid             (tx_valid),
    .tx_data              (tx_data),
    .tx_last              (tx_last),
    .tx_ready             (tx_ready),
    .tx_idle              (tx_idle),
    .request_valid        (request_valid),
    .request_length       (request_length),
    .request_source_mac   (request_source_mac),
    .request_source_ip    (request_source_ip),
    .request_source_port  (request_source_port),
    .request_read_address (request_read_address),
    .request_read_data    (request_read_data),
    .request_done         (request_done),
    .reply_valid          (reply_valid),
    .reply_words          (reply_words),
    .reply_mac            (reply_mac),
    .reply_ip             (reply_ip),
    .reply_port           (reply_port),
    .reply_read_address   (reply_read_address),
    .reply_read_data      (reply_read_data),
    .reply_sent           (reply_sent),
    .event_words_waiting  (event_words_waiting),
    .event_read_pointer   (event_read_pointer),
    .event_read_address   (event_read_address),
    .event_word           (event_word),
    .event_release        (event_release),
    .sender_enable        (sender_enable && receive_link_up),
    .destination_mac      (destination_mac),
    .destination_ip       (destination_ip),
    .destination_port     (destination_port),
    .source_port          (source_port),
    .sender_busy          (sender_busy),
    .packet_counter       (packet_counter),
    .packet_sent          (packet_sent),
    .record_sent          (record_sent),
    .rx_ignored           (rx_ignored),
    .tx_frame             (tx_frame),
    .arp_reply            (arp_reply),
    .icmp_reply           (icmp_reply)
  );

  // REGISTER TRANSPORT
  logic        bus_request;
  logic        bus_write;
  logic [31:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic [2:0]  bus_result;
  logic [31:0] bus_read_data;
  logic        transport_busy;
  logic        requests_executed;
  logic        requests_repeated;
  logic        requests_rejected;
  logic        requests_stale;
  logic        reply_left;

  ofu_transport u_transport (
    .clk_host             (clk_host),
    .rst_host             (rst_host),
    .rst_power            (rst_power),
    .request_valid        (request_valid),
    .request_length       (request_length),
    .request_source_mac   (request_source_mac),
    .request_source_ip    (request_source_ip),
    .request_source_port  (request_source_port),
    .request_read_address (request_read_address),
    .request_read_data    (request_read_data),
    .request_done         (request_done),
    .reply_valid          (reply_valid),
    .reply_words          (reply_words),
    .reply_mac            (reply_mac),
    .reply_ip             (reply_ip),
    .reply_port           (reply_port),
    .reply_read_address   (reply_read_address),
    .reply_read_data      (reply_read_data),
    .reply_sent           (reply_sent),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_done             (bus_done),
    .bus_result           (bus_result),
    .bus_read_data        (bus_read_data),
    .host_reset_pending   (host_reset_pending),
    .transport_busy       (transport_busy),
    .requests_executed    (requests_executed),
    .requests_repeated    (requests_repeated),
    .requests_rejected    (requests_rejected),
    .requests_stale       (requests_stale),
    .reply_left           (reply_left)
  );

  // CLK_HOST REGISTERS AND BRIDGE
  logic        spy_host_request;
  logic        spy_host_write;
  logic [20:0] spy_host_address;
  logic [31:0] spy_host_write_data;
  logic        spy_host_done;
  logic [2:0]  spy_host_result;
  logic [31:0] spy_host_read_data;
  logic        trace_host_request;
  logic        trace_host_write;
  logic [20:0] trace_host_address;
  logic [31:0] trace_host_write_data;
  logic        trace_host_done;
  logic [2:0]  trace_host_result;
  logic [31:0] trace_host_read_data;
  logic        bridge_request;
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic        bridge_acknowledge_seen;
  logic [1:0]  bridge_result;
  logic [31:0] bridge_read_data;
  logic [7:0]  snapshot_request;
  logic        snapshot_pending;

  ofu_host_registers #(
    .BUILD_COMMIT (BUILD_COMMIT),
    .BUILD_INFO   ({BUILD_MODIFIED, 19'd0, 12'(ORBIT)})
  ) u_host_registers (
    .clk_host               (clk_host),
    .rst_host               (rst_host),
    .rst_power              (rst_power),
    .clk_sys                (clk_sys),
    .clk_rx                 (clk_rx),
    .bus_request            (bus_request),
    .bus_write              (bus_write),
    .bus_address            (bus_address),
    .bus_write_data         (bus_write_data),
    .bus_done               (bus_done),
    .bus_result             (bus_result),
    .bus_read_data          (bus_read_data),
    .spy_reg_request        (spy_host_request),
    .spy_reg_write          (spy_host_write),
    .spy_reg_address        (spy_host_address),
    .spy_reg_write_data     (spy_host_write_data),
    .spy_reg_done           (spy_host_done),
    .spy_reg_result         (spy_host_result),
    .spy_reg_read_data      (spy_host_read_data),
    .trace_reg_request      (trace_host_request),
    .trace_reg_write        (trace_host_write),
    .trace_reg_address      (trace_host_address),
    .trace_reg_write_data   (trace_host_write_data),
    .trace_reg_done         (trace_host_done),
    .trace_reg_result       (trace_host_result),
    .trace_reg_read_data    (trace_host_read_data),
    .bridge_request         (bridge_request),
    .bridge_write           (bridge_write),
    .bridge_address         (bridge_address),
    .bridge_write_data      (bridge_write_data),
    .bridge_acknowledge     (bridge_acknowledge),
    .bridge_acknowledge_seen(bridge_acknowledge_seen),
    .bridge_result          (bridge_result),
    .bridge_read_data       (bridge_read_data),
    .trigger_reset          (trigger_reset_host),
    .measure_reset          (measure_reset),
    .host_pll_locked        (host_pll_locked),
    .trigger_pll_locked     (trigger_pll_locked),
    .clock_present          (clock_present),
    .heartbeat_present      (heartbeat_present),
    .phase_passed           (phase_passed),
    .phase_failed           (phase_failed),
    .receive_reset          (receive_reset),
    .receive_clock_present  (receive_clock_present),
    .receive_link_up        (receive_link_up),
    .clock_loss_count       (clock_loss_count),
    .trigger_reset_count    (trigger_reset_count),
    .phase_correction_count (phase_correction_count),
    .trigger_reset_request  (trigger_reset_request),
    .host_reset_request     (host_reset_request),
    .phase_expected         (setting_phase_expected),
    .phase_tolerance        (setting_phase_tolerance),
    .timing_valid           (timing_valid_host),
    .path_valid             (path_valid),
    .phase_edge_ps          (phase_edge_ps),
    .phase_corrected        (phase_corrected),
    .phase_marginal         (phase_marginal),
    .reply_left             (reply_left),
    .transmit_idle          (transmit_idle),
    .host_reset_pending     (host_reset_pending),
    .phy_reset_command      (phy_reset_command),
    .unit_mac               (unit_mac),
    .unit_ip                (unit_ip),
    .rx_speed_1000          (rx_speed_1000),
    .rx_full_duplex         (rx_full_duplex),
    .rx_frames_count        (rx_frames_count),
    .rx_fcs_errors_count    (rx_fcs_errors_count),
    .rx_dropped_count       (rx_dropped_count),
    .rx_discarded_count     (rx_discarded_count),
    .rx_ignored             (rx_ignored),
    .tx_frame               (tx_frame),
    .arp_reply              (arp_reply),
    .icmp_reply             (icmp_reply),
    .requests_executed      (requests_executed),
    .requests_repeated      (requests_repeated),
    .requests_rejected      (requests_rejected),
    .requests_stale         (requests_stale),
    .mdio_start             (mdio_start),
    .mdio_read              (mdio_read),
    .mdio_phy               (mdio_phy),
    .mdio_register          (mdio_register),
    .mdio_write_data        (mdio_write_data),
    .mdio_divider           (mdio_divider),
    .mdio_busy              (mdio_busy),
    .mdio_read_data         (mdio_read_data),
    .sender_enable          (sender_enable),
    .destination_mac        (destination_mac),
    .destination_ip         (destination_ip),
    .destination_port       (destination_port),
    .source_port            (source_port),
    .sender_busy            (sender_busy),
    .packet_counter         (packet_counter),
    .packet_sent            (packet_sent),
    .record_sent            (record_sent),
    .event_words_waiting    (event_words_waiting),
    .requested_bank         (requested_bank),
    .active_bank_host       (active_bank_host),
    .armed                  (bank_armed),
    .weight_write           (weight_write),
    .weight_ebr             (weight_ebr),
    .weight_address         (weight_address),
    .weight_data            (weight_data),
    .snapshot_request       (snapshot_request),
    .snapshot_pending       (snapshot_pending)
  );

  // CLK_SYS REGISTERS
  logic        snapshot_sys;
  logic        readout_reg_request;
  logic        readout_reg_write;
  logic [20:0] readout_reg_address;
  logic [31:0] readout_reg_write_data;
  logic        readout_reg_done;
  logic [2:0]  readout_reg_result;
  logic [31:0] readout_reg_read_data;
  logic        spy_sys_request;
  logic        spy_sys_write;
  logic [20:0] spy_sys_address;
  logic [31:0] spy_sys_write_data;
  logic        spy_sys_done;
  logic [2:0]  spy_sys_result;
  logic [31:0] spy_sys_read_data;
  logic        trace_sys_request;
  logic        trace_sys_write;
  logic [20:0] trace_sys_address;
  logic [31:0] trace_sys_write_data;
  logic        trace_sys_done;
  logic [2:0]  trace_sys_result;
  logic [31:0] trace_sys_read_data;
  logic [23:0] event_number;
  logic        event_synchronized;

  ofu_sys_registers u_sys_registers (
    .clk_sys                (clk_sys),
    .rst_sys                (rst_sys),
    .rst_power_sys          (power_sys_registers),
    .bridge_request         (bridge_request),
    .bridge_write           (bridge_write),
    .bridge_address         (bridge_address),
    .bridge_write_data      (bridge_write_data),
    .bridge_acknowledge     (bridge_acknowledge),
    .bridge_result          (bridge_result),
    .bridge_read_data       (bridge_read_data),
    .readout_reg_request    (readout_reg_request),
    .readout_reg_write      (readout_reg_write),
    .readout_reg_address    (readout_reg_address),
    .readout_reg_write_data (readout_reg_write_data),
    .readout_reg_done       (readout_reg_done),
    .readout_reg_result     (readout_reg_result),
    .readout_reg_read_data  (readout_reg_read_data),
    .spy_reg_request        (spy_sys_request),
    .spy_reg_write          (spy_sys_write),
    .spy_reg_address        (spy_sys_address),
    .spy_reg_write_data     (spy_sys_write_data),
    .spy_reg_done           (spy_sys_done),
    .spy_reg_result         (spy_sys_result),
    .spy_reg_read_data      (spy_sys_read_data),
    .trace_reg_request      (trace_sys_request),
    .trace_reg_write        (trace_sys_write),
    .trace_reg_address      (trace_sys_address),
    .trace_reg_write_data   (trace_sys_write_data),
    .trace_reg_done         (trace_sys_done),
    .trace_reg_result       (trace_sys_result),
    .trace_reg_read_data    (trace_sys_read_data),
    .clk_host               (clk_host),
    .snapshot_request       (snapshot_request),
    .snapshot_sys           (snapshot_sys),
    .bunch                  (bunch),
    .phase                  (phase_registers),
    .timing_valid           (timing_valid_registers),
    .event_synchronized     (event_synchronized),
    .event_number           (event_number),
    .bc_reset               (bunch_reset),
    .ev_reset               (event_reset_registers),
    .l1_accept              (accept_registers),
    .orbit_error            (orbit_error),
    .timing_config          (timing_config),
    .link_locked            (link_locked),
    .link_masked            (link_masked),
    .lane_locked            (lane_locked),
    .link_margin            (link_margin),
    .crc_error              (crc_error),
    .bunch_error            (bunch_error),
    .missing_frame          (missing_frame),
    .link_mask              (link_mask),
    .link_threshold         (link_threshold),
    .phi_window             (phi_window),
    .eta_window             (eta_window),
    .engine_strobe          (engine_strobe),
    .engine_valid           (engine_valid),
    .engine_pt              (engine_pt),
    .table_write            (table_write),
    .table_endcap           (table_endcap),
    .table_index            (table_index),
    .table_data             (table_data)
  );

  // READOUT
  ofu_readout #(.ORBIT(ORBIT)) u_readout (
    .clk_sys             (clk_sys),
    .rst_sys             (rst_sys_readout),
    .rst_power_sys       (power_sys_readout),
    .bunch               (bunch),
    .timing_valid        (timing_valid_readout),
    .l1_accept           (accept),
    .ev_reset            (event_reset),
    .snapshot_sys        (snapshot_sys),
    .match_strobe_in     (readout_in_strobe),
    .match_frame         (match_frame_readout),
    .match_frame_ok      (match_frame_ok_readout),
    .match_bunch         (match_bunch_readout),
    .match_played        (match_played),
    .out_frame_strobe    (out_frame_strobe),
    .out_frame           (out_frame),
    .out_frame_bunch     (out_frame_bunch),
    .reg_request         (readout_reg_request),
    .reg_write           (readout_reg_write),
    .reg_address         (readout_reg_address),
    .reg_write_data      (readout_reg_write_data),
    .reg_done            (readout_reg_done),
    .reg_result          (readout_reg_result),
    .reg_read_data       (readout_reg_read_data),
    .event_number        (event_number),
    .event_synchronized  (event_synchronized),
    .clk_host            (clk_host),
    .rst_power           (rst_power),
    .event_words_waiting (event_words_waiting),
    .event_read_pointer  (event_read_pointer),
    .event_read_address  (event_read_address),
    .event_word          (event_word),
    .event_release       (event_release)
  );

  // SPY AND PLAYBACK
  ofu_spy #(.ORBIT(ORBIT)) u_spy (
    .clk_sys             (clk_sys),
    .rst_sys             (rst_sys_spy),
    .bunch_zero          (bunch_zero_spy),
    .link_strobe         (frame_strobe[0]),
    .link_bunch          (link_bunch),
    .playback_enable     (playback_enable),
    .playback_disable    (playback_disable),
    .playback_frame      (playback_frame),
    .match_strobe_in     (spy_in_strobe),
    .match_frame         (match_frame_spy),
    .match_frame_ok      (match_frame_ok_spy),
    .match_bunch         (match_bunch_spy),
    .out_frame_strobe    (out_frame_strobe),
    .out_frame           (out_frame),
    .out_frame_bunch     (out_frame_bunch),
    .sys_reg_request     (spy_sys_request),
    .sys_reg_write       (spy_sys_write),
    .sys_reg_address     (spy_sys_address),
    .sys_reg_write_data  (spy_sys_write_data),
    .sys_reg_done        (spy_sys_done),
    .sys_reg_result      (spy_sys_result),
    .sys_reg_read_data   (spy_sys_read_data),
    .clk_host            (clk_host),
    .rst_host            (rst_host),
    .rst_power           (rst_power),
    .trigger_reset_host  (trigger_reset_spy),
    .host_reg_request    (spy_host_request),
    .host_reg_write      (spy_host_write),
    .host_reg_address    (spy_host_address),
    .host_reg_write_data (spy_host_write_data),
    .host_reg_done       (spy_host_done),
    .host_reg_result     (spy_host_result),
    .host_reg_read_data  (spy_host_read_data)
  );

  // TRACE TAPS
  // Groups 0 to 45 of the tap table, group g in bits 9g+8 to 9g.
  wire  [413:0]     taps_sys;
  logic [8:0]       host_status;
  logic [15:0][7:0] host_tap_words;
  logic [15:0][7:0] rx_tap_words;

  for (genvar unit = 0; unit < 4; unit++) begin : g_taps
    assign taps_sys[72 * unit +: 72] = frame[unit][71:0];
    assign taps_sys[9 * (32 + unit) +: 9] = {frame_strobe[unit], frame_ok[unit], link_locked[unit], link_masked[unit],
                                             crc_error[unit], bunch_error[unit], missing_frame[unit],
                                             frame[unit][73:72]};
    assign taps_sys[9 * (36 + 2 * unit) +: 9] = engine_pt[unit];
    assign taps_sys[9 * (37 + 2 * unit) +: 9] = {engine_strobe[unit], engine_valid[unit], active_bank,
                                                 engine_displacement[unit]};
  end

  assign taps_sys[9 * 44 +: 9] = {match_strobe, pair_valid, phase_trace, bunch_zero_trace, accept_trace};
  assign taps_sys[9 * 45 +: 9] = {sort_strobe, sort_muons[3][31], sort_muons[2][31], sort_muons[1][31],
                                  sort_muons[0][31], timing_valid_trace, path_valid, event_reset_trace, 1'b0};

  // Registered in clk_host, so that no gate output reaches the clk_sys synchronizer
  always_ff @(posedge clk_host)
    host_status <= {receive_link_up, receive_reset, event_words_waiting != 10'd0, sender_busy, transport_busy,
                    snapshot_pending, mdio_busy, bank_armed, rst_host};

  // Tap words of the trace capture, selected by TRACE_HOST_TAP and TRACE_RX_TAP.
  assign host_tap_words[0]  = rx_data;
  assign host_tap_words[1]  = {rx_valid, rx_ready, rx_last, tx_valid, tx_ready, tx_last, tx_idle, transmit_idle};
  assign host_tap_words[2]  = tx_data;
  assign host_tap_words[3]  = {request_valid, request_done, reply_valid, reply_sent, reply_left, transport_busy,
                               host_reset_pending, sender_busy};
  assign host_tap_words[4]  = {bus_request, bus_write, bus_done, bus_result, bridge_request, bridge_acknowledge_seen};
  assign host_tap_words[5]  = bus_address[9:2];
  assign host_tap_words[6]  = bus_address[17:10];
  assign host_tap_words[7]  = bus_read_data[7:0];
  assign host_tap_words[8]  = event_words_waiting[7:0];
  assign host_tap_words[9]  = event_read_pointer[7:0];
  assign host_tap_words[10] = {event_release, packet_sent, record_sent, rx_ignored, tx_frame, arp_reply, icmp_reply,
                               requests_executed};
  assign host_tap_words[11] = {requests_repeated, requests_rejected, requests_stale, mdio_start, mdio_busy,
                               phy_reset_command, mdc, mdio_in};
  assign host_tap_words[12] = {controller_state, trigger_reset_trace, measure_reset, receive_reset, rst_host, rst_power};
  assign host_tap_words[13] = snapshot_request;
  assign host_tap_words[14] = reply_read_address[7:0];
  assign host_tap_words[15] = request_read_address[7:0];

  assign rx_tap_words[0]  = rx_frames_count[7:0];
  assign rx_tap_words[1]  = rx_fcs_errors_count[7:0];
  assign rx_tap_words[2]  = rx_dropped_count[7:0];
  assign rx_tap_words[3]  = rx_discarded_count[7:0];
  assign rx_tap_words[4]  = {rx_link_up, rx_speed_1000, rx_full_duplex, rx_heartbeat, rst_rx, rst_power_rx, 2'b00};
  assign rx_tap_words[5]  = rx_frames_count[15:8];
  assign rx_tap_words[6]  = rx_fcs_errors_count[15:8];
  assign rx_tap_words[7]  = rx_dropped_count[15:8];
  assign rx_tap_words[8]  = rx_discarded_count[15:8];
  assign rx_tap_words[9]  = rx_frames_count[23:16];
  assign rx_tap_words[10] = rx_frames_count[31:24];
  for (genvar i = 11; i < 16; i++) begin : g_rx_tap_spare
    assign rx_tap_words[i] = '0;
  end

  // TRACE CAPTURE
  ofu_trace u_trace (
    .clk_sys             (clk_sys),
    .rst_sys             (rst_trace),
    .taps_sys            (taps_sys),
    .bunch               (bunch),
    .phase               (phase_trace),
    .clk_host            (clk_host),
    .rst_host            (rst_host),
    .rst_power           (rst_power),
    .trigger_reset_host  (trigger_reset_trace),
    .host_status         (host_status),
    .host_tap_words      (host_tap_words),
    .clk_rx              (clk_rx),
    .rst_rx              (rst_rx),
    .rx_tap_words        (rx_tap_words),
    .host_reg_request    (trace_host_request),
    .host_reg_write      (trace_host_write),
    .host_reg_address    (trace_host_address),
    .host_reg_write_data (trace_host_write_data),
    .host_reg_done       (trace_host_done),
    .host_reg_result     (trace_host_result),
    .host_reg_read_data  (trace_host_read_data),
    .sys_reg_request     (trace_sys_request),
    .sys_reg_write       (trace_sys_write),
    .sys_reg_address     (trace_sys_address),
    .sys_reg_write_data  (trace_sys_write_data),
    .sys_reg_done        (trace_sys_done),
    .sys_reg_result      (trace_sys_result),
    .sys_reg_read_data   (trace_sys_read_data)
  );

endmodule
