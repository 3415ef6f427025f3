// Clocking, reset control, weight bank swap and Ethernet link of the top level on their own pins.
module crossing_probe (
  input  logic       crossing_clk,
  input  logic       crossing_ref,
  input  logic       osc_clk,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       mdc,
  output logic       phy_reset_n,
  output logic [1:0] out_link
);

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

  // HOST STIMULUS
  logic [23:0] host_count = '0;

  always_ff @(posedge clk_host) host_count <= host_count + 1'b1;

  // CLOCK AND RESET CONTROL
  logic        rst_power;
  logic        rst_host;
  logic        heartbeat;
  logic        phase_done;
  logic        phase_lost;
  logic        phase_corrected;
  logic [13:0] phase_edge_ps;
  logic        trigger_reset;
  logic        measure_reset;
  logic        receive_reset;
  logic [2:0]  controller_state;
  logic        rx_heartbeat;
  logic        rx_link_up;
  logic [31:0] clock_loss_count;

  ofu_reset_control u_reset_control (
    .clk_host               (clk_host),
    .host_locked            (host_locked),
    .trigger_locked         (trigger_locked),
    .heartbeat              (heartbeat),
    .phase_done             (phase_done),
    .phase_lost             (phase_lost),
    .phase_corrected        (phase_corrected),
    .rx_heartbeat           (rx_heartbeat),
    .rx_link_up             (rx_link_up),
    .host_reset_request     (host_count[23] && host_count[3:0] == 4'd0),
    .trigger_reset_request  (host_count[22] && host_count[3:0] == 4'd1),
    .rst_power              (rst_power),
    .rst_host               (rst_host),
    .trigger_reset          (trigger_reset),
    .measure_reset          (measure_reset),
    .receive_reset          (receive_reset),
    .pll_reset              (pll_reset),
    .eclk_stop              (eclk_stop),
    .clkdiv_reset           (clkdiv_reset),
    .state                  (controller_state),
    .trigger_running        (),
    .host_pll_locked        (),
    .trigger_pll_locked     (),
    .clock_present          (),
    .heartbeat_present      (),
    .phase_passed           (),
    .phase_failed           (),
    .receive_clock_present  (),
    .receive_link_up        (),
    .clock_loss_count       (clock_loss_count),
    .trigger_reset_count    (),
    .start_failure_count    (),
    .phase_correction_count ()
  );

  logic rst_sys;
  logic rst_measure;
  logic rst_rx;

  logic rst_sys_synced;
  logic rst_sys_spare;

  ofu_reset_sync u_rst_sys_sync     (.clk (clk_sys), .reset_in (trigger_reset), .reset_out (rst_sys_synced));
  ofu_reset_copies #(.COPIES(2)) u_rst_sys_copies (
    .clk (clk_sys), .reset_in (trigger_reset), .reset_synced (rst_sys_synced), .reset_out ({rst_sys_spare, rst_sys})
  );
  ofu_reset_sync u_rst_measure_sync (.clk (clk_sys), .reset_in (measure_reset), .reset_out (rst_measure));
  ofu_reset_sync u_rst_rx_sync      (.clk (clk_rx),  .reset_in (receive_reset), .reset_out (rst_rx));

  logic [3:0] power_rx = 4'b1111;

  always_ff @(posedge clk_rx) power_rx <= {power_rx[2:0], 1'b0};

  // PHASE MEASUREMENT AND ITS SETTINGS
  logic [13:0] phase_expected;
  logic [11:0] phase_tolerance;
  logic        crossing_mark;

  ofu_setting_sync #(.WIDTH(14 + 12)) u_setting_sync (
    .clk (clk_sys),
    .d   ({host_count[13:0], host_count[23:12]}),
    .q   ({phase_expected, phase_tolerance})
  );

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

  // WEIGHT BANK SWAP
  logic [11:0] bunch = '0;
  logic        active_bank;
  logic        active_bank_host;

  always_ff @(posedge clk_sys) bunch <= crossing_mark ? '0 : bunch + 1'b1;

  ofu_weight_bank u_weight_bank (
    .clk_host         (clk_host),
    .rst_host         (rst_host),
    .requested_bank   (host_count[20]),
    .active_bank_host (active_bank_host),
    .armed            (),
    .clk_sys          (clk_sys),
    .rst_sys          (rst_sys),
    .bunch_zero       (bunch == '0),
    .active_bank      (active_bank)
  );

  // ETHERNET LINK
  logic       rx_valid;
  logic [7:0] rx_data;
  logic       rx_last;
  logic       rx_speed_1000;
  logic       rx_full_duplex;
  logic       tx_ready;
  logic       tx_idle;
  logic       mdio_busy;
  logic [15:0] mdio_read_data;

  ofu_eth_link #(.PHY_RESET_CYCLES(1250)) u_eth_link (
    .clk_host            (clk_host),
    .clk_host_90         (clk_host_90),
    .rst_host            (rst_host),
    .rst_power           (rst_power),
    .clk_rx              (clk_rx),
    .rst_rx              (rst_rx),
    .rst_power_rx        (power_rx[3]),
    .rgmii_txc           (rgmii_txc),
    .rgmii_tx_ctl        (rgmii_tx_ctl),
    .rgmii_txd           (rgmii_txd),
    .rgmii_rx_ctl        (rgmii_rx_ctl),
    .rgmii_rxd           (rgmii_rxd),
    .mdc                 (mdc),
    .mdio_out            (),
    .mdio_enable         (),
    .mdio_in             (1'b1),
    .phy_reset_n         (phy_reset_n),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_last             (rx_last),
    .rx_ready            (host_count[0]),
    .rx_link_up          (rx_link_up),
    .rx_speed_1000       (rx_speed_1000),
    .rx_full_duplex      (rx_full_duplex),
    .rx_heartbeat        (rx_heartbeat),
    .rx_frames_count     (),
    .rx_fcs_errors_count (),
    .rx_dropped_count    (),
    .rx_discarded_count  (),
    .tx_valid            (host_count[5]),
    .tx_data             (host_count[15:8]),
    .tx_last             (host_count[4:0] == 5'd31),
    .tx_ready            (tx_ready),
    .tx_idle             (tx_idle),
    .mdio_start          (host_count[17:0] == '0),
    .mdio_read           (host_count[18]),
    .mdio_phy            (host_count[23:19]),
    .mdio_register       (host_count[22:18]),
    .mdio_write_data     (host_count[15:0]),
    .mdio_divider        (8'd25),
    .mdio_busy           (mdio_busy),
    .mdio_read_data      (mdio_read_data),
    .phy_reset_command   (host_count[23:0] == 24'd5)
  );

  // OBSERVATION
  // Every result is folded into one output per domain, so that none of the logic is removed.
  logic [1:0] rx_status_seen;

  sync_level #(.WIDTH(2)) u_rx_status_sync (
    .clk (clk_host),
    .d   ({rx_speed_1000, rx_full_duplex}),
    .q   (rx_status_seen)
  );

  always_ff @(posedge clk_host) begin
    out_link[0] <= ^{rx_valid, rx_data, rx_last, tx_ready, tx_idle, mdio_busy, mdio_read_data,
                     controller_state, clock_loss_count, active_bank_host, rst_host,
                     rx_status_seen};
  end

  always_ff @(posedge clk_sys) out_link[1] <= ^{active_bank, phase_edge_ps, rst_sys, rst_sys_spare};

endmodule
