// Testbench of the host port receive path with the PHY at 1000, 100 and 10 Mb/s, from the RGMII pins to the registers.
module tb_phy_modes;
  import tb_host_net_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int HOST_PERIOD  = 8000;
  localparam int TXC_SHIFT    = 2000;
  localparam int INSERTION_PS = 1475;     // RXC pin to the IDDRX1F, matched by the DELAYG taps

  localparam logic [31:0] CONTROLLER_STATUS = 32'h0000_0100;
  localparam logic [31:0] ETHERNET_STATUS   = 32'h0000_020C;
  localparam logic [31:0] RX_FRAMES         = 32'h0000_0220;
  localparam logic [31:0] RX_FCS_ERRORS     = 32'h0000_0224;
  localparam logic [31:0] REQUESTS_EXECUTED = 32'h0000_0240;
  localparam logic [31:0] SNAPSHOT          = 32'h0000_0300;
  localparam logic [31:0] SNAPSHOT_STATUS   = 32'h0000_0304;

  localparam int SPEED_10   = 0;
  localparam int SPEED_100  = 1;
  localparam int SPEED_1000 = 2;

  // CLOCKS
  logic clk_host = 1'b0;
  logic clk_host_90 = 1'b0;
  logic clk_rx = 1'b0;

  always #(HOST_PERIOD / 2) clk_host = ~clk_host;

  initial begin
    #(TXC_SHIFT);
    forever #(HOST_PERIOD / 2) clk_host_90 = ~clk_host_90;
  end

  // RESETS
  logic rst_power;
  logic rst_host;
  logic receive_reset;
  logic rst_rx;
  logic host_reset_request;
  logic [3:0] power_rx = 4'b1111;
  logic rst_power_rx;

  always_ff @(posedge clk_rx) power_rx <= {power_rx[2:0], 1'b0};
  assign rst_power_rx = power_rx[3];

  logic receive_clock_present;
  logic receive_link_up;

  ofu_reset_control #(.POWER_ON_CYCLES(64)) u_control (
    .clk_host               (clk_host),
    .host_locked            (1'b1),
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
    .rst_host               (rst_host),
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

  ofu_reset_sync u_rst_rx_sync (
    .clk       (clk_rx),
    .reset_in  (receive_reset),
    .reset_out (rst_rx)
  );

  // ETHERNET LINK
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rx_valid, rx_last, rx_ready;
  logic [7:0]  rx_data;
  logic        rx_link_up, rx_speed_1000, rx_full_duplex, rx_heartbeat;
  logic [31:0] rx_frames_count, rx_fcs_errors_count, rx_dropped_count, rx_discarded_count;
  logic        tx_valid, tx_last, tx_ready, tx_idle;
  logic [7:0]  tx_data;

  ofu_eth_link #(.PHY_RESET_CYCLES(300)) u_link (
    .clk_host            (clk_host),
    .clk_host_90         (clk_host_90),
    .rst_host            (rst_host),
    .rst_power           (rst_power),
    .clk_rx              (clk_rx),
    .rst_rx              (rst_rx),
    .rst_power_rx        (rst_power_rx),
    .rgmii_txc           (),
    .rgmii_tx_ctl        (),
    .rgmii_txd           (),
    .rgmii_rx_ctl        (rgmii_rx_ctl),
    .rgmii_rxd           (rgmii_rxd),
    .mdc                 (),
    .mdio_out            (),
    .mdio_enable         (),
    .mdio_in             (1'b1),
    .phy_reset_n         (),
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
    .mdio_start          (1'b0),
    .mdio_read           (1'b0),
    .mdio_phy            (5'd0),
    .mdio_register       (5'd0),
    .mdio_write_data     (16'd0),
    .mdio_divider        (8'd25),
    .mdio_busy           (),
    .mdio_read_data      (),
    .phy_reset_command   (1'b0)
  );

  // NETWORK LAYER AND TRANSPORT
  logic        host_reset_pending, transmit_idle;
  logic [47:0] unit_mac;
  logic [31:0] unit_ip;
  logic        request_valid, request_done;
  logic [10:0] request_length;
  logic [47:0] request_source_mac;
  logic [31:0] request_source_ip;
  logic [15:0] request_source_port;
  logic [8:0]  request_read_address;
  logic [31:0] request_read_data;
  logic        reply_valid, reply_sent;
  logic [8:0]  reply_words, reply_read_address;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [31:0] reply_read_data;
  logic        rx_ignored, tx_frame;
  logic        requests_executed, requests_repeated, requests_rejected, requests_stale, reply_left;
  logic        transport_request, transport_write;
  logic [31:0] transport_address, transport_write_data;
  logic        transport_done = 1'b0;

  ofu_host_net u_net (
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
    .event_words_waiting  (10'd0),
    .event_read_pointer   (9'd0),
    .event_read_address   (),
    .event_word           (144'd0),
    .event_release        (),
    .sender_enable        (1'b0),
    .destination_mac      (48'hFFFF_FFFF_FFFF),
    .destination_ip       (32'hC0A8_0A01),
    .destination_port     (16'd50002),
    .source_port          (16'd50002),
    .sender_busy          (),
    .packet_counter       (),
    .packet_sent          (),
    .record_sent          (),
    .rx_ignored           (rx_ignored),
    .tx_frame             (tx_frame),
    .arp_reply            (),
    .icmp_reply           ()
  );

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
    .bus_request          (transport_request),
    .bus_write            (transport_write),
    .bus_address          (transport_address),
    .bus_write_data       (transport_write_data),
    .bus_done             (transport_done),
    .bus_result           (3'd0),
    .bus_read_data        (32'd0),
    .host_reset_pending   (host_reset_pending),
    .transport_busy       (),
    .requests_executed    (requests_executed),
    .requests_repeated    (requests_repeated),
    .requests_rejected    (requests_rejected),
    .requests_stale       (requests_stale),
    .reply_left           (reply_left)
  );

  // The requests' own accesses end at a target of the bench, so that the register block below
  // stays with the bench's reads.
  int target_accesses = 0;

  always @(posedge clk_host) begin
    transport_done <= transport_request;
    if (transport_request) target_accesses++;
  end

  // REGISTERS
  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [31:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_done;
  logic [2:0]  bus_result;
  logic [31:0] bus_read_data;

  ofu_host_registers u_registers (
    .clk_host               (clk_host),
    .rst_host               (rst_host),
    .rst_power              (rst_power),
    .clk_sys                (1'b0),
    .clk_rx                 (clk_rx),
    .bus_request            (bus_request),
    .bus_write              (bus_write),
    .bus_address            (bus_address),
    .bus_write_data         (bus_write_data),
    .bus_done               (bus_done),
    .bus_result             (bus_result),
    .bus_read_data          (bus_read_data),
    .spy_reg_done           (1'b0),
    .spy_reg_result         (3'd0),
    .spy_reg_read_data      (32'd0),
    .trace_reg_done         (1'b0),
    .trace_reg_result       (3'd0),
    .trace_reg_read_data    (32'd0),
    .bridge_acknowledge     (1'b0),
    .bridge_result          (2'd0),
    .bridge_read_data       (32'd0),
    .trigger_reset          (1'b1),
    .measure_reset          (1'b1),
    .host_pll_locked        (1'b1),
    .trigger_pll_locked     (1'b0),
    .clock_present          (1'b0),
    .heartbeat_present      (1'b0),
    .phase_passed           (1'b0),
    .phase_failed           (1'b0),
    .receive_reset          (receive_reset),
    .receive_clock_present  (receive_clock_present),
    .receive_link_up        (receive_link_up),
    .clock_loss_count       (32'd0),
    .trigger_reset_count    (32'd0),
    .phase_correction_count (32'd0),
    .trigger_reset_request  (),
    .host_reset_request     (host_reset_request),
    .phase_expected         (),
    .phase_tolerance        (),
    .timing_valid           (1'b0),
    .path_valid             (1'b0),
    .phase_edge_ps          (14'd0),
    .phase_corrected        (1'b0),
    .phase_marginal         (1'b0),
    .reply_left             (reply_left),
    .transmit_idle          (transmit_idle),
    .host_reset_pending     (host_reset_pending),
    .phy_reset_command      (),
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
    .arp_reply              (1'b0),
    .icmp_reply             (1'b0),
    .requests_executed      (requests_executed),
    .requests_repeated      (requests_repeated),
    .requests_rejected      (requests_rejected),
    .requests_stale         (requests_stale),
    .mdio_start             (),
    .mdio_read              (),
    .mdio_phy               (),
    .mdio_register          (),
    .mdio_write_data        (),
    .mdio_divider           (),
    .mdio_busy              (1'b0),
    .mdio_read_data         (16'd0),
    .sender_enable          (),
    .destination_mac        (),
    .destination_ip         (),
    .destination_port       (),
    .source_port            (),
    .sender_busy            (1'b0),
    .packet_counter         (32'd0),
    .packet_sent            (1'b0),
    .record_sent            (1'b0),
    .event_words_waiting    (10'd0),
    .requested_bank         (),
    .active_bank_host       (1'b0),
    .armed                  (1'b0),
    .weight_write           (),
    .weight_ebr             (),
    .weight_address         (),
    .weight_data            (),
    .snapshot_request       (),
    .snapshot_pending       ()
  );

  // PHY RECEIVE SIDE
  // At 1000 Mb/s a byte takes one RXC cycle, low nibble on the rising edge. At 10 and 100 Mb/s a
  // byte takes two cycles, low nibble first, and each nibble is held over both edges. Idle cycles
  // carry the in-band status.
  always @(rgmii_rxc) clk_rx <= #(INSERTION_PS) rgmii_rxc;

  typedef struct packed {
    logic       dv;
    logic [3:0] nibble;
  } half_t;

  int    speed = SPEED_1000;
  half_t halves [$];              // rising and falling halves of every RXC cycle to come

  function automatic real rx_period();
    case (speed)
      SPEED_10:  return 400000.0 / (1.0 + 50.0e-6);
      SPEED_100: return 40000.0 / (1.0 + 50.0e-6);
      default:   return 8000.0 / (1.0 + 50.0e-6);
    endcase
  endfunction

  function automatic logic [3:0] status_nibble();
    return {1'b1, 2'(speed), 1'b1};
  endfunction

  initial begin : receive_driver
    half_t first, second;
    real   at, quarter;
    at = 10000.0;
    forever begin
      quarter = rx_period() / 4.0;
      if (halves.size() >= 2) begin
        first  = halves.pop_front();
        second = halves.pop_front();
      end else begin
        first  = {1'b0, status_nibble()};
        second = first;
      end
      #(at - $realtime);
      rgmii_rxd    = first.nibble;
      rgmii_rx_ctl = first.dv;
      at += quarter;
      #(at - $realtime);
      rgmii_rxc = 1'b1;
      at += quarter;
      #(at - $realtime);
      rgmii_rxd    = second.nibble;
      rgmii_rx_ctl = second.dv;
      at += quarter;
      #(at - $realtime);
      rgmii_rxc = 1'b0;
      at += quarter;
    end
  end

  function automatic logic [31:0] frame_fcs(input bytes_t frame);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) begin
      crc ^= 32'(frame[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic queue_frame(input bytes_t frame);
    bytes_t      on_wire;
    logic [31:0] fcs;
    fcs = frame_fcs(frame);
    repeat (7) on_wire.push_back(8'h55);
    on_wire.push_back(8'hD5);
    foreach (frame[i]) on_wire.push_back(frame[i]);
    for (int i = 0; i < 4; i++) on_wire.push_back(fcs[8 * i +: 8]);
    foreach (on_wire[i]) begin
      if (speed == SPEED_1000) begin
        halves.push_back({1'b1, on_wire[i][3:0]});
        halves.push_back({1'b1, on_wire[i][7:4]});
      end else begin
        repeat (2) halves.push_back({1'b1, on_wire[i][3:0]});
        repeat (2) halves.push_back({1'b1, on_wire[i][7:4]});
      end
    end
    repeat (2 * 12 * (speed == SPEED_1000 ? 1 : 2)) halves.push_back({1'b0, status_nibble()});
  endtask

  // A request that writes and reads back a scratch address, from a host of its own.
  logic [15:0] sequence_number = 16'd1;

  function automatic bytes_t register_request();
    bytes_t payload;
    put(payload, {32'd0, 8'h01, 8'h00, sequence_number}, 4);
    put(payload, 64'h2000_0001, 4);
    put(payload, 64'h0000_0010, 4);
    put(payload, 64'(random_word()), 4);
    put(payload, 64'h1000_0001, 4);
    put(payload, 64'h0000_0010, 4);
    sequence_number++;
    return udp_frame(unit_mac, 48'h0250_4B00_0042, 32'hC0A8_0A01, unit_ip, 16'd40000, TRANSPORT_PORT, payload);
  endfunction

  // MONITORS
  int  executed_pulses = 0;
  int  delivered_bytes = 0;
  bit  hold_watch = 1'b0;         // the receive path must stay in its receive reset
  int  released_edges = 0;

  always @(posedge clk_host) begin
    if (requests_executed) executed_pulses++;
    if (rx_valid && rx_ready) delivered_bytes++;
  end

  always @(posedge clk_rx) begin
    if (hold_watch && !rst_rx) begin
      if (released_edges == 0) fail($sformatf("rst_rx released with the PHY at %s", phase));
      released_edges++;
    end
  end

  // BUS MASTER
  task automatic host_cycles(input int count);
    repeat (count) @(negedge clk_host);
  endtask

  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(negedge clk_host);
    bus_request    = 1'b1;
    bus_write      = write;
    bus_address    = address;
    bus_write_data = data;
    cycles = 0;
    do begin
      @(negedge clk_host);
      bus_request = 1'b0;
      cycles++;
    end while (!bus_done && cycles < 400);
    read_data = bus_read_data;
    if (!bus_done) fail($sformatf("no bus_done for address %08h", address));
    else if (bus_result != 3'd0) fail($sformatf("access to %08h ended with code %0d", address, bus_result));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  // Counters read after a snapshot that both clk_host and clk_rx have taken
  task automatic read_counters(output logic [31:0] frames, output logic [31:0] fcs_errors,
                               output logic [31:0] executed);
    logic [31:0] status;
    int          polls;
    access(1'b1, SNAPSHOT, 32'h1, status);
    polls = 0;
    do begin
      read_register(SNAPSHOT_STATUS, status);
      polls++;
    end while (status[15:8] != status[7:0] && polls < 100);
    if (status[15:8] != status[7:0]) fail("snapshot not done in clk_host");
    read_register(RX_FRAMES, frames);
    read_register(RX_FCS_ERRORS, fcs_errors);
    read_register(REQUESTS_EXECUTED, executed);
  endtask

  task automatic wait_sent();
    while (halves.size() > 0) host_cycles(16);
    host_cycles(400);
  endtask

  // CASES
  // Requests at 1000 Mb/s are executed, the counters follow them and the status shows the mode.
  task automatic gigabit_requests(input string name, input int count);
    logic [31:0] frames, fcs_errors, executed, value;
    logic [31:0] frames_after, fcs_after, executed_after;
    int          accesses;
    phase = name;
    speed = SPEED_1000;
    host_cycles(400);
    read_counters(frames, fcs_errors, executed);
    accesses = target_accesses;
    for (int i = 0; i < count; i++) queue_frame(register_request());
    wait_sent();
    read_counters(frames_after, fcs_after, executed_after);
    if (frames_after - frames != 32'(count)) fail($sformatf("RX_FRAMES rose by %0d for %0d requests", frames_after - frames, count));
    if (fcs_after != fcs_errors) fail($sformatf("RX_FCS_ERRORS rose by %0d", fcs_after - fcs_errors));
    if (executed_after - executed != 32'(count))
      fail($sformatf("REQUESTS_EXECUTED rose by %0d for %0d requests", executed_after - executed, count));
    if (target_accesses - accesses != 2 * count)
      fail($sformatf("%0d register accesses for %0d requests of two operations", target_accesses - accesses, count));
    read_register(CONTROLLER_STATUS, value);
    if (value[6]) fail("CONTROLLER_STATUS shows the receive reset held at 1000 Mb/s");
    read_register(ETHERNET_STATUS, value);
    if (value[3:0] != 4'b1111) fail($sformatf("ETHERNET_STATUS bits 3:0 are %b at 1000 Mb/s", value[3:0]));
  endtask

  // Requests sent by a PHY at 10 or 100 Mb/s. RXC at 2.5 or 25 MHz never counts as present, so the
  // receive reset stays held, no frame reaches the host side and nothing is executed.
  task automatic slow_requests(input int mode, input int count);
    logic [31:0] frames, fcs_errors, executed, value;
    logic [31:0] frames_after, fcs_after, executed_after;
    int          accesses, pulses, bytes_before;
    int          reads, released_reads, present_reads;
    phase = mode == SPEED_10 ? "10 Mb/s" : "100 Mb/s";
    speed = mode;
    host_cycles(mode == SPEED_10 ? 4000 : 400);
    hold_watch     = 1'b1;
    released_edges = 0;
    read_counters(frames, fcs_errors, executed);
    accesses     = target_accesses;
    pulses       = executed_pulses;
    bytes_before = delivered_bytes;
    for (int i = 0; i < count; i++) queue_frame(register_request());

    // The status is read all through the frames
    released_reads = 0;
    present_reads  = 0;
    reads          = 0;
    while (halves.size() > 0) begin
      read_register(CONTROLLER_STATUS, value);
      if (!value[6]) released_reads++;
      read_register(ETHERNET_STATUS, value);
      if (value[0]) present_reads++;
      if (value[2]) fail($sformatf("ETHERNET_STATUS shows 1000 Mb/s with RXC at %s", phase));
      reads++;
      host_cycles(97);
    end
    $display("INFO %s: %0d status reads, receive reset released on %0d, receive clock present on %0d", phase,
             reads, released_reads, present_reads);
    if (reads == 0) fail("no status read while the frames were sent");
    if (released_reads > 0)
      fail($sformatf("CONTROLLER_STATUS showed the receive reset released on %0d of %0d reads", released_reads, reads));
    if (present_reads > 0)
      fail($sformatf("ETHERNET_STATUS showed the receive clock present on %0d of %0d reads", present_reads, reads));
    wait_sent();
    hold_watch = 1'b0;

    read_counters(frames_after, fcs_after, executed_after);
    $display("INFO %s: RX_FRAMES +%0d, RX_FCS_ERRORS +%0d, REQUESTS_EXECUTED +%0d, %0d bytes delivered", phase,
             frames_after - frames, fcs_after - fcs_errors, executed_after - executed, delivered_bytes - bytes_before);
    if (frames_after != frames) fail($sformatf("RX_FRAMES rose by %0d", frames_after - frames));
    if (executed_after != executed) fail($sformatf("REQUESTS_EXECUTED rose by %0d", executed_after - executed));
    if (executed_pulses != pulses) fail($sformatf("%0d requests executed", executed_pulses - pulses));
    if (target_accesses != accesses) fail($sformatf("%0d register accesses by requests", target_accesses - accesses));
    if (delivered_bytes != bytes_before) fail($sformatf("%0d bytes delivered from the receive FIFO", delivered_bytes - bytes_before));
  endtask

  int phase_errors = 0;

  task automatic end_phase();
    if (errors == phase_errors) $display("PASS %s", phase);
    else $display("FAIL %s: %0d errors", phase, errors - phase_errors);
    phase_errors = errors;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_seed(seed);
    wait (!rst_power);
    host_cycles(2000);

    gigabit_requests("1000 Mb/s", 3);
    end_phase();
    slow_requests(SPEED_100, 4);
    end_phase();
    slow_requests(SPEED_10, 3);
    end_phase();
    gigabit_requests("1000 Mb/s again", 3);
    end_phase();

    if (errors == 0) $display("PASS phy_modes: %0d requests executed", executed_pulses);
    else $display("FAIL phy_modes: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL phy_modes: time-out");
    $finish;
  end

endmodule
