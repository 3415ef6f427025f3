// Testbench of both register blocks joined by the bridge, the weight bank swap and the receive reset.
module tb_ofu_registers;
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [31:0] VERSION        = 32'h0102_0003;
  localparam logic [31:0] BUILD_COMMIT   = 32'h1234_ABCD;
  localparam logic [31:0] BUILD_INFO     = 32'h8000_0DEC;
  localparam int          BRIDGE_TIMEOUT = 256;
  localparam int          HELD_STRETCH   = 16;    // CONTROLLER_STATUS.trigger reset held after the release
  localparam int          DRAIN_TICKS    = 19;    // ENGINE_LATENCY - 1
  localparam int          RX_GAP_CYCLES         = 16;     // heartbeat interval, in clk_host cycles, that makes RXC absent
  localparam int          RX_PRESENT_INTERVALS  = 32;     // heartbeat intervals in a row that make RXC present
  localparam int          RX_LATENCY_CYCLES     = 6;      // clk_host cycles, two-flop synchronizer and controller flops
  localparam int          RX_PERIOD_25          = 40000;  // ps, PHY at 100 Mb/s
  localparam int          RX_PERIOD_TOO_SLOW    = 18000;  // ps, 55.6 MHz
  localparam int          RX_PERIOD_FAST_ENOUGH = 14000;  // ps, 71.4 MHz

  // HOST ADDRESSES
  localparam logic [31:0] SCRATCH             = 32'h0000_0010;
  localparam logic [31:0] CONTROLLER_STATUS   = 32'h0000_0100;
  localparam logic [31:0] TRIGGER_RESET       = 32'h0000_0104;
  localparam logic [31:0] HOST_RESET          = 32'h0000_0108;
  localparam logic [31:0] PHASE_EXPECTED      = 32'h0000_010C;
  localparam logic [31:0] PHASE_MEASURED      = 32'h0000_0110;
  localparam logic [31:0] MAC_ADDRESS_HIGH    = 32'h0000_0200;
  localparam logic [31:0] MAC_ADDRESS_LOW     = 32'h0000_0204;
  localparam logic [31:0] IP_ADDRESS          = 32'h0000_0208;
  localparam logic [31:0] ETHERNET_STATUS     = 32'h0000_020C;
  localparam logic [31:0] PHY_RESET           = 32'h0000_0210;
  localparam logic [31:0] MDIO_COMMAND        = 32'h0000_0280;
  localparam logic [31:0] MDIO_STATUS         = 32'h0000_0284;
  localparam logic [31:0] MDIO_DIVIDER        = 32'h0000_0288;
  localparam logic [31:0] SNAPSHOT            = 32'h0000_0300;
  localparam logic [31:0] SNAPSHOT_STATUS     = 32'h0000_0304;
  localparam logic [31:0] SENDER_CONTROL      = 32'h0000_0400;
  localparam logic [31:0] DESTINATION_IP      = 32'h0000_040C;
  localparam logic [31:0] READOUT_PORTS       = 32'h0000_0410;
  localparam logic [31:0] SENDER_STATUS       = 32'h0000_0414;
  localparam logic [31:0] WEIGHT_BANK         = 32'h0000_0500;
  localparam logic [31:0] WEIGHT_SELECT       = 32'h0000_0504;
  localparam logic [31:0] WEIGHT_DATA_LOW     = 32'h0000_0508;
  localparam logic [31:0] WEIGHT_WRITE        = 32'h0000_050C;

  // CLK_SYS ADDRESSES
  localparam logic [31:0] TIMING_STATUS       = 32'h0002_0000;
  localparam logic [31:0] TIMING_CONFIG       = 32'h0002_0004;
  localparam logic [31:0] SNAPSHOT_DONE_SYS   = 32'h0002_0008;
  localparam logic [31:0] EVENT_NUMBER        = 32'h0002_000C;
  localparam logic [31:0] LINK_BLOCK          = 32'h0002_0100;
  localparam logic [31:0] MATCH_WINDOWS       = 32'h0002_0200;
  localparam logic [31:0] BARREL_PT           = 32'h0002_1000;
  localparam logic [31:0] ENDCAP_PT           = 32'h0002_1200;

  // RESULT CODES
  localparam logic [2:0] CODE_OK      = 3'd0;
  localparam logic [2:0] CODE_DECODE  = 3'd1;
  localparam logic [2:0] CODE_REFUSED = 3'd2;
  localparam logic [2:0] CODE_ABSENT  = 3'd3;
  localparam logic [2:0] CODE_NONE    = 3'd7;    // no bus_done

  // FORWARDED TARGETS
  localparam int TARGET_HOST_SPY    = 0;
  localparam int TARGET_HOST_TRACE  = 1;
  localparam int TARGET_SYS_READOUT = 2;
  localparam int TARGET_SYS_SPY     = 3;
  localparam int TARGET_SYS_TRACE   = 4;
  localparam int TARGETS            = 5;
  localparam int TARGET_NONE        = -1;

  // CLOCKS
  int    host_period = 8000;
  int    sys_period  = 8334;
  int    rx_period   = 8001;
  int    seed        = 1;
  string map_file    = "tb/units/registers/register_map.txt";
  string case_folder = "";

  logic clk_host    = 1'b0;
  logic sys_free    = 1'b0;
  logic sys_step    = 1'b0;
  logic sys_running = 1'b1;
  logic rx_free     = 1'b0;
  logic rx_running  = 1'b1;
  logic clk_sys;
  logic clk_rx;

  // clk_sys and clk_rx can be stopped, and clk_sys can be stepped by hand for the trace replays.
  assign clk_sys = sys_running ? sys_free : sys_step;
  assign clk_rx  = rx_running & rx_free;

  initial begin
    void'($value$plusargs("host_period=%d", host_period));
    void'($value$plusargs("sys_period=%d", sys_period));
    void'($value$plusargs("rx_period=%d", rx_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("map=%s", map_file));
    void'($value$plusargs("cases=%s", case_folder));
    fork
      forever begin
        #(host_period / 2) clk_host = 1'b1;
        #(host_period - host_period / 2) clk_host = 1'b0;
      end
      begin
        #1313;
        forever begin
          #(sys_period / 2) sys_free = 1'b1;
          #(sys_period - sys_period / 2) sys_free = 1'b0;
        end
      end
      begin
        #2711;
        forever begin
          #(rx_period / 2) rx_free = 1'b1;
          #(rx_period - rx_period / 2) rx_free = 1'b0;
        end
      end
    join_none
  end

  // CLOCK AND RESET CONTROLLER
  // Its receive reset, power-on and host reset are used as at the top level. The trigger reset is
  // driven by the testbench instead, so that clk_sys can be stopped without a restart.
  logic host_locked  = 1'b0;
  logic rx_heartbeat = 1'b0;
  logic rx_link_up   = 1'b1;
  logic host_reset_request;
  logic rst_power;
  logic rst_host_control;
  logic extra_host_reset = 1'b0;
  logic rst_host;
  logic receive_reset;
  logic receive_clock_present;
  logic receive_link_up;
  logic rst_rx;

  ofu_reset_control #(
    .POWER_ON_CYCLES (64)
  ) u_control (
    .clk_host               (clk_host),
    .host_locked            (host_locked),
    .trigger_locked         (1'b0),
    .heartbeat              (1'b0),
    .phase_done             (1'b0),
    .phase_lost             (1'b0),
    .phase_corrected        (1'b0),
    .rx_heartbeat           (rx_heartbeat),
    .rx_link_up             (rx_link_up),
    .host_reset_request     (host_reset_request),
    .trigger_reset_request  (1'b0),
    .rst_power              (rst_power),
    .rst_host               (rst_host_control),
    .trigger_reset          (),
    .measure_reset          (),
    .receive_reset          (receive_reset),
    .pll_reset              (),
    .eclk_stop              (),
    .clkdiv_reset           (),
    .state                  (),
    .trigger_running        (),
    .host_pll_locked        (),
    .trigger_pll_locked     (),
    .clock_present          (),
    .heartbeat_present      (),
    .phase_passed           (),
    .phase_failed           (),
    .receive_clock_present  (receive_clock_present),
    .receive_link_up        (receive_link_up),
    .clock_loss_count       (),
    .trigger_reset_count    (),
    .start_failure_count    (),
    .phase_correction_count ()
  );

  assign rst_host = rst_host_control | extra_host_reset;

  ofu_reset_sync u_rst_rx_sync (.clk(clk_rx), .reset_in(receive_reset), .reset_out(rst_rx));

  // TRIGGER RESET AND CLK_SYS POWER-ON
  logic       trigger_reset = 1'b1;
  logic       measure_reset = 1'b1;
  logic       rst_sys;
  logic [3:0] power_sys = 4'b1111;
  logic       rst_power_sys;

  ofu_reset_sync u_rst_sys_sync (.clk(clk_sys), .reset_in(trigger_reset), .reset_out(rst_sys));

  always_ff @(posedge clk_sys) power_sys <= {power_sys[2:0], 1'b0};
  assign rst_power_sys = power_sys[3];

  // HOST BLOCK SIGNALS
  logic             bus_request = 1'b0;
  logic             bus_write = 1'b0;
  logic [31:0]      bus_address = '0;
  logic [31:0]      bus_write_data = '0;
  logic             bus_done;
  logic [2:0]       bus_result;
  logic [31:0]      bus_read_data;

  logic             bridge_request;
  logic             bridge_write;
  logic [15:0]      bridge_address;
  logic [31:0]      bridge_write_data;
  logic             bridge_acknowledge;
  logic [1:0]       bridge_result;
  logic [31:0]      bridge_read_data;

  logic             status_host_pll = 1'b0;
  logic             status_trigger_pll = 1'b0;
  logic             status_clock_present = 1'b0;
  logic             status_heartbeat = 1'b0;
  logic             status_phase_passed = 1'b0;
  logic             status_phase_failed = 1'b0;
  logic [31:0]      clock_loss_count = '0;
  logic [31:0]      trigger_reset_count = '0;
  logic [31:0]      phase_correction_count = '0;
  logic             trigger_reset_request;
  logic [14:0]      phase_expected;
  logic [11:0]      phase_tolerance;
  logic             timing_valid = 1'b0;          // clk_sys
  logic             path_valid = 1'b0;            // clk_sys
  logic [13:0]      phase_edge_ps = '0;           // clk_sys
  logic             phase_corrected = 1'b0;       // clk_sys
  logic             phase_marginal = 1'b0;        // clk_sys

  logic             reply_left = 1'b0;
  logic             transmit_idle = 1'b1;
  logic             host_reset_pending;
  logic             phy_reset_command;
  logic [47:0]      unit_mac;
  logic [31:0]      unit_ip;

  logic             rx_speed_1000 = 1'b0;         // clk_rx
  logic             rx_full_duplex = 1'b0;        // clk_rx
  logic [3:0][31:0] rx_counts = '0;               // clk_rx, frames, FCS errors, dropped, discarded
  logic [9:0]       host_events = '0;             // RX_IGNORED to REQUESTS_STALE, PACKETS_SENT, RECORDS_SENT

  logic             mdio_start;
  logic             mdio_read;
  logic [4:0]       mdio_phy;
  logic [4:0]       mdio_register;
  logic [15:0]      mdio_write_data;
  logic [7:0]       mdio_divider;
  logic             mdio_busy = 1'b0;
  logic [15:0]      mdio_read_data = '0;

  logic             sender_enable;
  logic [47:0]      destination_mac;
  logic [31:0]      destination_ip;
  logic [15:0]      destination_port;
  logic [15:0]      source_port;
  logic             sender_busy = 1'b0;
  logic [31:0]      packet_counter = '0;
  logic [9:0]       event_words_waiting = '0;

  logic             requested_bank;
  logic             active_bank_host;
  logic             armed;
  logic             weight_write;
  logic [4:0]       weight_ebr;
  logic [6:0]       weight_address;
  logic [35:0]      weight_data;
  logic [7:0]       snapshot_request;
  logic             snapshot_pending;

  // FORWARDED TARGET PORTS
  logic [TARGETS-1:0]       target_request;
  logic [TARGETS-1:0]       target_write;
  logic [TARGETS-1:0][20:0] target_address;
  logic [TARGETS-1:0][31:0] target_write_data;
  logic [TARGETS-1:0]       target_done;
  logic [TARGETS-1:0][2:0]  target_result;
  logic [TARGETS-1:0][31:0] target_read_data;
  logic [2:0]               answer_result [TARGETS];
  logic [31:0]              answer_data [TARGETS];
  int                       answer_delay [TARGETS];

  initial begin
    for (int t = 0; t < TARGETS; t++) begin
      answer_result[t] = CODE_OK;
      answer_data[t]   = '0;
      answer_delay[t]  = 1;
    end
  end

  ofu_host_registers #(
    .VERSION        (VERSION),
    .BUILD_COMMIT   (BUILD_COMMIT),
    .BUILD_INFO     (BUILD_INFO),
    .BRIDGE_TIMEOUT (BRIDGE_TIMEOUT)
  ) u_host (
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
    .spy_reg_request        (target_request[TARGET_HOST_SPY]),
    .spy_reg_write          (target_write[TARGET_HOST_SPY]),
    .spy_reg_address        (target_address[TARGET_HOST_SPY]),
    .spy_reg_write_data     (target_write_data[TARGET_HOST_SPY]),
    .spy_reg_done           (target_done[TARGET_HOST_SPY]),
    .spy_reg_result         (target_result[TARGET_HOST_SPY]),
    .spy_reg_read_data      (target_read_data[TARGET_HOST_SPY]),
    .trace_reg_request      (target_request[TARGET_HOST_TRACE]),
    .trace_reg_write        (target_write[TARGET_HOST_TRACE]),
    .trace_reg_address      (target_address[TARGET_HOST_TRACE]),
    .trace_reg_write_data   (target_write_data[TARGET_HOST_TRACE]),
    .trace_reg_done         (target_done[TARGET_HOST_TRACE]),
    .trace_reg_result       (target_result[TARGET_HOST_TRACE]),
    .trace_reg_read_data    (target_read_data[TARGET_HOST_TRACE]),
    .bridge_request         (bridge_request),
    .bridge_write           (bridge_write),
    .bridge_address         (bridge_address),
    .bridge_write_data      (bridge_write_data),
    .bridge_acknowledge     (bridge_acknowledge),
    .bridge_acknowledge_seen(),
    .bridge_result          (bridge_result),
    .bridge_read_data       (bridge_read_data),
    .trigger_reset          (trigger_reset),
    .measure_reset          (measure_reset),
    .host_pll_locked        (status_host_pll),
    .trigger_pll_locked     (status_trigger_pll),
    .clock_present          (status_clock_present),
    .heartbeat_present      (status_heartbeat),
    .phase_passed           (status_phase_passed),
    .phase_failed           (status_phase_failed),
    .receive_reset          (receive_reset),
    .receive_clock_present  (receive_clock_present),
    .receive_link_up        (receive_link_up),
    .clock_loss_count       (clock_loss_count),
    .trigger_reset_count    (trigger_reset_count),
    .phase_correction_count (phase_correction_count),
    .trigger_reset_request  (trigger_reset_request),
    .host_reset_request     (host_reset_request),
    .phase_expected         (phase_expected),
    .phase_tolerance        (phase_tolerance),
    .timing_valid           (timing_valid),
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
    .rx_frames_count        (rx_counts[0]),
    .rx_fcs_errors_count    (rx_counts[1]),
    .rx_dropped_count       (rx_counts[2]),
    .rx_discarded_count     (rx_counts[3]),
    .rx_ignored             (host_events[0]),
    .tx_frame               (host_events[1]),
    .arp_reply              (host_events[2]),
    .icmp_reply             (host_events[3]),
    .requests_executed      (host_events[4]),
    .requests_repeated      (host_events[5]),
    .requests_rejected      (host_events[6]),
    .requests_stale         (host_events[7]),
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
    .packet_sent            (host_events[8]),
    .record_sent            (host_events[9]),
    .event_words_waiting    (event_words_waiting),
    .requested_bank         (requested_bank),
    .active_bank_host       (active_bank_host),
    .armed                  (armed),
    .weight_write           (weight_write),
    .weight_ebr             (weight_ebr),
    .weight_address         (weight_address),
    .weight_data            (weight_data),
    .snapshot_request       (snapshot_request),
    .snapshot_pending       (snapshot_pending)
  );

  // CLK_SYS BLOCK SIGNALS
  logic             snapshot_sys;
  logic [11:0]      bunch = '0;
  logic [1:0]       phase = '0;
  logic             event_synchronized = 1'b0;
  logic [23:0]      event_number = '0;
  logic             bc_reset = 1'b0;
  logic             ev_reset = 1'b0;
  logic             l1_accept = 1'b0;
  logic             orbit_error = 1'b0;
  logic [1:0]       timing_config;
  logic [3:0]       link_locked = '0;
  logic [3:0]       link_masked = '1;
  logic [3:0][6:0]  lane_locked = '0;
  logic [3:0][7:0]  link_margin = '0;
  logic [3:0]       crc_error = '0;
  logic [3:0]       bunch_error = '0;
  logic [3:0]       missing_frame = '0;
  logic [3:0]       link_mask;
  logic [3:0][15:0] link_threshold;
  logic [6:0]       phi_window;
  logic [4:0]       eta_window;
  logic [3:0]       engine_strobe = '0;
  logic [3:0]       engine_valid = '0;
  logic [3:0][8:0]  engine_pt = '0;
  logic             table_write;
  logic             table_endcap;
  logic [6:0]       table_index;
  logic [8:0]       table_data;

  ofu_sys_registers u_sys (
    .clk_sys                (clk_sys),
    .rst_sys                (rst_sys),
    .rst_power_sys          (rst_power_sys),
    .bridge_request         (bridge_request),
    .bridge_write           (bridge_write),
    .bridge_address         (bridge_address),
    .bridge_write_data      (bridge_write_data),
    .bridge_acknowledge     (bridge_acknowledge),
    .bridge_result          (bridge_result),
    .bridge_read_data       (bridge_read_data),
    .readout_reg_request    (target_request[TARGET_SYS_READOUT]),
    .readout_reg_write      (target_write[TARGET_SYS_READOUT]),
    .readout_reg_address    (target_address[TARGET_SYS_READOUT]),
    .readout_reg_write_data (target_write_data[TARGET_SYS_READOUT]),
    .readout_reg_done       (target_done[TARGET_SYS_READOUT]),
    .readout_reg_result     (target_result[TARGET_SYS_READOUT]),
    .readout_reg_read_data  (target_read_data[TARGET_SYS_READOUT]),
    .spy_reg_request        (target_request[TARGET_SYS_SPY]),
    .spy_reg_write          (target_write[TARGET_SYS_SPY]),
    .spy_reg_address        (target_address[TARGET_SYS_SPY]),
    .spy_reg_write_data     (target_write_data[TARGET_SYS_SPY]),
    .spy_reg_done           (target_done[TARGET_SYS_SPY]),
    .spy_reg_result         (target_result[TARGET_SYS_SPY]),
    .spy_reg_read_data      (target_read_data[TARGET_SYS_SPY]),
    .trace_reg_request      (target_request[TARGET_SYS_TRACE]),
    .trace_reg_write        (target_write[TARGET_SYS_TRACE]),
    .trace_reg_address      (target_address[TARGET_SYS_TRACE]),
    .trace_reg_write_data   (target_write_data[TARGET_SYS_TRACE]),
    .trace_reg_done         (target_done[TARGET_SYS_TRACE]),
    .trace_reg_result       (target_result[TARGET_SYS_TRACE]),
    .trace_reg_read_data    (target_read_data[TARGET_SYS_TRACE]),
    .clk_host               (clk_host),
    .snapshot_request       (snapshot_request),
    .snapshot_sys           (snapshot_sys),
    .bunch                  (bunch),
    .phase                  (phase),
    .timing_valid           (timing_valid),
    .event_synchronized     (event_synchronized),
    .event_number           (event_number),
    .bc_reset               (bc_reset),
    .ev_reset               (ev_reset),
    .l1_accept              (l1_accept),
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

  // WEIGHT BANK
  logic bunch_zero = 1'b0;
  logic active_bank;

  ofu_weight_bank u_bank (
    .clk_host         (clk_host),
    .rst_host         (rst_host),
    .requested_bank   (requested_bank),
    .active_bank_host (active_bank_host),
    .armed            (armed),
    .clk_sys          (clk_sys),
    .rst_sys          (rst_sys),
    .bunch_zero       (bunch_zero),
    .active_bank      (active_bank)
  );

  // DUMMY TARGETS
  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    tb_register_target u_target (
      .clk            (t < TARGET_SYS_READOUT ? clk_host : clk_sys),
      .rst            (t < TARGET_SYS_READOUT ? rst_host : rst_sys),
      .reg_request    (target_request[t]),
      .reg_write      (target_write[t]),
      .reg_address    (target_address[t]),
      .reg_write_data (target_write_data[t]),
      .reg_done       (target_done[t]),
      .reg_result     (target_result[t]),
      .reg_read_data  (target_read_data[t]),
      .answer_result  (answer_result[t]),
      .answer_data    (answer_data[t]),
      .answer_delay   (answer_delay[t])
    );
  end

  function automatic int target_requests(input int t);
    case (t)
      0:       return g_target[0].u_target.requests;
      1:       return g_target[1].u_target.requests;
      2:       return g_target[2].u_target.requests;
      3:       return g_target[3].u_target.requests;
      default: return g_target[4].u_target.requests;
    endcase
  endfunction

  function automatic int target_errors(input int t);
    case (t)
      0:       return g_target[0].u_target.errors;
      1:       return g_target[1].u_target.errors;
      2:       return g_target[2].u_target.errors;
      3:       return g_target[3].u_target.errors;
      default: return g_target[4].u_target.errors;
    endcase
  endfunction

  function automatic logic [20:0] target_last_address(input int t);
    case (t)
      0:       return g_target[0].u_target.last_address;
      1:       return g_target[1].u_target.last_address;
      2:       return g_target[2].u_target.last_address;
      3:       return g_target[3].u_target.last_address;
      default: return g_target[4].u_target.last_address;
    endcase
  endfunction

  function automatic logic [32:0] target_last_write(input int t);
    case (t)
      0:       return {g_target[0].u_target.last_write, g_target[0].u_target.last_write_data};
      1:       return {g_target[1].u_target.last_write, g_target[1].u_target.last_write_data};
      2:       return {g_target[2].u_target.last_write, g_target[2].u_target.last_write_data};
      3:       return {g_target[3].u_target.last_write, g_target[3].u_target.last_write_data};
      default: return {g_target[4].u_target.last_write, g_target[4].u_target.last_write_data};
    endcase
  endfunction

  // REPORTING
  int    errors = 0;
  int    case_errors = 0;
  string case_name = "power-on";

  // Only the first ten errors of a case are shown, so that the later cases still run and report.
  function automatic void fail(input string message);
    if (case_errors < 10) $display("FAIL %s at %0d ns: %s", case_name, $time / 1000, message);
    errors++;
    case_errors++;
    if (errors >= 1000) begin
      $display("FAIL registers: too many errors");
      $finish;
    end
  endfunction

  task automatic begin_case(input string name);
    case_name   = name;
    case_errors = 0;
  endtask

  task automatic end_case(input string summary = "");
    if (case_errors == 0) $display("PASS case %s%s", case_name, summary == "" ? "" : {": ", summary});
    else                  $display("FAIL case %s: %0d errors", case_name, case_errors);
  endtask

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h5EED_1234;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // CYCLE COUNTS
  int host_cycle = 0;    // posedges of clk_host so far
  int sys_tick = 0;      // posedges of clk_sys so far, counted by the weight bank monitor

  // BUS MASTER
  // Requests are driven after a falling edge and results sampled at falling edges.
  int          request_cycle = 0;    // posedge that samples the last request
  int          done_cycle = 0;       // posedge that ends the cycle of the last done
  bit          bus_busy = 1'b0;
  logic        bus_busy_write = 1'b0;

  task automatic issue(input bit write, input logic [31:0] address, input logic [31:0] data);
    bus_request    = 1'b1;
    bus_write      = write;
    bus_address    = address;
    bus_write_data = data;
    request_cycle  = host_cycle + 1;
  endtask

  task automatic complete(output logic [2:0] result, output logic [31:0] read_data);
    int cycles = 0;
    do begin
      @(negedge clk_host);
      bus_request = 1'b0;
      cycles++;
    end while (!bus_done && cycles < 400);
    if (!bus_done) begin
      fail($sformatf("no bus_done within 400 cycles for address %08h", bus_address));
      result    = CODE_NONE;
      read_data = '0;
      return;
    end
    result     = bus_result;
    read_data  = bus_read_data;
    done_cycle = host_cycle + 1;
  endtask

  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [2:0] result, output logic [31:0] read_data);
    @(negedge clk_host);
    issue(write, address, data);
    complete(result, read_data);
  endtask

  task automatic write_expect(input logic [31:0] address, input logic [31:0] data, input logic [2:0] code);
    logic [2:0]  result;
    logic [31:0] read_data;
    access(1'b1, address, data, result, read_data);
    if (result !== code)
      fail($sformatf("write %08h to %08h: result %0d, expected %0d", data, address, result, code));
  endtask

  task automatic read_expect(input logic [31:0] address, input logic [2:0] code, input logic [31:0] value,
                             input logic [31:0] mask = '1);
    logic [2:0]  result;
    logic [31:0] read_data;
    access(1'b0, address, '0, result, read_data);
    if (result !== code)
      fail($sformatf("read of %08h: result %0d, expected %0d", address, result, code));
    else if ((read_data & mask) !== (value & mask))
      fail($sformatf("read of %08h: %08h, expected %08h under mask %08h", address, read_data, value, mask));
  endtask

  task automatic read_value(input logic [31:0] address, output logic [31:0] value);
    logic [2:0] result;
    access(1'b0, address, '0, result, value);
    if (result !== CODE_OK) fail($sformatf("read of %08h: result %0d", address, result));
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(negedge clk_host);
  endtask

  // Every done belongs to one request, and read data is zero on a write or a failed access.
  always @(posedge clk_host) begin
    if (bus_done) begin
      if (!bus_busy) fail("bus_done without a request");
      if ((bus_busy_write || bus_result != CODE_OK) && bus_read_data != '0)
        fail($sformatf("read data %08h with result %0d on a %s", bus_read_data, bus_result,
                       bus_busy_write ? "write" : "read"));
      if (bus_result > CODE_ABSENT) fail($sformatf("result code %0d", bus_result));
      bus_busy = 1'b0;
    end
    if (bus_request) begin
      if (bus_busy) fail("testbench issued a request while one is open");
      bus_busy       = 1'b1;
      bus_busy_write = bus_write;
    end
  end

  // BRIDGE MONITOR
  int          bridge_requests = 0;
  int          bridge_acknowledges = 0;
  logic        bridge_request_host_last = 1'b0;
  logic [48:0] bridge_fields_host;
  logic        bridge_request_sys_last = 1'b0;
  logic [48:0] bridge_fields_sys;
  logic        bridge_acknowledge_last = 1'b0;
  logic [33:0] bridge_answer;
  logic        bridge_acknowledge_host_last = 1'b0;
  logic [33:0] bridge_answer_host;

  // The request fields stay stable from the request until the acknowledge is seen, and the answer
  // from the acknowledge until the request is low. Both sides are checked on their own edges.
  always @(posedge clk_host) begin
    if (bridge_request && !bridge_request_host_last) begin
      bridge_requests++;
      bridge_fields_host = {bridge_write, bridge_address, bridge_write_data};
      if (bridge_acknowledge) fail("bridge request raised while the acknowledge is still high");
    end else if (bridge_request && bridge_fields_host != {bridge_write, bridge_address, bridge_write_data}) begin
      fail("bridge request fields changed while the request is high");
      bridge_fields_host = {bridge_write, bridge_address, bridge_write_data};
    end
    if (bridge_acknowledge && !bridge_acknowledge_host_last) begin
      bridge_answer_host = {bridge_result, bridge_read_data};
    end else if (bridge_acknowledge && bridge_answer_host != {bridge_result, bridge_read_data}) begin
      fail("bridge answer changed while the acknowledge is high (clk_host view)");
      bridge_answer_host = {bridge_result, bridge_read_data};
    end
    bridge_request_host_last     = bridge_request;
    bridge_acknowledge_host_last = bridge_acknowledge;
  end

  always @(posedge clk_sys) begin
    if (bridge_request && !bridge_request_sys_last) begin
      bridge_fields_sys = {bridge_write, bridge_address, bridge_write_data};
    end else if (bridge_request && bridge_fields_sys != {bridge_write, bridge_address, bridge_write_data}) begin
      fail("bridge request fields changed while the request is high (clk_sys view)");
      bridge_fields_sys = {bridge_write, bridge_address, bridge_write_data};
    end
    if (bridge_acknowledge && !bridge_acknowledge_last) begin
      bridge_answer = {bridge_result, bridge_read_data};
    end else if (bridge_acknowledge && bridge_answer != {bridge_result, bridge_read_data}) begin
      fail("bridge answer changed while the acknowledge is high");
      bridge_answer = {bridge_result, bridge_read_data};
    end
    bridge_request_sys_last = bridge_request;
    bridge_acknowledge_last = bridge_acknowledge;
  end

  // clk_sys may stop right after it raises the acknowledge, so the rise is checked where it happens.
  always @(posedge bridge_acknowledge) begin
    bridge_acknowledges++;
    if (!bridge_request) fail("bridge acknowledge raised without a request level");
  end

  task automatic wait_bridge_idle();
    int cycles = 0;
    while ((bridge_request || bridge_acknowledge) && cycles < 2000) begin
      @(negedge clk_host);
      cycles++;
    end
    if (bridge_request || bridge_acknowledge) fail("bridge did not return to idle");
  endtask

  // COMMAND PULSES
  int trigger_requests = 0;
  int host_reset_requests = 0;
  int phy_reset_commands = 0;
  int mdio_starts = 0;
  int weight_writes = 0;
  int table_writes = 0;
  logic [17:0] last_table_write;       // endcap, index, data
  logic [47:0] last_weight_write;      // EBR, address, data
  logic [26:0] last_mdio_start;        // read, PHY, register, data

  always @(posedge clk_host) begin
    if (trigger_reset_request) trigger_requests++;
    if (host_reset_request) host_reset_requests++;
    if (phy_reset_command) phy_reset_commands++;
    if (mdio_start) begin
      mdio_starts++;
      last_mdio_start = {mdio_read, mdio_phy, mdio_register, mdio_write_data};
    end
    if (weight_write) begin
      weight_writes++;
      last_weight_write = {weight_ebr, weight_address, weight_data};
    end
  end

  always @(posedge clk_sys) begin
    if (table_write) begin
      table_writes++;
      last_table_write = {table_endcap, table_index, table_data};
    end
  end

  // Every command output is a single-cycle pulse.
  logic [4:0] pulse_last = '0;

  always @(posedge clk_host) begin
    if (trigger_reset_request && pulse_last[0]) fail("trigger_reset_request longer than one cycle");
    if (host_reset_request && pulse_last[1]) fail("host_reset_request longer than one cycle");
    if (phy_reset_command && pulse_last[2]) fail("phy_reset_command longer than one cycle");
    if (mdio_start && pulse_last[3]) fail("mdio_start longer than one cycle");
    if (weight_write && pulse_last[4]) fail("weight_write longer than one cycle");
    pulse_last = {weight_write, mdio_start, phy_reset_command, host_reset_request, trigger_reset_request};
  end

  logic table_write_last = 1'b0;

  always @(posedge clk_sys) begin
    if (table_write && table_write_last) fail("table_write longer than one tick");
    table_write_last = table_write;
  end

  // REGISTER MAP
  logic [31:0] map_address [$];
  string       map_access [$];
  logic [31:0] map_reset [$];
  logic [31:0] map_mask [$];
  string       map_name [$];

  task automatic load_map();
    int          file;
    string       line;
    logic [31:0] address;
    string       kind;
    logic [31:0] reset_value;
    logic [31:0] mask;
    int          count;
    logic [31:0] stride;
    string       name;
    file = $fopen(map_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", map_file));
      $display("FAIL registers: no register map");
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 8 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%h %s %h %h %d %h %s", address, kind, reset_value, mask, count, stride, name) != 7) begin
        fail($sformatf("bad map line: %s", line));
        continue;
      end
      for (int i = 0; i < count; i++) begin
        map_address.push_back(address + 32'(i) * stride);
        map_access.push_back(kind);
        map_reset.push_back(reset_value);
        map_mask.push_back(mask);
        map_name.push_back(count == 1 ? name : $sformatf("%s[%0d]", name, i));
      end
    end
    $fclose(file);
  endtask

  function automatic int map_index(input logic [31:0] address);
    for (int i = 0; i < map_address.size(); i++)
      if (map_address[i] == address) return i;
    return -1;
  endfunction

  function automatic bit is_sys(input logic [31:0] address);
    return address[31:16] == 16'h0002;
  endfunction

  // FORWARDING CHECK
  // The expected target must see exactly one request with the address in its own form, and no other
  // target may see any.
  int target_count_before [TARGETS];

  task automatic note_targets();
    for (int t = 0; t < TARGETS; t++) target_count_before[t] = target_requests(t);
  endtask

  task automatic check_targets(input int expected, input logic [31:0] address, input bit write,
                               input logic [31:0] data);
    for (int t = 0; t < TARGETS; t++) begin
      int seen;
      seen = target_requests(t) - target_count_before[t];
      if (t == expected) begin
        logic [20:0] expected_address;
        expected_address = t < TARGET_SYS_READOUT ? address[20:0] : {5'd0, address[15:0]};
        if (seen != 1) fail($sformatf("target %0d saw %0d requests for %08h", t, seen, address));
        else begin
          if (target_last_address(t) != expected_address)
            fail($sformatf("target %0d saw address %06h for %08h", t, target_last_address(t), address));
          if (target_last_write(t) != {write, write ? data : target_last_write(t)[31:0]})
            fail($sformatf("target %0d saw write flag or data %09h for %08h", t, target_last_write(t), address));
        end
      end else if (seen != 0) begin
        fail($sformatf("target %0d saw %0d requests for %08h", t, seen, address));
      end
    end
  endtask

  // COUNTER MODELS
  // clk_sys counters: every event and every snapshot_sys tick is seen at the clock edge that samples
  // it, so the expected latched value is exact. An event on the latch tick goes to the next snapshot.
  localparam int SYS_COUNTERS = 28;
  logic [31:0] sys_counter_address [SYS_COUNTERS];
  logic [31:0] sys_count [SYS_COUNTERS];
  logic [31:0] sys_latched [SYS_COUNTERS];
  int          sys_snapshots = 0;
  int          latch_tick_events = 0;
  int          lock_rises [4];
  logic [3:0]  link_locked_last = '0;
  bit          sys_events_on = 1'b0;

  initial begin
    for (int i = 0; i < 4; i++) sys_counter_address[i] = 32'h0002_0010 + 32'(4 * i);
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) sys_counter_address[4 + 4 * k + j] = LINK_BLOCK + 32'(64 * k + 16 + 4 * j);
      sys_counter_address[20 + 2 * k]     = 32'h0002_0280 + 32'(8 * k);
      sys_counter_address[20 + 2 * k + 1] = 32'h0002_0284 + 32'(8 * k);
      lock_rises[k] = 0;
    end
    for (int i = 0; i < SYS_COUNTERS; i++) begin
      sys_count[i] = '0;
      sys_latched[i] = '0;
    end
  end

  always @(posedge clk_sys) begin
    logic [SYS_COUNTERS-1:0] events;
    events = '0;
    events[3:0] = {orbit_error, l1_accept, ev_reset, bc_reset};
    for (int k = 0; k < 4; k++) begin
      events[4 + 4 * k]     = crc_error[k];
      events[4 + 4 * k + 1] = bunch_error[k];
      events[4 + 4 * k + 2] = missing_frame[k];
      if (link_locked[k] && !link_locked_last[k]) begin
        events[4 + 4 * k + 3] = lock_rises[k] != 0;
        lock_rises[k]++;
      end
      events[20 + 2 * k]     = engine_strobe[k] && engine_valid[k];
      events[20 + 2 * k + 1] = engine_strobe[k] && engine_valid[k] && engine_pt[k] == 9'd511;
    end
    link_locked_last = link_locked;
    if (snapshot_sys) begin
      for (int i = 0; i < SYS_COUNTERS; i++) sys_latched[i] = sys_count[i];
      sys_snapshots++;
      if (events != '0) latch_tick_events++;
    end
    for (int i = 0; i < SYS_COUNTERS; i++) if (events[i]) sys_count[i] = sys_count[i] + 1;
  end

  always @(negedge clk_sys) begin
    if (sys_events_on) begin
      logic [31:0] word;
      word = random_word();
      {orbit_error, l1_accept, ev_reset, bc_reset} = word[3:0] & word[7:4];
      crc_error     = word[11:8] & word[15:12];
      bunch_error   = word[19:16] & word[23:20];
      missing_frame = word[27:24] & word[31:28];
      word = random_word();
      engine_strobe = word[3:0];
      engine_valid  = word[7:4] | word[11:8];
      for (int k = 0; k < 4; k++) engine_pt[k] = word[12 + 2 * k] ? 9'd511 : 9'(random_word());
    end else begin
      {orbit_error, l1_accept, ev_reset, bc_reset} = '0;
      crc_error     = '0;
      bunch_error   = '0;
      missing_frame = '0;
      engine_strobe = '0;
      engine_valid  = '0;
    end
  end

  // clk_host counters: the latch tick is internal, so the latched values must all match the event
  // counts before one common tick between the command and the done number.
  localparam int HISTORY = 4096;
  logic [31:0] host_running [10];
  logic [31:0] host_history [10][HISTORY];
  logic [31:0] value_history [4][HISTORY];
  logic [31:0] rx_history [4][HISTORY];
  bit          host_events_on = 1'b0;
  bit          rx_events_on = 1'b0;

  initial for (int i = 0; i < 10; i++) host_running[i] = '0;

  always @(posedge clk_host) begin
    int index;
    host_cycle = host_cycle + 1;
    index = host_cycle % HISTORY;
    for (int i = 0; i < 10; i++) begin
      host_history[i][index] = host_running[i];
      if (host_events[i]) host_running[i] = host_running[i] + 1;
    end
    value_history[0][index] = clock_loss_count;
    value_history[1][index] = trigger_reset_count;
    value_history[2][index] = phase_correction_count;
    value_history[3][index] = packet_counter;
    for (int i = 0; i < 4; i++) rx_history[i][index] = rx_counts[i];
  end

  always @(negedge clk_host) begin
    if (host_events_on && !rst_host) begin
      logic [31:0] word;
      word = random_word();
      host_events = 10'(word & (word >> 10));
      if (word[31:28] == 4'd0) clock_loss_count++;
      if (word[27:24] == 4'd0) trigger_reset_count++;
      if (word[23:20] == 4'd0) phase_correction_count++;
      if (word[21:19] == 3'd0) packet_counter++;
    end else begin
      host_events = '0;
    end
  end

  // RECEIVE SIDE
  // The heartbeat toggles every 8 clk_rx cycles, and each receive counter moves by at most one per cycle.
  logic [2:0] rx_divider = '0;
  realtime    rx_heartbeat_time = 0;

  always @(posedge clk_rx) begin
    rx_divider <= rx_divider + 1'b1;
    if (rx_divider == 3'd7) begin
      rx_heartbeat      <= !rx_heartbeat;
      rx_heartbeat_time = $realtime;
    end
    if (rx_events_on) begin
      logic [31:0] word;
      word = random_word();
      for (int i = 0; i < 4; i++) if (word[2 * i +: 2] == 2'd0) rx_counts[i] <= rx_counts[i] + 1'b1;
    end
  end

  // MDIO MASTER MODEL
  int mdio_busy_cycles = 0;
  logic [9:0] mdio_last_target = '0;

  always @(posedge clk_host) begin
    if (mdio_start) begin
      if (mdio_busy) fail("mdio_start while the MDIO master is busy");
      mdio_busy        <= 1'b1;
      mdio_busy_cycles = 60;
      mdio_last_target = {mdio_phy, mdio_register};
    end else if (mdio_busy_cycles > 0) begin
      mdio_busy_cycles--;
      if (mdio_busy_cycles == 0) begin
        mdio_busy      <= 1'b0;
        mdio_read_data <= {6'h2A, mdio_last_target};
      end
    end
  end

  // WEIGHT BANK MONITORS
  // A weight write must never land in the active bank or in a bank that pairs in flight still read,
  // that is within DRAIN_TICKS ticks of the last tick on which the bank was active. The active bank
  // may change only to a bank requested since its last change.
  int   bank_live_tick [2];
  bit   bank_asked [2];
  logic requested_bank_last = 1'b0;
  logic active_bank_last = 1'b0;
  int   active_bank_changes = 0;

  initial begin
    bank_live_tick[0] = 0;
    bank_live_tick[1] = -1000;
    bank_asked[0]     = 1'b1;
    bank_asked[1]     = 1'b0;
  end

  always @(posedge clk_sys) begin
    sys_tick = sys_tick + 1;
    bank_live_tick[active_bank] = sys_tick;
    if (active_bank != active_bank_last) begin
      active_bank_changes++;
      if (!bank_asked[active_bank]) fail($sformatf("active bank changed to %0d, which was not requested", active_bank));
      bank_asked[0] = requested_bank == 1'b0;
      bank_asked[1] = requested_bank == 1'b1;
    end
    active_bank_last = active_bank;
  end

  always @(posedge clk_host) begin
    if (requested_bank != requested_bank_last) bank_asked[requested_bank] = 1'b1;
    requested_bank_last = requested_bank;
    if (weight_write) begin
      if (weight_address[6] == active_bank)
        fail($sformatf("weight write to address %02h lands in the active bank", weight_address));
      else if (sys_tick - bank_live_tick[weight_address[6]] < DRAIN_TICKS)
        fail($sformatf("weight write to bank %0d only %0d ticks after it was active", weight_address[6],
                       sys_tick - bank_live_tick[weight_address[6]]));
    end
  end

  // BUNCH-COUNTER RESETS
  // bunch_zero comes every bunch_period ticks when the period is not zero. The swap sweep instead asks
  // for one bunch_zero a given number of ticks after clk_sys first samples a new requested bank.
  int   bunch_period = 0;
  int   bunch_count = 0;
  int   sweep_offset = -1;
  int   sweep_countdown = -1;
  logic sweep_requested_last = 1'b0;
  bit   manual_bunch = 1'b0;

  always @(posedge clk_sys) begin
    if (sweep_offset >= 0 && requested_bank != sweep_requested_last) begin
      sweep_countdown = sweep_offset;
      sweep_offset    = -1;
    end
    sweep_requested_last = requested_bank;
  end

  always @(negedge clk_sys) begin
    if (!manual_bunch) begin
      bunch_zero = 1'b0;
      if (sweep_countdown == 0) begin
        bunch_zero      = 1'b1;
        sweep_countdown = -1;
      end else if (sweep_countdown > 0) begin
        sweep_countdown--;
      end else if (bunch_period > 0) begin
        bunch_count++;
        if (bunch_count >= bunch_period) begin
          bunch_zero  = 1'b1;
          bunch_count = 0;
        end
      end
    end
  end

  // POWER-ON AND RECEIVE RESET MONITORS
  bit rx_reset_expected = 1'b0;    // a receive reset is allowed while set
  int receive_resets = 0;
  logic receive_reset_last = 1'b1;

  always @(posedge clk_host) begin
    if (rst_power && !receive_reset) fail("receive reset not held during power-on");
    if (receive_reset && !receive_reset_last) begin
      receive_resets++;
      if (!rx_reset_expected) fail("receive reset without a cause");
    end
    receive_reset_last = receive_reset;
  end

  // SETTINGS OUTPUT MONITOR
  // Counts changes of the clk_sys settings outputs, and checks that both windows change on one tick.
  int         sys_setting_changes = 0;
  logic [6:0] phi_last;
  logic [4:0] eta_last;
  logic [3:0] mask_last;
  logic [63:0] threshold_last;
  logic [1:0] config_last;
  int         window_change_tick [2];
  bit         sys_outputs_started = 1'b0;

  always @(posedge clk_sys) begin
    if (sys_outputs_started) begin
      if (phi_window != phi_last) window_change_tick[0] = sys_tick;
      if (eta_window != eta_last) window_change_tick[1] = sys_tick;
      if (phi_window != phi_last || eta_window != eta_last || link_mask != mask_last ||
          link_threshold != threshold_last || timing_config != config_last)
        sys_setting_changes++;
    end
    phi_last            = phi_window;
    eta_last            = eta_window;
    mask_last           = link_mask;
    threshold_last      = link_threshold;
    config_last         = timing_config;
    sys_outputs_started = 1'b1;
  end

  // HOST ADDRESS OUTPUT MONITOR
  // The unit addresses may change only in the cycles right after reply_left.
  int reply_left_cycle = -100;
  logic [79:0] unit_address_last;
  bit unit_address_started = 1'b0;

  always @(posedge clk_host) begin
    if (reply_left) reply_left_cycle = host_cycle;
    if (unit_address_started && {unit_mac, unit_ip} != unit_address_last && host_cycle - reply_left_cycle > 3)
      fail("unit address changed without reply_left");
    unit_address_last    = {unit_mac, unit_ip};
    unit_address_started = 1'b1;
  end

  // CLOCK CONTROL
  task automatic stop_sys_clock();
    sys_running = 1'b0;
  endtask

  task automatic start_sys_clock();
    wait (!sys_free);
    sys_running = 1'b1;
  endtask

  task automatic sys_manual_tick(input logic with_bunch_zero);
    bunch_zero = with_bunch_zero;
    #(sys_period / 2) sys_step = 1'b1;
    #(sys_period / 2) sys_step = 1'b0;
    bunch_zero = 1'b0;
  endtask

  // Waits are polled every 100 ps with a limit, so that an event that never comes fails the case
  // instead of stopping the run.
  task automatic poll_bridge_request();
    realtime limit = $realtime + 400 * host_period;
    while (!bridge_request && $realtime < limit) #100;
    if (!bridge_request) fail("bridge request never rose");
  endtask

  task automatic poll_receive_reset(input logic level, input realtime limit);
    while (receive_reset !== level && $realtime < limit) #100;
  endtask

  function automatic int nanoseconds(input realtime span);
    return int'(span / 1000.0);
  endfunction

  // RECEIVE RESET WINDOWS
  // A run of RX_PRESENT_INTERVALS heartbeat intervals from start releases the receive reset, plus
  // the synchronizer latency. Spread widens the window when the bench cannot tell which heartbeat
  // edge opens the run. rst_rx then follows on the third clk_rx edge.
  task automatic check_release(input realtime start, input realtime spread, input string cause,
                               output realtime released);
    realtime earliest;
    realtime latest;
    earliest = start + RX_PRESENT_INTERVALS * 8 * rx_period;
    latest   = earliest + spread + RX_LATENCY_CYCLES * host_period;
    poll_receive_reset(1'b0, latest + 400 * host_period);
    released = $realtime;
    if (receive_reset) begin
      fail($sformatf("receive reset not released %s", cause));
      return;
    end
    if (released < earliest || released > latest)
      fail($sformatf("receive reset released %0d ns %s, window %0d to %0d ns", nanoseconds(released - start), cause,
                     nanoseconds(earliest - start), nanoseconds(latest - start)));

    while (rst_rx && $realtime < released + 20 * rx_period) #100;
    if (rst_rx) fail("rst_rx not released");
    else if ($realtime - released > 4 * rx_period) fail("rst_rx released late");
  endtask

  // RXC is absent from the first heartbeat interval that reaches RX_GAP_CYCLES, and the receive
  // reset follows after the same latency as the release.
  task automatic check_assertion(input realtime limit, input string cause, output realtime after_edge);
    realtime earliest;
    realtime latest;
    earliest = RX_GAP_CYCLES * host_period;
    latest   = (RX_GAP_CYCLES + RX_LATENCY_CYCLES) * host_period;
    poll_receive_reset(1'b1, limit);
    after_edge = $realtime - rx_heartbeat_time;
    if (!receive_reset) fail($sformatf("no receive reset %s", cause));
    else if (after_edge < earliest || after_edge > latest)
      fail($sformatf("receive reset %0d ns after the last heartbeat edge %s, window %0d to %0d ns",
                     nanoseconds(after_edge), cause, nanoseconds(earliest), nanoseconds(latest)));
  endtask

  task automatic check_held(input int cycles, input string cause);
    int released_cycles = 0;
    repeat (cycles) begin
      @(negedge clk_host);
      if (!receive_reset || receive_clock_present || !rst_rx) released_cycles++;
    end
    if (released_cycles > 0)
      fail($sformatf("receive reset released or RXC present on %0d of %0d cycles %s", released_cycles, cycles, cause));
  endtask

  // RXC returns after a stop, and the first heartbeat edge opens the run.
  task automatic restart_rx_clock(output realtime first_edge);
    realtime started;
    @(negedge clk_host);
    started    = $realtime;
    rx_running = 1'b1;
    while (rx_heartbeat_time < started && $realtime < started + 32 * rx_period) #100;
    if (rx_heartbeat_time < started) fail("no heartbeat edge after RXC returned");
    first_edge = rx_heartbeat_time;
  endtask

  task automatic pulse_trigger_reset(input int cycles);
    @(negedge clk_host);
    trigger_reset = 1'b1;
    measure_reset = 1'b1;
    host_cycles(cycles);
    trigger_reset = 1'b0;
    measure_reset = 1'b0;
  endtask

  // POWER-ON
  task automatic check_default_outputs();
    if (phase_expected != 15'd4167 || phase_tolerance != 12'd400) fail("phase settings not at their defaults");
    if (unit_mac != 48'h024F_4655_0001 || unit_ip != 32'hC0A8_0A0A) fail("unit addresses not at their defaults");
    if (mdio_divider != 8'd25) fail("mdio_divider not 25");
    if (sender_enable || destination_mac != '1 || destination_ip != 32'hC0A8_0A01 ||
        destination_port != 16'd50002 || source_port != 16'd50002)
      fail("sender settings not at their defaults");
    if (requested_bank || weight_write) fail("weight port not idle");
    if (host_reset_pending || snapshot_request != 8'd0) fail("pending flags not clear");
    if (timing_config != 2'd1 || link_mask != 4'd0 || link_threshold != {4{16'd16}} ||
        phi_window != 7'd8 || eta_window != 5'd6)
      fail("clk_sys settings not at their defaults");
  endtask

  task automatic case_power_on();
    realtime power_released;
    realtime released;
    begin_case("power_on");
    wait (!rst_power);

    // RXC has run since before the release, so the first heartbeat edge seen comes within one interval.
    power_released = $realtime;
    check_release(power_released, 8 * rx_period, "after power-on with RXC running and the link up", released);
    check_default_outputs();

    // The controller releases the trigger reset only after the power-on.
    host_cycles(10);
    trigger_reset = 1'b0;
    measure_reset = 1'b0;
    host_cycles(HELD_STRETCH + 10);

    for (int i = 0; i < map_address.size(); i++) begin
      logic [2:0]  result;
      logic [31:0] value;
      access(1'b0, map_address[i], '0, result, value);
      if (map_access[i] == "WO") begin
        if (result != CODE_REFUSED) fail($sformatf("read of write-only %s: result %0d", map_name[i], result));
      end else if (result != CODE_OK) begin
        fail($sformatf("read of %s: result %0d", map_name[i], result));
      end else begin
        if ((value & ~map_mask[i]) != '0)
          fail($sformatf("%s reads %08h, bits outside its fields are set", map_name[i], value));
        if (map_access[i] != "LIVE" && (value & map_mask[i]) != (map_reset[i] & map_mask[i]))
          fail($sformatf("%s reads %08h after power-on, expected %08h", map_name[i], value, map_reset[i]));
      end
    end
    end_case($sformatf("%0d registers, receive reset released %0d ns after power-on", map_address.size(),
                       nanoseconds(released - power_released)));
  endtask

  // ACCESS TYPES
  // Every register is read and written with its access type, and every register address is also
  // tried at the three unaligned byte addresses.
  task automatic check_commands_quiet(input int triggers, input int phys, input int starts, input int weights,
                                      input int tables, input logic [7:0] snapshot_number);
    if (trigger_requests != triggers) fail("a refused or failed access pulsed trigger_reset_request");
    if (phy_reset_commands != phys) fail("a refused or failed access pulsed phy_reset_command");
    if (mdio_starts != starts) fail("a refused or failed access started an MDIO transaction");
    if (weight_writes != weights) fail("a refused or failed access wrote a weight");
    if (table_writes != tables) fail("a refused or failed access wrote a pt table");
    if (snapshot_request != snapshot_number) fail("a refused or failed access moved the snapshot number");
    if (host_reset_pending) fail("a refused or failed access set the host reset pending");
  endtask

  task automatic case_register_map();
    int          triggers = trigger_requests;
    int          phys = phy_reset_commands;
    int          starts = mdio_starts;
    int          weights = weight_writes;
    int          tables = table_writes;
    logic [7:0]  snapshot_number = snapshot_request;
    logic [31:0] values_before [$];
    int          tried = 0;
    begin_case("register_map");

    for (int i = 0; i < map_address.size(); i++) begin
      logic [31:0] value;
      logic [31:0] data;
      data = random_word();
      if (map_access[i] == "RW") begin
        write_expect(map_address[i], data, CODE_OK);
        read_expect(map_address[i], CODE_OK, data & map_mask[i]);
        write_expect(map_address[i], map_reset[i], CODE_OK);
        read_expect(map_address[i], CODE_OK, map_reset[i] & map_mask[i]);
      end else if (map_access[i] == "RO" || map_access[i] == "LIVE") begin
        read_value(map_address[i], value);
        write_expect(map_address[i], data, CODE_REFUSED);
        read_expect(map_address[i], CODE_OK, value);
      end else if (map_access[i] == "W1C") begin
        read_value(map_address[i], value);
        write_expect(map_address[i], 32'd0, CODE_OK);
        read_expect(map_address[i], CODE_OK, value);
      end
    end
    check_commands_quiet(triggers, phys, starts, weights, tables, snapshot_number);

    // Unaligned addresses, with every readable value compared before and after.
    for (int i = 0; i < map_address.size(); i++) begin
      logic [31:0] value = '0;
      if (map_access[i] != "WO") read_value(map_address[i], value);
      values_before.push_back(value);
    end
    for (int i = 0; i < map_address.size(); i++) begin
      if (map_address[i] >= BARREL_PT && map_address[i] < ENDCAP_PT + 32'h200 &&
          map_address[i][8:2] != 7'd0 && map_address[i][8:2] != 7'd127)
        continue;
      for (int offset = 1; offset < 4; offset++) begin
        read_expect(map_address[i] + 32'(offset), CODE_DECODE, '0);
        write_expect(map_address[i] + 32'(offset), 32'hFFFF_FFFF, CODE_DECODE);
        tried++;
      end
    end
    for (int i = 0; i < map_address.size(); i++) begin
      if (map_access[i] == "WO" || map_access[i] == "LIVE") continue;
      read_expect(map_address[i], CODE_OK, values_before[i]);
    end
    check_commands_quiet(triggers, phys, starts, weights, tables, snapshot_number);
    end_case($sformatf("%0d unaligned addresses", tried));
  endtask

  // DECODE ERRORS
  task automatic probe_unmapped(input logic [31:0] address);
    read_expect(address, CODE_DECODE, '0);
    write_expect(address, random_word(), CODE_DECODE);
  endtask

  task automatic case_decode_errors();
    int          triggers = trigger_requests;
    int          phys = phy_reset_commands;
    int          starts = mdio_starts;
    int          weights = weight_writes;
    int          tables = table_writes;
    logic [7:0]  snapshot_number = snapshot_request;
    int          probes = 0;
    logic [31:0] outside [$] = '{
      32'h0000_0800, 32'h0000_0FFC, 32'h0000_1000, 32'h0001_0000, 32'h0001_0010, 32'h0003_0000,
      32'h0004_0100, 32'h000F_FFFC, 32'h0012_0000, 32'h001F_FFFC, 32'h0020_0010, 32'h0100_0600,
      32'h0110_0000, 32'h8000_0010, 32'hFFFF_FFFC, 32'h0002_0500, 32'h0002_07FC, 32'h0002_0900,
      32'h0002_0C00, 32'h0002_0FFC, 32'h0002_1400, 32'h0002_8000, 32'h0002_FFFC, 32'h0012_0208,
      32'h0022_0300, 32'h0102_0004};
    begin_case("decode_errors");
    note_targets();

    for (logic [31:0] address = 32'h0; address < 32'h600; address += 4) begin
      if (map_index(address) >= 0) continue;
      probe_unmapped(address);
      probes++;
    end
    for (logic [31:0] address = 32'h0002_0000; address < 32'h0002_0300; address += 4) begin
      if (map_index(address) >= 0) continue;
      probe_unmapped(address);
      probes++;
    end
    for (logic [31:0] address = 32'h0002_1000; address < 32'h0002_1400; address += 4) begin
      if (map_index(address) >= 0) continue;
      probe_unmapped(address);
      probes++;
    end
    foreach (outside[i]) begin
      probe_unmapped(outside[i]);
      probes++;
    end

    check_targets(TARGET_NONE, '0, 1'b0, '0);
    check_commands_quiet(triggers, phys, starts, weights, tables, snapshot_number);
    end_case($sformatf("%0d addresses", probes));
  endtask

  // FORWARDING
  task automatic forward_one(input int target, input logic [31:0] address, input bit write);
    logic [2:0]  result;
    logic [31:0] read_data;
    logic [31:0] data;
    logic [2:0]  expected;
    data                  = random_word();
    answer_result[target] = 3'(random_below(3));
    answer_data[target]   = random_word();
    answer_delay[target]  = 1 + random_below(8);
    expected              = address[1:0] != 2'b00 ? CODE_DECODE : answer_result[target];
    note_targets();
    access(write, address, data, result, read_data);
    if (result != expected)
      fail($sformatf("%s of %08h: result %0d, target answered %0d", write ? "write" : "read", address, result, expected));
    else if (result == CODE_OK && !write && read_data != answer_data[target])
      fail($sformatf("read of %08h: %08h, target answered %08h", address, read_data, answer_data[target]));
    if (address[1:0] == 2'b00) begin
      check_targets(target, address, write, data);
    end else begin
      for (int t = 0; t < TARGETS; t++)
        if (t != target && target_requests(t) != target_count_before[t])
          fail($sformatf("target %0d saw the unaligned address %08h", t, address));
    end
  endtask

  task automatic case_forwarding();
    logic [31:0] first [7] = '{32'h0000_0600, 32'h0010_0000, 32'h0000_0700, 32'h0002_0300, 32'h0002_0400,
                               32'h0002_0800, 32'h0011_0000};
    logic [31:0] last [7]  = '{32'h0000_06FC, 32'h0011_FFFC, 32'h0000_07FC, 32'h0002_03FC, 32'h0002_04FC,
                               32'h0002_08FC, 32'h0011_FFFC};
    int          owner [7] = '{TARGET_HOST_SPY, TARGET_HOST_SPY, TARGET_HOST_TRACE, TARGET_SYS_READOUT,
                               TARGET_SYS_SPY, TARGET_SYS_TRACE, TARGET_HOST_SPY};
    int          count = 0;
    begin_case("forwarding");

    for (int w = 0; w < 7; w++) begin
      for (int write = 0; write < 2; write++) begin
        forward_one(owner[w], first[w], write[0]);
        forward_one(owner[w], last[w], write[0]);
        count += 2;
      end
    end
    for (int i = 0; i < 300; i++) begin
      int          w;
      logic [31:0] span;
      logic [31:0] address;
      w       = random_below(6);
      span    = last[w] - first[w] + 4;
      address = first[w] + ((random_word() % span) & ~32'h3);
      if (i % 50 == 7) address[1:0] = 2'(1 + random_below(3));
      forward_one(owner[w], address, random_word() < 32'h8000_0000);
      count++;
    end
    for (int t = 0; t < TARGETS; t++) answer_result[t] = CODE_OK;
    end_case($sformatf("%0d forwarded accesses", count));
  endtask

  // LIVE STATUS
  task automatic case_status_levels();
    begin_case("status_levels");

    for (int i = 0; i < 24; i++) begin
      logic [31:0] word;
      logic [31:0] expected;
      word = random_word();
      @(negedge clk_host);
      status_host_pll      = word[0];
      status_trigger_pll   = word[1];
      status_clock_present = word[2];
      status_heartbeat     = word[3];
      status_phase_passed  = word[4];
      @(negedge clk_sys);
      timing_valid = word[5];
      path_valid   = word[6];
      host_cycles(10);
      expected = {22'd0, word[6:5], 1'b0, receive_reset, word[4], 1'b0, word[3:0]};
      read_expect(CONTROLLER_STATUS, CODE_OK, expected);
    end

    for (int i = 0; i < 8; i++) begin
      @(negedge clk_rx);
      rx_speed_1000  = i[0];
      rx_full_duplex = i[1] ^ i[2];
      host_cycles(10);
      read_expect(ETHERNET_STATUS, CODE_OK, {28'd0, rx_full_duplex, rx_speed_1000, 2'b11});
    end

    for (int i = 0; i < 8; i++) begin
      @(negedge clk_host);
      event_words_waiting = 10'(random_below(513));
      sender_busy         = i[0];
      host_cycles(2);
      read_expect(SENDER_STATUS, CODE_OK, {15'd0, sender_busy, 6'd0, event_words_waiting});
    end

    for (int i = 0; i < 6; i++) begin
      logic [31:0] word;
      word = random_word();
      @(negedge clk_sys);
      bunch              = word[11:0];
      phase              = 2'(random_below(3));
      timing_valid       = word[12];
      event_synchronized = word[13];
      host_cycles(4);
      read_expect(TIMING_STATUS, CODE_OK, {14'd0, event_synchronized, timing_valid, 2'd0, phase, bunch});
    end

    for (int i = 0; i < 3; i++) begin
      logic [31:0] word;
      word = random_word();
      @(negedge clk_sys);
      link_locked = word[3:0];
      link_masked = word[7:4];
      for (int k = 0; k < 4; k++) begin
        lane_locked[k] = 7'(random_word());
        link_margin[k] = 8'(random_word());
      end
      host_cycles(4);
      for (int k = 0; k < 4; k++)
        read_expect(LINK_BLOCK + 32'(64 * k + 8), CODE_OK,
                    {8'd0, link_margin[k], 1'b0, lane_locked[k], 6'd0, link_masked[k], link_locked[k]});
    end

    @(negedge clk_host);
    {status_host_pll, status_trigger_pll, status_clock_present, status_heartbeat} = 4'hF;
    status_phase_passed = 1'b1;
    @(negedge clk_sys);
    timing_valid = 1'b1;
    path_valid   = 1'b1;
    link_locked  = '0;
    link_masked  = '0;
    end_case();
  endtask

  // PHASE MEASUREMENT RESULT
  bit presented_value [65536];          // {marginal, corrected, position}
  bit phase_driver_on = 1'b0;

  task automatic case_phase_result();
    logic [31:0] value;
    begin_case("phase_result");

    @(negedge clk_sys);
    phase_edge_ps   = 14'd1234;
    phase_corrected = 1'b1;
    host_cycles(40);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0003_04D2);

    // Values that change every one to six ticks must arrive whole.
    foreach (presented_value[i]) presented_value[i] = 1'b0;
    presented_value[{phase_marginal, phase_corrected, phase_edge_ps}] = 1'b1;
    phase_driver_on = 1'b1;
    fork
      while (phase_driver_on) begin
        logic [13:0] next;
        next = random_word() < 32'h8000_0000 ? ~phase_edge_ps : 14'(random_word());
        @(negedge clk_sys);
        phase_edge_ps   = next;
        phase_corrected = random_word() < 32'h8000_0000;
        phase_marginal  = random_word() < 32'h8000_0000;
        presented_value[{phase_marginal, phase_corrected, next}] = 1'b1;
        repeat (random_below(6)) @(negedge clk_sys);
      end
    join_none
    for (int i = 0; i < 80; i++) begin
      read_value(PHASE_MEASURED, value);
      if (!presented_value[{value[19], value[16], value[13:0]}] || value[14]) begin
        fail($sformatf("PHASE_MEASURED shows %05h, a value that was never presented", value[19:0] & 20'h9_7FFF));
      end
    end
    phase_driver_on = 1'b0;
    host_cycles(20);
    @(negedge clk_sys);
    phase_edge_ps   = 14'd8300;
    phase_corrected = 1'b0;
    phase_marginal  = 1'b1;
    host_cycles(40);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h000A_206C);

    // Measurement valid is cleared while the trigger reset is held. The measurement clears its
    // result a few ticks into its reset, and the last result must still be read after that.
    @(negedge clk_host);
    trigger_reset       = 1'b1;
    measure_reset       = 1'b1;
    status_phase_passed = 1'b0;
    host_cycles(10);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0008_206C);
    @(negedge clk_sys);
    phase_edge_ps  = '0;
    phase_marginal = 1'b0;
    host_cycles(40);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0008_206C);
    trigger_reset       = 1'b0;
    measure_reset       = 1'b0;
    status_phase_passed = 1'b1;
    host_cycles(HELD_STRETCH + 10);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0002_0000);

    @(negedge clk_sys);
    phase_edge_ps = 14'd8300;
    host_cycles(40);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0002_206C);

    // Edge moved, write 1 to clear.
    status_phase_failed = 1'b1;
    host_cycles(8);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0006_206C);
    write_expect(PHASE_MEASURED, 32'h0000_0000, CODE_OK);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0006_206C);
    write_expect(PHASE_MEASURED, 32'hFFFB_FFFF, CODE_OK);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0006_206C);
    write_expect(PHASE_MEASURED, 32'h0004_0000, CODE_OK);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0002_206C);
    host_cycles(8);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0002_206C);
    @(negedge clk_host);
    status_phase_failed = 1'b0;
    host_cycles(8);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0002_206C);
    status_phase_failed = 1'b1;
    host_cycles(8);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0006_206C);
    write_expect(PHASE_MEASURED, 32'hFFFF_FFFF, CODE_OK);
    read_expect(PHASE_MEASURED, CODE_OK, 32'h0002_206C);
    status_phase_failed = 1'b0;
    end_case();
  endtask

  // CLK_HOST SETTINGS OUTPUTS
  task automatic case_host_settings();
    begin_case("host_settings");
    for (int i = 0; i < 6; i++) begin
      logic [31:0] word [6];
      foreach (word[j]) word[j] = random_word();
      write_expect(SENDER_CONTROL, word[0], CODE_OK);
      write_expect(32'h0000_0404, word[1], CODE_OK);
      write_expect(32'h0000_0408, word[2], CODE_OK);
      write_expect(DESTINATION_IP, word[3], CODE_OK);
      write_expect(READOUT_PORTS, word[4], CODE_OK);
      write_expect(PHASE_EXPECTED, word[5], CODE_OK);
      if (sender_enable != word[0][0]) fail("sender_enable does not follow SENDER_CONTROL");
      if (destination_mac != {word[1][15:0], word[2]}) fail("destination_mac does not follow its registers");
      if (destination_ip != word[3]) fail("destination_ip does not follow DESTINATION_IP");
      if (destination_port != word[4][31:16] || source_port != word[4][15:0])
        fail("ports do not follow READOUT_PORTS");
      if (phase_expected != word[5][14:0] || phase_tolerance != word[5][27:16])
        fail("phase settings do not follow PHASE_EXPECTED");
    end
    write_expect(SENDER_CONTROL, 32'h0, CODE_OK);
    write_expect(32'h0000_0404, 32'h0000_FFFF, CODE_OK);
    write_expect(32'h0000_0408, 32'hFFFF_FFFF, CODE_OK);
    write_expect(DESTINATION_IP, 32'hC0A8_0A01, CODE_OK);
    write_expect(READOUT_PORTS, 32'hC352_C352, CODE_OK);
    write_expect(PHASE_EXPECTED, 32'h0190_1047, CODE_OK);
    check_default_outputs();
    end_case();
  endtask

  // TRIGGER_RESET COMMAND
  // The testbench answers the request as the controller would, with a restart that holds the
  // trigger reset for a while.
  task automatic case_trigger_reset_command();
    int requests;
    begin_case("trigger_reset_command");
    requests = trigger_requests;
    write_expect(TRIGGER_RESET, 32'hFFFF_FFFE, CODE_OK);
    host_cycles(4);
    if (trigger_requests != requests) fail("TRIGGER_RESET write of 0 pulsed trigger_reset_request");
    write_expect(TRIGGER_RESET, 32'h0000_0001, CODE_OK);
    host_cycles(2);
    if (trigger_requests != requests + 1)
      fail($sformatf("%0d trigger_reset_request pulses for one command", trigger_requests - requests));
    trigger_reset = 1'b1;
    measure_reset = 1'b1;
    read_expect(TIMING_CONFIG, CODE_ABSENT, '0);
    write_expect(TRIGGER_RESET, 32'h0000_0001, CODE_OK);
    host_cycles(40);
    trigger_reset = 1'b0;
    measure_reset = 1'b0;
    host_cycles(HELD_STRETCH + 10);
    read_expect(TIMING_CONFIG, CODE_OK, 32'd1);
    end_case();
  endtask

  // BRIDGE DURING A TRIGGER RESET
  task automatic case_bridge_in_reset();
    int requests_before;
    int started;
    begin_case("bridge_in_reset");
    @(negedge clk_host);
    trigger_reset = 1'b1;
    measure_reset = 1'b1;
    host_cycles(10);
    requests_before = bridge_requests;
    note_targets();

    for (int i = 0; i < 20; i++) begin
      logic [2:0]  result;
      logic [31:0] read_data;
      logic [31:0] address;
      bit          write;
      case (i % 5)
        0:       address = TIMING_CONFIG;
        1:       address = MATCH_WINDOWS;
        2:       address = 32'h0002_0300 + 32'(4 * i);
        3:       address = 32'h0002_0400 + 32'(4 * i);
        default: address = SNAPSHOT_DONE_SYS;
      endcase
      write = i[0];
      @(negedge clk_host);
      started = host_cycle + 1;
      issue(write, address, random_word());
      complete(result, read_data);
      if (result != CODE_ABSENT) fail($sformatf("access to %08h in a trigger reset: result %0d", address, result));
      if (done_cycle - started > 16) fail($sformatf("code 3 took %0d cycles", done_cycle - started));
    end
    if (bridge_requests != requests_before) fail("bridge request raised while the trigger reset is held");
    check_targets(TARGET_NONE, '0, 1'b0, '0);

    // clk_host registers still answer.
    write_expect(SCRATCH, 32'h5A5A_0001, CODE_OK);
    read_expect(SCRATCH, CODE_OK, 32'h5A5A_0001);
    read_expect(CONTROLLER_STATUS, CODE_OK, 32'h0000_0010, 32'h0000_0010);

    trigger_reset = 1'b0;
    measure_reset = 1'b0;
    host_cycles(HELD_STRETCH + 10);
    read_expect(CONTROLLER_STATUS, CODE_OK, 32'h0000_0000, 32'h0000_0010);
    read_expect(TIMING_CONFIG, CODE_OK, 32'd1);
    write_expect(SCRATCH, 32'h0, CODE_OK);
    end_case();
  endtask

  // FIRST ACCESS AFTER A TRIGGER RESET
  // Each delay d after the release is tried twice in its own reset: once with a bridge write and
  // once with a read of CONTROLLER_STATUS. The write must be executed exactly from the delay at which
  // the status read first shows the reset as no longer held.
  task automatic release_then_issue(input int delay, input bit write, input logic [31:0] address,
                                    input logic [31:0] data, output logic [2:0] result,
                                    output logic [31:0] read_data);
    @(negedge clk_host);
    trigger_reset = 1'b1;
    measure_reset = 1'b1;
    host_cycles(24);
    trigger_reset = 1'b0;
    measure_reset = 1'b0;
    host_cycles(delay);
    issue(write, address, data);
    complete(result, read_data);
    wait_bridge_idle();
  endtask

  task automatic case_first_access_after_reset();
    logic [2:0]  write_result [41];
    bit          executed [41];
    bit          held [41];
    logic [31:0] current;
    int          first_executed = -1;
    int          first_clear = -1;
    begin_case("first_access_after_reset");
    read_value(MATCH_WINDOWS, current);

    for (int delay = 0; delay <= 40; delay++) begin
      logic [2:0]  result;
      logic [31:0] read_data;
      logic [31:0] value;
      value = {19'd0, 5'(delay), 1'b0, 7'(delay + 64)};
      release_then_issue(delay, 1'b1, MATCH_WINDOWS, value, result, read_data);
      write_result[delay] = result;
      host_cycles(HELD_STRETCH + 8);
      read_value(MATCH_WINDOWS, read_data);
      executed[delay] = read_data == value;
      if (!executed[delay] && read_data != current)
        fail($sformatf("MATCH_WINDOWS %08h after a refused write of %08h", read_data, value));
      if (executed[delay] != (result == CODE_OK))
        fail($sformatf("delay %0d: result %0d but the write was %sexecuted", delay, result, executed[delay] ? "" : "not "));
      if (result != CODE_OK && result != CODE_ABSENT)
        fail($sformatf("delay %0d: result %0d", delay, result));
      current = read_data;

      release_then_issue(delay, 1'b0, CONTROLLER_STATUS, '0, result, read_data);
      held[delay] = read_data[4];
      if (result != CODE_OK) fail($sformatf("delay %0d: CONTROLLER_STATUS read gave %0d", delay, result));
    end

    for (int delay = 0; delay <= 40; delay++) begin
      if (first_executed < 0 && write_result[delay] == CODE_OK) first_executed = delay;
      if (first_clear < 0 && !held[delay]) first_clear = delay;
      if (first_executed >= 0 && write_result[delay] != CODE_OK)
        fail($sformatf("write refused at delay %0d after one executed at %0d", delay, first_executed));
      if (first_clear >= 0 && held[delay])
        fail($sformatf("trigger reset held again at delay %0d", delay));
    end
    if (first_clear < HELD_STRETCH - 4 || first_clear > HELD_STRETCH + 4)
      fail($sformatf("a status read issued %0d cycles after the release first shows the reset as not held, expected %0d to %0d",
                     first_clear, HELD_STRETCH - 4, HELD_STRETCH + 4));
    if (first_executed < 0 || first_executed > first_clear)
      fail($sformatf("first executed write at delay %0d, held clears at delay %0d", first_executed, first_clear));
    end_case($sformatf("held clears %0d cycles after the release, first write executed at %0d",
                       first_clear, first_executed));
  endtask

  // BRIDGE TIME-OUT
  task automatic case_bridge_timeout();
    logic [2:0]  result;
    logic [31:0] read_data;
    logic [31:0] current;
    logic [31:0] value;
    int          latency;
    int          outcomes [4];
    begin_case("bridge_timeout");
    foreach (outcomes[i]) outcomes[i] = 0;

    // clk_sys stops as the request rises and nothing else happens: the bridge must time out.
    read_value(MATCH_WINDOWS, current);
    value = current ^ 32'h0000_0101;
    @(negedge clk_host);
    issue(1'b1, MATCH_WINDOWS, value);
    fork
      begin
        poll_bridge_request();
        stop_sys_clock();
      end
      complete(result, read_data);
    join
    latency = done_cycle - request_cycle;
    if (result != CODE_ABSENT) fail($sformatf("stopped clk_sys: result %0d", result));
    if (latency < BRIDGE_TIMEOUT || latency > BRIDGE_TIMEOUT + 12)
      fail($sformatf("stopped clk_sys: answered after %0d cycles, expected %0d", latency, BRIDGE_TIMEOUT));
    host_cycles(4);
    if (bridge_request) fail("bridge request still high after the time-out");

    // The controller holds the trigger reset until clk_sys has returned.
    trigger_reset = 1'b1;
    measure_reset = 1'b1;
    host_cycles(20);
    start_sys_clock();
    host_cycles(20);
    trigger_reset = 1'b0;
    measure_reset = 1'b0;
    host_cycles(HELD_STRETCH + 10);
    read_expect(MATCH_WINDOWS, CODE_OK, current);
    write_expect(TIMING_CONFIG, 32'd2, CODE_OK);
    read_expect(TIMING_CONFIG, CODE_OK, 32'd2);
    write_expect(TIMING_CONFIG, 32'd1, CODE_OK);

    // clk_sys stops at every point of the access, and the controller sees the loss after 64 cycles.
    for (int ticks = 0; ticks < 12; ticks++) begin
      read_value(MATCH_WINDOWS, current);
      value = {19'd0, 5'(ticks), 1'b0, 7'(ticks + 32)};
      @(negedge clk_host);
      issue(1'b1, MATCH_WINDOWS, value);
      fork
        begin
          poll_bridge_request();
          repeat (ticks) @(posedge clk_sys);
          stop_sys_clock();
          host_cycles(64);
          trigger_reset = 1'b1;
          measure_reset = 1'b1;
        end
        complete(result, read_data);
      join
      latency = done_cycle - request_cycle;
      if (result != CODE_OK && result != CODE_ABSENT) fail($sformatf("stop after %0d ticks: result %0d", ticks, result));
      if (latency > BRIDGE_TIMEOUT + 12) fail($sformatf("stop after %0d ticks: answered after %0d cycles", ticks, latency));
      host_cycles(20);
      start_sys_clock();
      host_cycles(20);
      trigger_reset = 1'b0;
      measure_reset = 1'b0;
      host_cycles(HELD_STRETCH + 10);
      wait_bridge_idle();
      read_value(MATCH_WINDOWS, read_data);
      if (result == CODE_OK && read_data != value) fail($sformatf("stop after %0d ticks: write ended ok but was lost", ticks));
      if (read_data != value && read_data != current) fail($sformatf("stop after %0d ticks: MATCH_WINDOWS %08h", ticks, read_data));
      outcomes[{result == CODE_OK, read_data == value}]++;
      write_expect(TIMING_CONFIG, 32'd0, CODE_OK);
      read_expect(TIMING_CONFIG, CODE_OK, 32'd0);
      write_expect(TIMING_CONFIG, 32'd1, CODE_OK);
    end
    end_case($sformatf("code 3 not executed %0d, code 3 executed %0d, ok %0d", outcomes[0], outcomes[1], outcomes[3]));
  endtask

  // REQUEST LEVEL THROUGH A CLK_SYS RESET
  // The trigger reset asserts as the request rises, before clk_sys can have sampled it. The level
  // may still be high when clk_sys leaves reset, and it must not be executed.
  task automatic case_request_through_reset();
    int lengths [7] = '{1, 2, 3, 5, 8, 20, 40};
    begin_case("request_through_reset");
    foreach (lengths[i]) begin
      logic [2:0]  result;
      logic [31:0] read_data;
      logic [31:0] current;
      logic [31:0] value;
      int          acknowledges;
      read_value(MATCH_WINDOWS, current);
      value = {19'd0, 5'(i + 9), 1'b0, 7'(i + 100)};
      acknowledges = bridge_acknowledges;
      @(negedge clk_host);
      issue(1'b1, MATCH_WINDOWS, value);
      fork
        begin
          poll_bridge_request();
          trigger_reset = 1'b1;
          measure_reset = 1'b1;
          host_cycles(lengths[i]);
          trigger_reset = 1'b0;
          measure_reset = 1'b0;
        end
        complete(result, read_data);
      join
      wait_bridge_idle();
      host_cycles(HELD_STRETCH + 10);
      if (result != CODE_ABSENT) fail($sformatf("reset of %0d cycles: result %0d", lengths[i], result));
      if (bridge_acknowledges != acknowledges)
        fail($sformatf("reset of %0d cycles: clk_sys acknowledged a request held through its reset", lengths[i]));
      read_expect(MATCH_WINDOWS, CODE_OK, current);
      write_expect(TIMING_CONFIG, 32'd2, CODE_OK);
      write_expect(TIMING_CONFIG, 32'd1, CODE_OK);
    end
    end_case();
  endtask

  // CLK_SYS SETTINGS
  task automatic case_sys_settings();
    logic [31:0] value;
    int          changes;
    int          writes;
    logic [31:0] saved [11];
    begin_case("sys_settings");

    for (int i = 0; i < 8; i++) begin
      logic [6:0] phi;
      logic [4:0] eta;
      phi = phi_window + 7'(1 + random_below(100));
      eta = eta_window + 5'(1 + random_below(30));
      write_expect(MATCH_WINDOWS, {random_word() & 32'hFFFF_E080} | {19'd0, eta, 1'b0, phi}, CODE_OK);
      if (phi_window != phi || eta_window != eta) fail("window outputs do not follow MATCH_WINDOWS");
      if (window_change_tick[0] != window_change_tick[1]) fail("the two windows changed on different ticks");
      read_expect(MATCH_WINDOWS, CODE_OK, {19'd0, eta, 1'b0, phi});
    end

    for (int i = 0; i < 12; i++) begin
      int          k;
      logic [15:0] threshold;
      logic [3:0]  mask;
      logic [63:0] thresholds;
      k         = random_below(4);
      threshold = 16'(random_word());
      mask      = link_mask;
      mask[k]   = !mask[k];
      thresholds = link_threshold;
      thresholds[16 * k +: 16] = threshold;
      write_expect(LINK_BLOCK + 32'(64 * k), {31'(random_word()), mask[k]}, CODE_OK);
      write_expect(LINK_BLOCK + 32'(64 * k + 4), {16'(random_word()), threshold}, CODE_OK);
      if (link_mask != mask) fail($sformatf("link_mask %h, expected %h", link_mask, mask));
      if (link_threshold != thresholds) fail($sformatf("link_threshold of link %0d does not follow", k));
      read_expect(LINK_BLOCK + 32'(64 * k), CODE_OK, {31'd0, mask[k]});
      read_expect(LINK_BLOCK + 32'(64 * k + 4), CODE_OK, {16'd0, threshold});
    end

    for (int config_value = 0; config_value < 3; config_value++) begin
      write_expect(TIMING_CONFIG, 32'(config_value) | 32'hFFFF_FFFC & random_word(), CODE_OK);
      if (timing_config != 2'(config_value)) fail($sformatf("timing_config %0d, expected %0d", timing_config, config_value));
      read_expect(TIMING_CONFIG, CODE_OK, 32'(config_value));
    end
    write_expect(TIMING_CONFIG, 32'd1, CODE_OK);

    // pt tables, every entry of both
    writes = 0;
    for (int endcap = 0; endcap < 2; endcap++) begin
      for (int entry = 0; entry < 128; entry++) begin
        int count_before;
        logic [31:0] data;
        data   = random_word();
        count_before = table_writes;
        write_expect((endcap != 0 ? ENDCAP_PT : BARREL_PT) + 32'(4 * entry), data, CODE_OK);
        if (table_writes != count_before + 1)
          fail($sformatf("%0d table writes for entry %0d", table_writes - count_before, entry));
        else if (last_table_write != {endcap[0], 7'(entry), data[8:0]})
          fail($sformatf("table write %05h, expected %05h", last_table_write, {endcap[0], 7'(entry), data[8:0]}));
        writes++;
      end
    end

    // A trigger reset keeps every setting.
    for (int k = 0; k < 4; k++) begin
      read_value(LINK_BLOCK + 32'(64 * k), saved[2 * k]);
      read_value(LINK_BLOCK + 32'(64 * k + 4), saved[2 * k + 1]);
    end
    read_value(MATCH_WINDOWS, saved[8]);
    write_expect(TIMING_CONFIG, 32'd2, CODE_OK);
    read_value(TIMING_CONFIG, saved[9]);
    changes = sys_setting_changes;
    pulse_trigger_reset(60);
    host_cycles(HELD_STRETCH + 10);
    if (sys_setting_changes != changes) fail("a clk_sys setting output changed in a trigger reset");
    for (int k = 0; k < 4; k++) begin
      read_expect(LINK_BLOCK + 32'(64 * k), CODE_OK, saved[2 * k]);
      read_expect(LINK_BLOCK + 32'(64 * k + 4), CODE_OK, saved[2 * k + 1]);
    end
    read_expect(MATCH_WINDOWS, CODE_OK, saved[8]);
    read_expect(TIMING_CONFIG, CODE_OK, saved[9]);
    write_expect(TIMING_CONFIG, 32'd1, CODE_OK);
    end_case($sformatf("%0d pt table writes", writes));
  endtask

  // SNAPSHOTS
  logic [7:0] snapshot_number = 8'd0;    // request number the testbench expects

  task automatic wait_snapshot_done(input bit sys_too, output int done_host);
    logic [31:0] value;
    int          polls = 0;
    do begin
      read_value(SNAPSHOT_STATUS, value);
      polls++;
      if (value[7:0] != snapshot_number) fail($sformatf("request number %02h, expected %02h", value[7:0], snapshot_number));
    end while (value[15:8] != snapshot_number && polls < 40);
    if (value[15:8] != snapshot_number) fail($sformatf("clk_host done number %02h, expected %02h", value[15:8], snapshot_number));
    done_host = done_cycle;
    if (sys_too) begin
      polls = 0;
      do begin
        read_value(SNAPSHOT_DONE_SYS, value);
        polls++;
      end while (value[7:0] != snapshot_number && polls < 40);
      if (value[7:0] != snapshot_number) fail($sformatf("SNAPSHOT_DONE_SYS %02h, expected %02h", value[7:0], snapshot_number));
    end
  endtask

  task automatic check_host_counters(input int command_cycle, input int done_host);
    logic [31:0] events [10];
    logic [31:0] values [4];
    logic [31:0] rx [4];
    logic [31:0] event_address [10] = '{32'h230, 32'h234, 32'h238, 32'h23C, 32'h240, 32'h244, 32'h248,
                                        32'h24C, 32'h420, 32'h424};
    logic [31:0] value_address [4] = '{32'h114, 32'h118, 32'h11C, 32'h418};
    int          common = -1;
    for (int i = 0; i < 10; i++) read_value(event_address[i], events[i]);
    for (int i = 0; i < 4; i++) read_value(value_address[i], values[i]);
    for (int i = 0; i < 4; i++) read_value(32'h220 + 32'(4 * i), rx[i]);

    for (int t = command_cycle; t <= done_host && common < 0; t++) begin
      bit match = 1'b1;
      for (int i = 0; i < 10; i++) if (host_history[i][t % HISTORY] != events[i]) match = 1'b0;
      if (match) common = t;
    end
    if (common < 0) begin
      fail($sformatf("clk_host counters were not latched together on one tick between cycles %0d and %0d",
                     command_cycle, done_host));
      for (int i = 0; i < 10; i++)
        $display("  counter %03h: %0d, %0d at the command, %0d at the done", event_address[i], events[i],
                 host_history[i][command_cycle % HISTORY], host_history[i][done_host % HISTORY]);
    end
    for (int i = 0; i < 4; i++) begin
      bit found = 1'b0;
      for (int t = command_cycle - 2; t <= done_host; t++) if (value_history[i][t % HISTORY] == values[i]) found = 1'b1;
      if (!found) fail($sformatf("counter %03h latched %0d, not a value between the command and the done",
                                 value_address[i], values[i]));
    end
    for (int i = 0; i < 4; i++) begin
      if (rx[i] < rx_history[i][(command_cycle - 12) % HISTORY] || rx[i] > rx_history[i][done_host % HISTORY])
        fail($sformatf("receive counter %0d latched %0d, outside %0d to %0d", i, rx[i],
                       rx_history[i][(command_cycle - 12) % HISTORY], rx_history[i][done_host % HISTORY]));
    end
  endtask

  task automatic check_sys_counters();
    logic [31:0] value;
    for (int i = 0; i < SYS_COUNTERS; i++) begin
      read_value(sys_counter_address[i], value);
      if (value != sys_latched[i])
        fail($sformatf("counter %08h latched %0d, expected %0d", sys_counter_address[i], value, sys_latched[i]));
    end
  endtask

  task automatic take_snapshot(output int command_cycle, output int done_host);
    write_expect(SNAPSHOT, random_word(), CODE_OK);
    command_cycle = request_cycle;
    snapshot_number++;
    wait_snapshot_done(1'b0, done_host);
  endtask

  task automatic case_snapshot_counters();
    int command_cycle;
    int done_host;
    int rounds = 14;
    begin_case("snapshot_counters");
    @(negedge clk_sys);
    link_locked = '1;
    host_cycles(4);
    sys_events_on  = 1'b1;
    host_events_on = 1'b1;
    rx_events_on   = 1'b1;

    for (int round = 0; round < rounds; round++) begin
      host_cycles(20 + random_below(200));

      // Relocks, and one trigger reset that must keep every counter.
      if (round == 4 || round == 9) begin
        @(negedge clk_sys);
        link_locked = 4'b0101 << (round == 9);
        repeat (10) @(negedge clk_sys);
        link_locked = '1;
        repeat (4) @(negedge clk_sys);
      end
      if (round == 7) begin
        sys_events_on = 1'b0;
        repeat (4) @(negedge clk_sys);
        link_locked = '0;
        pulse_trigger_reset(40);
        host_cycles(HELD_STRETCH + 8);
        @(negedge clk_sys);
        link_locked   = '1;
        repeat (4) @(negedge clk_sys);
        sys_events_on = 1'b1;
      end
      @(negedge clk_sys);
      event_number = 24'(random_word());

      take_snapshot(command_cycle, done_host);
      check_host_counters(command_cycle, done_host);
      wait_snapshot_done(1'b1, done_host);
      check_sys_counters();
      read_expect(EVENT_NUMBER, CODE_OK, {8'd0, event_number});
    end
    sys_events_on  = 1'b0;
    host_events_on = 1'b0;
    rx_events_on   = 1'b0;
    if (latch_tick_events == 0) fail("no snapshot had an event on its latch tick");
    end_case($sformatf("%0d snapshots, %0d with an event on the latch tick, relocks %0d %0d %0d %0d", rounds,
                       latch_tick_events, sys_latched[7], sys_latched[11], sys_latched[15], sys_latched[19]));
  endtask

  task automatic case_snapshot_in_reset();
    int          done_host;
    int          pulses;
    logic [31:0] done_sys;
    begin_case("snapshot_in_reset");
    read_value(SNAPSHOT_DONE_SYS, done_sys);
    if (done_sys[7:0] != snapshot_number) fail("SNAPSHOT_DONE_SYS behind before the reset");
    pulses = sys_snapshots;

    @(negedge clk_host);
    trigger_reset = 1'b1;
    measure_reset = 1'b1;
    host_cycles(10);
    write_expect(SNAPSHOT, 32'h0, CODE_OK);
    snapshot_number++;
    wait_snapshot_done(1'b0, done_host);
    read_expect(SNAPSHOT_DONE_SYS, CODE_ABSENT, '0);
    host_cycles(50);
    trigger_reset = 1'b0;
    measure_reset = 1'b0;
    host_cycles(HELD_STRETCH + 60);

    if (sys_snapshots != pulses) fail("clk_sys latched a snapshot requested during its reset");
    read_expect(SNAPSHOT_DONE_SYS, CODE_OK, {24'd0, done_sys[7:0]});
    read_expect(SNAPSHOT_STATUS, CODE_OK, {16'd0, snapshot_number, snapshot_number});

    write_expect(SNAPSHOT, 32'h0, CODE_OK);
    snapshot_number++;
    wait_snapshot_done(1'b1, done_host);
    if (sys_snapshots != pulses + 1) fail($sformatf("%0d snapshot_sys ticks for one request", sys_snapshots - pulses));
    end_case();
  endtask

  task automatic case_snapshot_burst();
    int done_host;
    int pulses;
    begin_case("snapshot_burst");
    pulses = sys_snapshots;
    for (int i = 0; i < 300; i++) begin
      write_expect(SNAPSHOT, random_word(), CODE_OK);
      snapshot_number++;
      if (snapshot_request != snapshot_number) fail("snapshot request number does not move by one per command");
    end
    wait_snapshot_done(1'b1, done_host);
    if (sys_snapshots - pulses < 1 || sys_snapshots - pulses > 300)
      fail($sformatf("%0d snapshot_sys ticks for 300 commands", sys_snapshots - pulses));
    end_case($sformatf("300 commands, %0d latches in clk_sys", sys_snapshots - pulses));
  endtask

  // MDIO
  task automatic case_mdio();
    int          starts;
    logic [31:0] command;
    logic [31:0] value;
    begin_case("mdio");
    starts  = mdio_starts;
    command = {5'd0, 1'b1, 5'd7, 5'd19, 16'h1234};
    write_expect(MDIO_COMMAND, command | 32'hF800_0000, CODE_OK);
    host_cycles(2);
    if (mdio_starts != starts + 1) fail($sformatf("%0d MDIO starts for one command", mdio_starts - starts));
    if (last_mdio_start != {1'b1, 5'd7, 5'd19, 16'h1234}) fail($sformatf("MDIO start fields %07h", last_mdio_start));
    read_expect(MDIO_COMMAND, CODE_OK, command);
    read_expect(MDIO_STATUS, CODE_OK, 32'h8000_0000, 32'h8000_0000);

    write_expect(MDIO_COMMAND, {5'd0, 1'b0, 5'd2, 5'd3, 16'hBEEF}, CODE_REFUSED);
    if (mdio_starts != starts + 1) fail("MDIO command started while busy");
    read_expect(MDIO_COMMAND, CODE_OK, command);

    wait (!mdio_busy);
    host_cycles(4);
    read_expect(MDIO_STATUS, CODE_OK, {16'd0, 6'h2A, 5'd7, 5'd19});

    command = {5'd0, 1'b0, 5'd31, 5'd0, 16'hC0DE};
    write_expect(MDIO_COMMAND, command, CODE_OK);
    host_cycles(2);
    if (mdio_starts != starts + 2) fail("MDIO write command did not start");
    if (last_mdio_start != {1'b0, 5'd31, 5'd0, 16'hC0DE}) fail($sformatf("MDIO start fields %07h", last_mdio_start));
    wait (!mdio_busy);
    host_cycles(4);
    read_expect(MDIO_STATUS, CODE_OK, 32'h0000_0000, 32'h8000_0000);

    write_expect(MDIO_DIVIDER, 32'd24, CODE_REFUSED);
    write_expect(MDIO_DIVIDER, 32'd0, CODE_REFUSED);
    write_expect(MDIO_DIVIDER, 32'h0000_0118, CODE_REFUSED);
    if (mdio_divider != 8'd25) fail("a refused divider write changed mdio_divider");
    read_expect(MDIO_DIVIDER, CODE_OK, 32'd25);
    write_expect(MDIO_DIVIDER, 32'h0000_0119, CODE_OK);
    read_expect(MDIO_DIVIDER, CODE_OK, 32'd25);
    write_expect(MDIO_DIVIDER, 32'd26, CODE_OK);
    if (mdio_divider != 8'd26) fail("mdio_divider does not follow a write of 26");
    write_expect(MDIO_DIVIDER, 32'd255, CODE_OK);
    if (mdio_divider != 8'd255) fail("mdio_divider does not follow a write of 255");
    read_expect(MDIO_DIVIDER, CODE_OK, 32'd255);
    write_expect(MDIO_DIVIDER, 32'd25, CODE_OK);
    end_case();
  endtask

  // WEIGHT WRITE PORT
  task automatic weight_write_expect(input logic [35:0] data, input logic [4:0] ebr, input logic [6:0] address,
                                     input logic [2:0] code);
    int count_before;
    count_before = weight_writes;
    write_expect(WEIGHT_DATA_LOW, data[31:0], CODE_OK);
    write_expect(WEIGHT_WRITE, {28'(random_word()), data[35:32]}, code);
    host_cycles(1);
    if (code == CODE_OK) begin
      if (weight_writes != count_before + 1) fail($sformatf("%0d weight writes for one command", weight_writes - count_before));
      else if (last_weight_write != {ebr, address, data})
        fail($sformatf("weight write %012h, expected %012h", last_weight_write, {ebr, address, data}));
      read_expect(WEIGHT_SELECT, CODE_OK, {19'd0, ebr, 1'b0, address + 7'd1});
    end else begin
      if (weight_writes != count_before) fail("a refused weight write reached the engines");
      read_expect(WEIGHT_SELECT, CODE_OK, {19'd0, ebr, 1'b0, address});
    end
  endtask

  task automatic wait_not_armed(input int limit);
    int cycles = 0;
    while (armed && cycles < limit) begin
      @(negedge clk_host);
      cycles++;
    end
    if (armed) fail("swap still armed");
  endtask

  task automatic case_weight_port();
    begin_case("weight_port");
    if (armed || active_bank_host || requested_bank) fail("weight bank not at bank 0 before the case");
    bunch_period = 0;

    write_expect(WEIGHT_SELECT, 32'hA5A5_0080 | {19'd0, 5'd27, 1'b0, 7'd126}, CODE_OK);
    read_expect(WEIGHT_SELECT, CODE_OK, {19'd0, 5'd27, 1'b0, 7'd126});
    weight_write_expect({4'h5, random_word()}, 5'd27, 7'd126, CODE_OK);
    weight_write_expect({4'hA, random_word()}, 5'd27, 7'd127, CODE_OK);
    read_expect(WEIGHT_SELECT, CODE_OK, {19'd0, 5'd27, 1'b0, 7'd0});
    weight_write_expect({4'h3, random_word()}, 5'd27, 7'd0, CODE_REFUSED);

    for (int ebr = 28; ebr < 32; ebr++) begin
      write_expect(WEIGHT_SELECT, {19'd0, 5'(ebr), 1'b0, 7'd64}, CODE_OK);
      weight_write_expect({4'h1, random_word()}, 5'(ebr), 7'd64, CODE_REFUSED);
    end
    for (int i = 0; i < 24; i++) begin
      logic [4:0] ebr;
      logic [6:0] address;
      ebr     = 5'(random_below(28));
      address = 7'(64 + random_below(64));
      write_expect(WEIGHT_SELECT, {19'd0, ebr, 1'b0, address}, CODE_OK);
      weight_write_expect({4'(random_word()), random_word()}, ebr, address, CODE_OK);
    end

    // Armed: every weight write and every requested-bank write is refused.
    write_expect(WEIGHT_BANK, 32'h0000_0001, CODE_OK);
    read_expect(WEIGHT_BANK, CODE_OK, 32'h0000_0201);
    write_expect(WEIGHT_SELECT, {19'd0, 5'd4, 1'b0, 7'd80}, CODE_OK);
    weight_write_expect({4'h7, random_word()}, 5'd4, 7'd80, CODE_REFUSED);
    write_expect(WEIGHT_SELECT, {19'd0, 5'd4, 1'b0, 7'd16}, CODE_OK);
    weight_write_expect({4'h7, random_word()}, 5'd4, 7'd16, CODE_REFUSED);
    write_expect(WEIGHT_BANK, 32'h0000_0000, CODE_REFUSED);
    write_expect(WEIGHT_BANK, 32'h0000_0001, CODE_REFUSED);
    read_expect(WEIGHT_BANK, CODE_OK, 32'h0000_0201);

    bunch_period = 36;
    wait_not_armed(400);
    bunch_period = 0;
    if (active_bank != 1'b1) fail("active bank did not follow the request");
    read_expect(WEIGHT_BANK, CODE_OK, 32'h0000_0101);
    write_expect(WEIGHT_SELECT, {19'd0, 5'd9, 1'b0, 7'd100}, CODE_OK);
    weight_write_expect({4'h2, random_word()}, 5'd9, 7'd100, CODE_REFUSED);
    write_expect(WEIGHT_SELECT, {19'd0, 5'd9, 1'b0, 7'd63}, CODE_OK);
    weight_write_expect({4'h2, random_word()}, 5'd9, 7'd63, CODE_OK);
    weight_write_expect({4'h2, random_word()}, 5'd9, 7'd64, CODE_REFUSED);

    write_expect(WEIGHT_BANK, 32'h0000_0000, CODE_OK);
    bunch_period = 36;
    wait_not_armed(400);
    bunch_period = 0;
    read_expect(WEIGHT_BANK, CODE_OK, 32'h0000_0000);
    end_case();
  endtask

  // WITHDRAWN SWAP NEAR A BUNCH-COUNTER RESET
  // A request is made and withdrawn at once, with one bunch_zero placed k ticks after clk_sys first
  // samples the request. The withdrawal is refused, the swap happens at that bunch_zero or the next,
  // and a weight write issued in the first cycle the swap is seen goes to the drained old bank.
  task automatic case_swap_withdrawal_sweep();
    int at_target = 0;
    begin_case("swap_withdrawal_sweep");
    bunch_period = 0;
    for (int k = 0; k <= 12; k++) begin
      logic old_bank;
      int   changes;
      bit   swapped;
      old_bank = requested_bank;
      changes  = active_bank_changes;
      if (armed) fail("armed before the request");
      write_expect(WEIGHT_SELECT, {19'd0, 5'd1, 1'b0, 7'(64 * (1 - old_bank) + k)}, CODE_OK);

      write_expect(WEIGHT_DATA_LOW, random_word(), CODE_OK);

      @(negedge clk_host);
      sweep_offset = k;
      write_expect(WEIGHT_BANK, {31'd0, !old_bank}, CODE_OK);
      write_expect(WEIGHT_BANK, {31'd0, old_bank}, CODE_REFUSED);
      write_expect(WEIGHT_WRITE, 32'h0000_0009, CODE_REFUSED);
      write_expect(WEIGHT_SELECT, {19'd0, 5'd2, 1'b0, 7'(64 * old_bank + k)}, CODE_OK);
      if (!armed) fail($sformatf("offset %0d: swap seen before the first-cycle write could be placed", k));

      // Weight write to the old bank in the first cycle in which the swap is seen.
      fork
        begin
          int ticks = 0;
          while ((sweep_offset >= 0 || sweep_countdown >= 0) && ticks < 200) begin
            @(posedge clk_sys);
            ticks++;
          end
          repeat (3) @(posedge clk_sys);
          swapped = active_bank == !old_bank;
          if (swapped) at_target++;
          if (k >= 3 && !swapped)
            fail($sformatf("offset %0d: swap missed a bunch-counter reset after the request had crossed", k));
          if (!swapped) bunch_period = 30;
        end
        begin
          logic [2:0]  result;
          logic [31:0] read_data;
          int cycles = 0;
          do begin
            @(negedge clk_host);
            cycles++;
          end while (armed && cycles < 2000);
          issue(1'b1, WEIGHT_WRITE, 32'h0000_0006);
          complete(result, read_data);
          if (result != CODE_OK) fail($sformatf("offset %0d: weight write refused in the first cycle of the swap", k));
        end
      join
      bunch_period = 0;
      if (requested_bank != !old_bank || active_bank != !old_bank) fail($sformatf("offset %0d: withdrawn request changed the banks", k));
      if (active_bank_changes != changes + 1) fail($sformatf("offset %0d: %0d bank changes", k, active_bank_changes - changes));
      host_cycles(10);
      if (case_errors != 0) break;
    end
    end_case($sformatf("%0d of 13 swaps at the placed bunch-counter reset", at_target));
  endtask

  // MURPHI BANK TRACES
  // Each step of a counterexample is applied to the RTL: a clk_host tick with its register access,
  // a clk_sys tick stepped by hand with or without bunch_zero, or a reset. Extra clk_host cycles
  // between steps are allowed by the model, which lets either clock run any number of ticks.
  localparam int STEP_HOST       = 1;
  localparam int STEP_SYS        = 2;
  localparam int STEP_TRIGGER    = 3;
  localparam int STEP_HOST_RESET = 4;
  localparam int STEP_CLOCK      = 5;

  // The block may take armed on the request cycle or one cycle later, so either result is right
  // when armed changes next to the request.
  int   armed_change_cycle = 0;
  logic armed_last = 1'b0;

  always @(posedge clk_host) begin
    if (armed != armed_last) armed_change_cycle = host_cycle;
    armed_last = armed;
  end

  task automatic bank_access(input int access, input string where);
    logic [2:0]  result;
    logic [31:0] read_data;
    bit          was_armed;
    @(negedge clk_host);
    was_armed = armed;
    if (access == 1) issue(1'b1, WEIGHT_WRITE, 32'h0000_000C);
    else             issue(1'b1, WEIGHT_BANK, {31'd0, access == 3});
    complete(result, read_data);
    if (result == CODE_REFUSED && access != 1) bank_refused_requests++;
    if (access == 1) bank_weight_result = result;
    if (armed_change_cycle >= request_cycle - 1 && armed_change_cycle <= request_cycle + 2) begin
      if (result != CODE_OK && result != CODE_REFUSED)
        fail($sformatf("%s: access %0d gave %0d", where, access, result));
    end else if (result != (was_armed ? CODE_REFUSED : CODE_OK)) begin
      fail($sformatf("%s: access %0d gave %0d with armed %0d", where, access, result, was_armed));
    end
  endtask

  int         bank_refused_requests = 0;
  logic [2:0] bank_weight_result;

  task automatic point_select_at_inactive();
    write_expect(WEIGHT_SELECT, {19'd0, 5'd6, 1'b0, !requested_bank, 6'd21}, CODE_OK);
  endtask

  task automatic replay_trace(input string name);
    int          file;
    int          kind;
    int          value;
    int          steps = 0;
    int          refused_requests = bank_refused_requests;
    logic [2:0]  last_weight_result = CODE_NONE;
    logic [2:0]  weight_result_after_reset = CODE_NONE;
    bit          after_host_reset = 1'b0;
    string       path;
    begin_case(name);
    path = {case_folder, "/", name, ".steps"};
    file = 0;
    if (case_folder != "") file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      end_case();
      return;
    end

    // Start state of the model: both banks 0 and the drain line full of 0.
    if (requested_bank) begin
      wait_not_armed(400);
      write_expect(WEIGHT_BANK, 32'd0, CODE_OK);
    end
    bunch_period = 36;
    wait_not_armed(400);
    bunch_period = 0;
    repeat (DRAIN_TICKS + 4) @(posedge clk_sys);
    point_select_at_inactive();
    @(negedge sys_free);
    manual_bunch = 1'b1;
    stop_sys_clock();

    while ($fscanf(file, "%d %d\n", kind, value) == 2) begin
      steps++;
      case (kind)
        STEP_HOST: begin
          if (value == 0) begin
            @(negedge clk_host);
          end else begin
            bank_access(value, $sformatf("step %0d", steps));
            if (value == 1) begin
              last_weight_result = bank_weight_result;
              if (after_host_reset && weight_result_after_reset == CODE_NONE) weight_result_after_reset = bank_weight_result;
            end else begin
              point_select_at_inactive();
            end
          end
        end
        STEP_SYS: begin
          sys_manual_tick(value != 0);
        end
        STEP_TRIGGER: begin
          @(negedge clk_host);
          trigger_reset = value != 0;
          measure_reset = value != 0;
        end
        STEP_HOST_RESET: begin
          @(negedge clk_host);
          extra_host_reset = value != 0;
          if (value == 0) after_host_reset = 1'b1;
        end
        STEP_CLOCK: begin
          if (value == 0) begin
            @(negedge clk_host);
            trigger_reset = 1'b1;
            measure_reset = 1'b1;
          end
        end
        default: fail($sformatf("unknown step %0d", kind));
      endcase
    end
    $fclose(file);
    if (steps == 0) fail("empty trace");

    // What the trace shows must not happen on the RTL.
    if (name == "bank_withdraw" && bank_refused_requests == refused_requests) fail("withdrawal of the armed request was not refused");
    if (name == "bank_return_active" && last_weight_result != CODE_REFUSED)
      fail("weight write accepted before the bank in use changed");
    if (name == "bank_host_reset_clears_levels" && weight_result_after_reset != CODE_REFUSED)
      fail("weight write after the host reset was not refused");

    // Then the clocks run freely with bunch-counter resets, and weight writes are tried throughout.
    @(negedge clk_host);
    extra_host_reset = 1'b0;
    trigger_reset    = 1'b0;
    measure_reset    = 1'b0;
    start_sys_clock();
    manual_bunch = 1'b0;
    if (name == "bank_trigger_reset_clears_levels") bunch_period = 3;
    else                                             bunch_period = 36;
    for (int i = 0; i < 40; i++) begin
      host_cycles(random_below(10));
      point_select_at_inactive();
      bank_access(1, "free run");
    end
    wait_not_armed(400);
    bunch_period = 0;
    if (active_bank != requested_bank || active_bank_host != requested_bank)
      fail($sformatf("banks do not settle: requested %0d, active %0d, seen %0d", requested_bank, active_bank,
                     active_bank_host));
    if (name == "bank_trigger_reset_clears_levels" && active_bank != 1'b1)
      fail("bank 1 did not stay active through the trigger reset");
    host_cycles(HELD_STRETCH + 10);
    end_case($sformatf("%0d steps", steps));
  endtask

  task automatic case_bank_traces();
    string names [4] = '{"bank_withdraw", "bank_return_active", "bank_trigger_reset_clears_levels",
                         "bank_host_reset_clears_levels"};
    foreach (names[i]) replay_trace(names[i]);
  endtask

  // HOST RESET SEQUENCE
  task automatic pulse_reply_left();
    @(negedge clk_host);
    reply_left = 1'b1;
    @(negedge clk_host);
    reply_left = 1'b0;
  endtask

  task automatic case_host_reset_sequence();
    int          requests;
    int          phys;
    int          host_resets = 0;
    logic [31:0] readback [$];
    logic [31:0] kept [12] = '{SCRATCH, PHASE_EXPECTED, MAC_ADDRESS_HIGH, MAC_ADDRESS_LOW, IP_ADDRESS,
                               MDIO_COMMAND, MDIO_DIVIDER, SNAPSHOT_STATUS, SENDER_CONTROL, DESTINATION_IP,
                               READOUT_PORTS, WEIGHT_SELECT};
    logic [31:0] counters [4] = '{32'h230, 32'h240, 32'h420, 32'h114};
    logic [169:0] outputs;
    begin_case("host_reset_sequence");
    transmit_idle = 1'b1;
    requests      = host_reset_requests;
    phys          = phy_reset_commands;

    write_expect(SCRATCH, 32'hC0FF_EE01, CODE_OK);
    write_expect(PHASE_EXPECTED, 32'h0123_0456, CODE_OK);
    write_expect(MDIO_DIVIDER, 32'd40, CODE_OK);
    write_expect(SENDER_CONTROL, 32'd1, CODE_OK);
    write_expect(DESTINATION_IP, 32'h0A0B_0C0D, CODE_OK);
    write_expect(READOUT_PORTS, 32'h1111_2222, CODE_OK);
    write_expect(WEIGHT_SELECT, {19'd0, 5'd12, 1'b0, 7'd77}, CODE_OK);
    write_expect(WEIGHT_DATA_LOW, 32'hFEED_F00D, CODE_OK);

    // A write of 0 is no command.
    write_expect(HOST_RESET, 32'h0000_0000, CODE_OK);
    host_cycles(20);
    if (host_reset_pending) fail("HOST_RESET write of 0 set the host reset pending");

    // New addresses apply only when the reply has left.
    write_expect(MAC_ADDRESS_HIGH, 32'hFFFF_1A2B, CODE_OK);
    write_expect(MAC_ADDRESS_LOW, 32'h3C4D_5E6F, CODE_OK);
    write_expect(IP_ADDRESS, 32'h0A00_0002, CODE_OK);
    read_expect(MAC_ADDRESS_HIGH, CODE_OK, 32'h0000_1A2B);
    read_expect(MAC_ADDRESS_LOW, CODE_OK, 32'h3C4D_5E6F);
    read_expect(IP_ADDRESS, CODE_OK, 32'h0A00_0002);
    host_cycles(30);
    if (unit_mac != 48'h024F_4655_0001 || unit_ip != 32'hC0A8_0A0A) fail("addresses applied before reply_left");
    if (host_reset_pending) fail("an address write set the host reset pending");
    pulse_reply_left();
    host_cycles(3);
    if (unit_mac != 48'h1A2B_3C4D_5E6F || unit_ip != 32'h0A00_0002)
      fail($sformatf("addresses %012h %08h after reply_left", unit_mac, unit_ip));
    if (phy_reset_commands != phys || host_reset_requests != requests || host_reset_pending)
      fail("an address write caused a PHY or host reset");

    // PHY reset after reply_left.
    write_expect(PHY_RESET, 32'h0000_0000, CODE_OK);
    pulse_reply_left();
    host_cycles(4);
    if (phy_reset_commands != phys) fail("PHY_RESET write of 0 pulsed phy_reset_command");
    write_expect(PHY_RESET, 32'h0000_0001, CODE_OK);
    host_cycles(30);
    if (phy_reset_commands != phys) fail("phy_reset_command before reply_left");
    pulse_reply_left();
    host_cycles(4);
    if (phy_reset_commands != phys + 1) fail($sformatf("%0d phy_reset_command pulses after reply_left", phy_reset_commands - phys));
    pulse_reply_left();
    host_cycles(4);
    if (phy_reset_commands != phys + 1) fail("phy_reset_command repeated on the next reply_left");

    // Host reset: pending, reply left, transmitter idle, then exactly one request.
    foreach (kept[i]) begin
      logic [31:0] value;
      read_value(kept[i], value);
      readback.push_back(value);
    end
    foreach (counters[i]) begin
      logic [31:0] value;
      read_value(counters[i], value);
      readback.push_back(value);
    end
    write_expect(MAC_ADDRESS_LOW, 32'h0000_0077, CODE_OK);
    readback[3] = 32'h0000_0077;
    write_expect(HOST_RESET, 32'hFFFF_FFFF, CODE_OK);
    host_cycles(2);
    if (!host_reset_pending) fail("host_reset_pending not set by HOST_RESET");
    host_cycles(40);
    if (host_reset_requests != requests) fail("host reset requested before reply_left");
    transmit_idle = 1'b0;
    pulse_reply_left();
    host_cycles(3);
    if (unit_mac != 48'h1A2B_0000_0077) fail("address written with HOST_RESET not applied at reply_left");
    host_cycles(40);
    if (host_reset_requests != requests) fail("host reset requested while the transmitter is busy");
    if (!host_reset_pending) fail("host_reset_pending dropped before the reset");

    outputs = {unit_mac, unit_ip, sender_enable, destination_mac, destination_ip, mdio_divider, requested_bank};
    fork
      begin
        @(negedge clk_host);
        transmit_idle = 1'b1;
      end
      begin
        int cycles = 0;
        while (cycles < 120) begin
          @(posedge clk_host);
          if (rst_host_control) host_resets++;
          cycles++;
        end
      end
    join
    if (host_reset_requests != requests + 1) fail($sformatf("%0d host reset requests", host_reset_requests - requests));
    if (host_resets != 1) fail($sformatf("host reset held for %0d cycles", host_resets));
    if (host_reset_pending) fail("host_reset_pending still set after the host reset");
    if (outputs != {unit_mac, unit_ip, sender_enable, destination_mac, destination_ip, mdio_divider, requested_bank})
      fail($sformatf("a host-written output changed in the host reset: %h, now %h", outputs,
                     {unit_mac, unit_ip, sender_enable, destination_mac, destination_ip, mdio_divider, requested_bank}));
    if (phase_expected != 15'h0456 || phase_tolerance != 12'h123) fail("phase settings changed in the host reset");

    foreach (kept[i]) read_expect(kept[i], CODE_OK, readback[i]);
    foreach (counters[i]) read_expect(counters[i], CODE_OK, readback[12 + i]);
    read_expect(WEIGHT_DATA_LOW, CODE_OK, 32'hFEED_F00D);
    host_cycles(100);
    if (host_reset_requests != requests + 1) fail("host reset requested again");
    write_expect(PHASE_EXPECTED, 32'h0190_1047, CODE_OK);
    write_expect(MDIO_DIVIDER, 32'd25, CODE_OK);
    write_expect(SENDER_CONTROL, 32'd0, CODE_OK);
    end_case();
  endtask

  // RECEIVE RESET
  // Heartbeat intervals of 320, 144, 112 and 64 ns against the limit of RX_GAP_CYCLES (128 ns). The
  // two middle rates sit two clk_host cycles either side of the limit, because the synchronizer
  // can move each detected edge by one cycle.
  task automatic case_receive_reset();
    realtime slow_after_edge;
    realtime stop_after_edge;
    realtime first_edge;
    realtime above_release;
    realtime fast_release;
    realtime started;
    int      resets;
    int      fast_period;
    begin_case("receive_reset");
    resets            = receive_resets;
    fast_period       = rx_period;
    rx_reset_expected = 1'b1;

    // RXC at 25 MHz, then just below the limit. The rate changes on a heartbeat edge, so that the
    // short interval across the change cannot hide which edge opened the gap.
    @(rx_heartbeat);
    rx_period = RX_PERIOD_25;
    check_assertion($realtime + 200 * host_period, "after RXC changed to 25 MHz", slow_after_edge);
    check_held(600, "at 25 MHz");
    read_expect(CONTROLLER_STATUS, CODE_OK, 32'h0000_0040, 32'h0000_0040);
    read_expect(ETHERNET_STATUS, CODE_OK, 32'h0000_0000, 32'h0000_0001);
    rx_period = RX_PERIOD_TOO_SLOW;
    check_held(600, "at 55.6 MHz");

    // RXC stops and returns just above the limit
    @(negedge rx_free);
    rx_running = 1'b0;
    rx_period  = RX_PERIOD_FAST_ENOUGH;
    host_cycles(200);
    if (!receive_reset) fail("receive reset released while RXC is stopped");
    restart_rx_clock(first_edge);
    check_release(first_edge, 0, "after the first heartbeat edge at 71.4 MHz", above_release);
    above_release -= first_edge;

    // RXC stops and returns at 125 MHz
    @(negedge rx_free);
    rx_running = 1'b0;
    check_assertion(rx_heartbeat_time + 200 * host_period, "after RXC stopped", stop_after_edge);
    if (!rst_rx) fail("rst_rx not asserted while clk_rx is stopped");
    rx_period = fast_period;
    host_cycles(4);
    read_expect(CONTROLLER_STATUS, CODE_OK, 32'h0000_0040, 32'h0000_0040);
    read_expect(ETHERNET_STATUS, CODE_OK, 32'h0000_0000, 32'h0000_0001);
    host_cycles(200);
    if (!receive_reset) fail("receive reset released while RXC is stopped");

    restart_rx_clock(first_edge);
    check_release(first_edge, 0, "after the first heartbeat edge at 125 MHz", fast_release);
    fast_release -= first_edge;
    host_cycles(4);
    read_expect(CONTROLLER_STATUS, CODE_OK, 32'h0000_0000, 32'h0000_0040);
    read_expect(ETHERNET_STATUS, CODE_OK, 32'h0000_0003, 32'h0000_0003);

    // Link down in the in-band status
    @(negedge clk_rx);
    rx_link_up = 1'b0;
    started    = $realtime;
    poll_receive_reset(1'b1, started + 40 * host_period);
    if (!receive_reset) fail("no receive reset on link down");
    else if ($realtime - started > 6 * host_period) fail("receive reset late on link down");
    host_cycles(4);
    read_expect(CONTROLLER_STATUS, CODE_OK, 32'h0000_0040, 32'h0000_0040);
    read_expect(ETHERNET_STATUS, CODE_OK, 32'h0000_0001, 32'h0000_0003);
    @(negedge clk_rx);
    rx_link_up = 1'b1;
    started    = $realtime;
    poll_receive_reset(1'b0, started + 40 * host_period);
    if (receive_reset) fail("receive reset not released on link up");
    else if ($realtime - started > 6 * host_period) fail("receive reset released late on link up");
    host_cycles(10);
    read_expect(ETHERNET_STATUS, CODE_OK, 32'h0000_0003, 32'h0000_0003);
    rx_reset_expected = 1'b0;
    if (receive_resets != resets + 3) fail($sformatf("%0d receive resets, expected 3", receive_resets - resets));
    end_case($sformatf("asserted %0d ns (25 MHz) and %0d ns (stop) after the last heartbeat edge, released %0d ns (71.4 MHz) and %0d ns (125 MHz) after the first",
                       nanoseconds(slow_after_edge), nanoseconds(stop_after_edge), nanoseconds(above_release),
                       nanoseconds(fast_release)));
  endtask

  initial begin
    #200000;
    host_locked = 1'b1;
  end

  initial begin
    #5000000000;
    $display("FAIL registers: simulation time limit");
    $finish;
  end

  initial begin
    logic [31:0] value;
    #1;
    load_map();
    random_state = random_state ^ 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0) random_state = 32'h1;

    case_power_on();
    case_register_map();
    case_decode_errors();
    case_forwarding();
    case_status_levels();
    case_host_settings();
    case_phase_result();
    case_trigger_reset_command();
    case_bridge_in_reset();
    case_first_access_after_reset();
    case_bridge_timeout();
    case_request_through_reset();
    case_sys_settings();
    case_snapshot_counters();
    case_snapshot_in_reset();
    case_snapshot_burst();
    case_mdio();
    case_weight_port();
    case_swap_withdrawal_sweep();
    case_bank_traces();
    case_host_reset_sequence();
    case_receive_reset();

    for (int t = 0; t < TARGETS; t++)
      if (target_errors(t) != 0) fail($sformatf("target %0d saw a request while busy or in reset", t));
    if (errors == 0) $display("PASS registers: %0d bridge accesses, %0d clk_sys snapshots", bridge_requests, sys_snapshots);
    else             $display("FAIL registers: %0d errors", errors);
    $finish;
  end

endmodule
