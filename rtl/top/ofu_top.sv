// Top level of the overlap fusion unit.
module ofu_top
  import ofu_pkg::*;
#(
  parameter int    ORBIT                = 3564,
  parameter string INIT_DIR             = "",       // engine weight images
  parameter string BARREL_TABLE_FILE    = "",       // unpaired pt tables
  parameter string ENDCAP_TABLE_FILE    = "",
  parameter int    LOCK_TIMEOUT_CYCLES  = 2097152,
  parameter int    LOCK_STABLE_CYCLES   = 1024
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
    .trigger_locked (trigger_locked),
    .host_locked    (host_locked)
  );

  // HOST SETTINGS
  // Register stub with the power-on values of the interface document. Only the
  // host port writes them, and it does not exist yet.
  logic        rst_power;
  logic        rst_host;
  logic [6:0]  setting_phi_window;
  logic [4:0]  setting_eta_window;
  logic [3:0]  setting_mask_force;
  logic [15:0] setting_error_threshold;
  logic        setting_requested_bank;
  logic [13:0] setting_phase_expected;
  logic [11:0] setting_phase_tolerance;
  logic [1:0]  setting_timing_config;
  logic        host_reset_request;
  logic        trigger_reset_request;
  logic        weight_write;
  logic [4:0]  weight_ebr;
  logic [6:0]  weight_address;
  logic [35:0] weight_data;
  logic        table_write;
  logic        table_endcap;
  logic [6:0]  table_index;
  logic [8:0]  table_data;

  always_ff @(posedge clk_host) begin
    if (rst_power) begin
      setting_phi_window      <= PHI_WINDOW_DEFAULT;
      setting_eta_window      <= ETA_WINDOW_DEFAULT;
      setting_mask_force      <= '0;
      setting_error_threshold <= 16'd16;
      setting_requested_bank  <= 1'b0;
      setting_phase_expected  <= 14'd4167;
      setting_phase_tolerance <= 12'd400;
      setting_timing_config   <= 2'd1;
    end
  end

  assign host_reset_request    = 1'b0;
  assign trigger_reset_request = 1'b0;
  assign weight_write          = 1'b0;
  assign weight_ebr            = '0;
  assign weight_address        = '0;
  assign weight_data           = '0;
  assign table_write           = 1'b0;
  assign table_endcap          = 1'b0;
  assign table_index           = '0;
  assign table_data            = '0;

  // CLOCK AND RESET CONTROL
  logic        heartbeat;
  logic        phase_done;
  logic        phase_lost;
  logic        phase_corrected;
  logic [13:0] phase_edge_ps;
  logic        trigger_reset;
  logic        measure_reset;
  logic [2:0]  controller_state;
  logic        trigger_running;
  logic [15:0] clock_loss_count;
  logic [15:0] trigger_reset_count;
  logic [15:0] start_failure_count;

  ofu_reset_control #(
    .LOCK_TIMEOUT_CYCLES (LOCK_TIMEOUT_CYCLES),
    .LOCK_STABLE_CYCLES  (LOCK_STABLE_CYCLES)
  ) u_reset_control (
    .clk_host              (clk_host),
    .host_locked           (host_locked),
    .trigger_locked        (trigger_locked),
    .heartbeat             (heartbeat),
    .phase_done            (phase_done),
    .phase_lost            (phase_lost),
    .host_reset_request    (host_reset_request),
    .trigger_reset_request (trigger_reset_request),
    .rst_power             (rst_power),
    .rst_host              (rst_host),
    .trigger_reset         (trigger_reset),
    .measure_reset         (measure_reset),
    .pll_reset             (pll_reset),
    .eclk_stop             (eclk_stop),
    .clkdiv_reset          (clkdiv_reset),
    .state                 (controller_state),
    .trigger_running       (trigger_running),
    .clock_loss_count      (clock_loss_count),
    .trigger_reset_count   (trigger_reset_count),
    .start_failure_count   (start_failure_count)
  );

  logic rst_sys;
  logic rst_measure;

  ofu_reset_sync u_rst_sys_sync (
    .clk       (clk_sys),
    .reset_in  (trigger_reset),
    .reset_out (rst_sys)
  );

  // UNIT RESETS
  // One registered copy of the trigger reset per unit, kept apart so that synthesis cannot merge
  // them back into one flop whose net spans the die. Every copy is one tick behind rst_sys, so
  // the units still leave reset together. The output link keeps rst_sys itself, because its
  // ODDRX2F reset must assert while clk_sys is stopped.
  (* keep *) logic [3:0] rst_link;
  (* keep *) logic [3:0] rst_engine;
  (* keep *) logic       rst_match;
  (* keep *) logic       rst_sort;

  always_ff @(posedge clk_sys) begin
    rst_link   <= {4{rst_sys}};
    rst_engine <= {4{rst_sys}};
    rst_match  <= rst_sys;
    rst_sort   <= rst_sys;
  end

  ofu_reset_sync u_rst_measure_sync (
    .clk       (clk_sys),
    .reset_in  (measure_reset),
    .reset_out (rst_measure)
  );

  // SETTINGS INTO CLK_SYS
  logic [6:0]  phi_window;
  logic [4:0]  eta_window;
  logic [3:0]  mask_force;
  logic [15:0] error_threshold;
  logic [13:0] phase_expected;
  logic [11:0] phase_tolerance;
  logic [1:0]  timing_config;

  ofu_setting_sync #(.WIDTH(7 + 5 + 4 + 16 + 14 + 12 + 2)) u_setting_sync (
    .clk (clk_sys),
    .d   ({setting_phi_window, setting_eta_window, setting_mask_force, setting_error_threshold,
           setting_phase_expected, setting_phase_tolerance, setting_timing_config}),
    .q   ({phi_window, eta_window, mask_force, error_threshold,
           phase_expected, phase_tolerance, timing_config})
  );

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
    .edge_ps         (phase_edge_ps),
    .crossing_mark   (crossing_mark),
    .heartbeat       (heartbeat)
  );

  // TIMING
  logic [1:0]  phase;
  logic [11:0] bunch;
  logic        bunch_zero;
  logic        timing_valid;
  logic        read_strobe;
  logic [11:0] read_bunch;
  logic        accept;
  logic        event_reset;

  ofu_timing #(
    .ORBIT       (ORBIT),
    .READ_OFFSET (READ_OFFSET)
  ) u_timing (
    .clk_sys       (clk_sys),
    .rst_sys       (rst_sys),
    .bc_reset_pin  (bc_reset),
    .ev_reset_pin  (ev_reset),
    .l1_accept_pin (l1_accept),
    .crossing_mark (crossing_mark),
    .sample_select (timing_config),
    .phase         (phase),
    .bunch         (bunch),
    .bunch_zero    (bunch_zero),
    .timing_valid  (timing_valid),
    .read_strobe   (read_strobe),
    .read_bunch    (read_bunch),
    .l1_accept     (accept),
    .ev_reset      (event_reset)
  );

  // INPUT LINKS
  logic [3:0]        frame_strobe;
  logic [3:0][83:0]  frame;
  logic [3:0]        frame_ok;
  logic [3:0]        link_locked;
  logic [3:0][6:0]   lane_locked;
  logic [3:0]        link_masked;
  logic [3:0][7:0]   link_margin;
  logic [3:0]        crc_error;
  logic [3:0]        bunch_error;
  logic [3:0]        missing_frame;

  for (genvar k = 0; k < 4; k++) begin : g_link
    ofu_link_rx #(.ORBIT(ORBIT)) u_link_rx (
      .clk_edge        (k < 2 ? clk_edge_left : clk_edge_right),
      .clk_sys         (clk_sys),
      .rst_sys         (rst_link[k]),
      .lane_pad        (link_in[7 * k +: 7]),
      .phase           (phase),
      .read_strobe     (read_strobe),
      .read_bunch      (read_bunch),
      .mask_force      (mask_force[k]),
      .error_threshold (error_threshold),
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
  // whole tick to cross the die. Playback frames replace the aligned frames in the same register.
  logic [3:0]        playback_enable;
  logic [3:0][83:0]  playback_frame;
  logic              match_in_strobe;
  logic [3:0][83:0]  match_frame;
  logic [3:0]        match_frame_ok;

  assign playback_enable = '0;
  assign playback_frame  = '0;

  always_ff @(posedge clk_sys) begin
    match_in_strobe <= rst_match ? 1'b0 : frame_strobe[0];
    for (int k = 0; k < 4; k++) begin
      match_frame[k]    <= playback_enable[k] ? playback_frame[k] : frame[k];
      match_frame_ok[k] <= playback_enable[k] || frame_ok[k];
    end
  end

  // CANDIDATES
  // Barrel b is candidate b mod 3 of link b / 3, endcap e is candidate e mod 3 of link 2 + e / 3.
  logic [11:0][23:0] candidates;

  for (genvar b = 0; b < 6; b++) begin : g_barrel
    assign candidates[b] = match_frame[b / 3][24 * (b % 3) +: 24];
  end

  for (genvar e = 0; e < 6; e++) begin : g_endcap
    assign candidates[6 + e] = match_frame[2 + e / 3][24 * (e % 3) +: 24];
  end

  // PAIR MATCHING
  logic              match_strobe;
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
    .phi_window     (phi_window),
    .eta_window     (eta_window),
    .out_strobe     (match_strobe),
    .pair_valid     (pair_valid),
    .pair_features  (pair_features),
    .pair_region    (pair_region),
    .pair_barrel    (pair_barrel),
    .pair_endcap    (pair_endcap),
    .used           (used),
    .candidates_out (match_candidates)
  );

  // WEIGHT BANK
  logic active_bank;
  logic active_bank_host;
  logic bank_armed;

  ofu_weight_bank u_weight_bank (
    .clk_host         (clk_host),
    .rst_host         (rst_host),
    .requested_bank   (setting_requested_bank),
    .active_bank_host (active_bank_host),
    .armed            (bank_armed),
    .clk_sys          (clk_sys),
    .rst_sys          (rst_sys),
    .bunch_zero       (bunch_zero),
    .active_bank      (active_bank)
  );

  // NETWORK ENGINES
  // Weight writes are refused while the host side is in reset or a swap is armed.
  logic             weight_write_allowed;
  logic [3:0]       engine_strobe;
  logic [3:0]       engine_valid;
  logic [3:0][8:0]  engine_pt;
  logic [3:0][5:0]  engine_displacement;

  assign weight_write_allowed = weight_write && !rst_host && !bank_armed;

  for (genvar k = 0; k < 4; k++) begin : g_engine
    ofu_engine #(.INIT_DIR(INIT_DIR)) u_engine (
      .clk_sys        (clk_sys),
      .rst_sys        (rst_engine[k]),
      .in_strobe      (match_strobe),
      .in_valid       (pair_valid[k]),
      .features       (pair_features[k]),
      .region         (pair_region[k]),
      .bank           (active_bank),
      .out_strobe     (engine_strobe[k]),
      .out_valid      (engine_valid[k]),
      .pt             (engine_pt[k]),
      .displacement   (engine_displacement[k]),
      .clk_host       (clk_host),
      .weight_write   (weight_write_allowed),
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
    .match_strobe        (match_strobe),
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
    if (rst_sys) begin
      out_timing_valid <= 1'b0;
      path_valid       <= 1'b0;
    end else begin
      out_timing_valid <= timing_valid;
      if (sort_strobe) path_valid <= 1'b1;
    end
  end

  ofu_out_link #(.ORBIT(ORBIT)) u_out_link (
    .clk_edge     (clk_edge_left),
    .clk_sys      (clk_sys),
    .rst_sys      (rst_sys),
    .phase        (phase),
    .in_strobe    (sort_strobe),
    .muons        (sort_muons),
    .bunch        (out_bunch),
    .timing_valid (out_timing_valid),
    .path_valid   (path_valid || sort_strobe),
    .lane_pad     (out_link)
  );

  // ETHERNET TRANSMIT
  // The MAC comes later. TXC is forwarded from clk_host and the data pins send idle.
  ODDRX1F #(.GSR("DISABLED")) u_txc_flop (
    .SCLK (clk_host), .RST (1'b0), .D0 (1'b1), .D1 (1'b0), .Q (rgmii_txc)
  );

  ODDRX1F #(.GSR("DISABLED")) u_tx_ctl_flop (
    .SCLK (clk_host), .RST (1'b0), .D0 (1'b0), .D1 (1'b0), .Q (rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F #(.GSR("DISABLED")) u_txd_flop (
      .SCLK (clk_host), .RST (1'b0), .D0 (1'b0), .D1 (1'b0), .Q (rgmii_txd[i])
    );
  end

  // ETHERNET RECEIVE
  // The receive flops are kept without a load so that the pins and the RXC clock
  // path are placed and timed before the MAC exists.
  logic [1:0] rx_ctl_pair;
  logic [3:0][1:0] rxd_pair;

  (* keep *)
  IDDRX1F #(.GSR("DISABLED")) u_rx_ctl_flop (
    .D (rgmii_rx_ctl), .SCLK (rgmii_rxc), .RST (1'b0), .Q0 (rx_ctl_pair[0]), .Q1 (rx_ctl_pair[1])
  );

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    (* keep *)
    IDDRX1F #(.GSR("DISABLED")) u_rxd_flop (
      .D (rgmii_rxd[i]), .SCLK (rgmii_rxc), .RST (1'b0), .Q0 (rxd_pair[i][0]), .Q1 (rxd_pair[i][1])
    );
  end

  // PHY MANAGEMENT
  // MDIO is released to its pull-up and MDC is held low until the MDIO master exists.
  logic phy_reset_hold;

  always_ff @(posedge clk_host) phy_reset_hold <= rst_power;

  assign phy_reset_n = !phy_reset_hold;
  assign mdc         = 1'b0;

  BB u_mdio_buffer (.I (1'b0), .T (1'b1), .O (), .B (mdio));

endmodule
