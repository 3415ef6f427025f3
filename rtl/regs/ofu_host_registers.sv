// Register bus decoder and the clk_host registers, counters and host-reset sequence.
module ofu_host_registers #(
  parameter logic [31:0] VERSION        = 32'h0001_0000,
  parameter logic [31:0] BUILD_COMMIT   = 32'h0000_0000,
  parameter logic [31:0] BUILD_INFO     = 32'h0000_0DEC,   // tree modified in bit 31, ORBIT in 11:0
  parameter int          BRIDGE_TIMEOUT = 256
) (
  input  logic             clk_host,
  input  logic             rst_host,
  input  logic             rst_power,
  input  logic             clk_sys,                 // source of the phase result crossing
  input  logic             clk_rx,                  // source of the receive counter crossings

  // BUS FROM THE TRANSPORT
  input  logic             bus_request,
  input  logic             bus_write,
  input  logic [31:0]      bus_address,
  input  logic [31:0]      bus_write_data,
  output logic             bus_done = 1'b0,
  output logic [2:0]       bus_result = '0,
  output logic [31:0]      bus_read_data = '0,

  // FORWARDED BLOCKS
  output logic             spy_reg_request = 1'b0,
  output logic             spy_reg_write = 1'b0,
  output logic [20:0]      spy_reg_address = '0,
  output logic [31:0]      spy_reg_write_data = '0,
  input  logic             spy_reg_done,
  input  logic [2:0]       spy_reg_result,
  input  logic [31:0]      spy_reg_read_data,
  output logic             trace_reg_request = 1'b0,
  output logic             trace_reg_write = 1'b0,
  output logic [20:0]      trace_reg_address = '0,
  output logic [31:0]      trace_reg_write_data = '0,
  input  logic             trace_reg_done,
  input  logic [2:0]       trace_reg_result,
  input  logic [31:0]      trace_reg_read_data,

  // BRIDGE TO CLK_SYS
  output logic             bridge_request,
  output logic             bridge_write,
  output logic [15:0]      bridge_address,
  output logic [31:0]      bridge_write_data,
  input  logic             bridge_acknowledge,      // clk_sys level
  output logic             bridge_acknowledge_seen, // the same level in clk_host
  input  logic [1:0]       bridge_result,           // clk_sys, held with the acknowledge
  input  logic [31:0]      bridge_read_data,

  // CLOCK AND RESET CONTROLLER
  input  logic             trigger_reset,
  input  logic             measure_reset,
  input  logic             host_pll_locked,
  input  logic             trigger_pll_locked,
  input  logic             clock_present,
  input  logic             heartbeat_present,
  input  logic             phase_passed,
  input  logic             phase_failed,
  input  logic             receive_reset,
  input  logic             receive_clock_present,
  input  logic             receive_link_up,
  input  logic [31:0]      clock_loss_count,
  input  logic [31:0]      trigger_reset_count,
  input  logic [31:0]      phase_correction_count,
  output logic             trigger_reset_request = 1'b0,
  output logic             host_reset_request = 1'b0,
  output logic [14:0]      phase_expected = 15'd4167,
  output logic [11:0]      phase_tolerance = 12'd400,

  // CLK_SYS STATUS
  input  logic             timing_valid,            // clk_sys level
  input  logic             path_valid,              // clk_sys level
  input  logic [13:0]      phase_edge_ps,           // clk_sys, registered
  input  logic             phase_corrected,         // clk_sys, registered
  input  logic             phase_marginal,          // clk_sys, registered

  // HOST RESET SEQUENCING
  input  logic             reply_left,
  input  logic             transmit_idle,
  output logic             host_reset_pending = 1'b0,
  output logic             phy_reset_command = 1'b0,
  output logic [47:0]      unit_mac = 48'h024F_4655_0001,
  output logic [31:0]      unit_ip = 32'hC0A8_0A0A,

  // ETHERNET STATUS AND EVENTS
  input  logic             rx_speed_1000,           // clk_rx level
  input  logic             rx_full_duplex,          // clk_rx level
  input  logic [31:0]      rx_frames_count,         // clk_rx, binary
  input  logic [31:0]      rx_fcs_errors_count,
  input  logic [31:0]      rx_dropped_count,
  input  logic [31:0]      rx_discarded_count,
  input  logic             rx_ignored,
  input  logic             tx_frame,
  input  logic             arp_reply,
  input  logic             icmp_reply,
  input  logic             requests_executed,
  input  logic             requests_repeated,
  input  logic             requests_rejected,
  input  logic             requests_stale,

  // MDIO
  output logic             mdio_start = 1'b0,
  output logic             mdio_read = 1'b0,
  output logic [4:0]       mdio_phy = '0,
  output logic [4:0]       mdio_register = '0,
  output logic [15:0]      mdio_write_data = '0,
  output logic [7:0]       mdio_divider = 8'd25,
  input  logic             mdio_busy,
  input  logic [15:0]      mdio_read_data,

  // READOUT SENDER
  output logic             sender_enable = 1'b0,
  output logic [47:0]      destination_mac = '1,
  output logic [31:0]      destination_ip = 32'hC0A8_0A01,
  output logic [15:0]      destination_port = 16'd50002,
  output logic [15:0]      source_port = 16'd50002,
  input  logic             sender_busy,
  input  logic [31:0]      packet_counter,
  input  logic             packet_sent,
  input  logic             record_sent,
  input  logic [9:0]       event_words_waiting,

  // WEIGHTS
  output logic             requested_bank = 1'b0,
  input  logic             active_bank_host,
  input  logic             armed,
  output logic             weight_write = 1'b0,
  output logic [4:0]       weight_ebr = '0,
  output logic [6:0]       weight_address = '0,
  output logic [35:0]      weight_data = '0,

  // SNAPSHOT
  output logic [7:0]       snapshot_request = '0,   // to clk_sys, Gray-coded there
  output logic             snapshot_pending = 1'b0
);

  localparam logic [2:0] OK           = 3'd0;
  localparam logic [2:0] DECODE_ERROR = 3'd1;
  localparam logic [2:0] REFUSED      = 3'd2;

  // REGISTER CODES
  // Eight to a read group. The codes are independent of the addresses.
  localparam logic [5:0] ID                     = 6'd0;
  localparam logic [5:0] VERSION_CODE           = 6'd1;
  localparam logic [5:0] BUILD_COMMIT_CODE      = 6'd2;
  localparam logic [5:0] BUILD_INFO_CODE        = 6'd3;
  localparam logic [5:0] SCRATCH                = 6'd4;
  localparam logic [5:0] CONTROLLER_STATUS      = 6'd8;
  localparam logic [5:0] TRIGGER_RESET          = 6'd9;
  localparam logic [5:0] HOST_RESET             = 6'd10;
  localparam logic [5:0] PHASE_EXPECTED         = 6'd11;
  localparam logic [5:0] PHASE_MEASURED         = 6'd12;
  localparam logic [5:0] CLOCK_LOSS_COUNT       = 6'd13;
  localparam logic [5:0] TRIGGER_RESET_COUNT    = 6'd14;
  localparam logic [5:0] PHASE_CORRECTION_COUNT = 6'd15;
  localparam logic [5:0] MAC_ADDRESS_HIGH       = 6'd16;
  localparam logic [5:0] MAC_ADDRESS_LOW        = 6'd17;
  localparam logic [5:0] IP_ADDRESS             = 6'd18;
  localparam logic [5:0] ETHERNET_STATUS        = 6'd19;
  localparam logic [5:0] PHY_RESET              = 6'd20;
  localparam logic [5:0] MDIO_COMMAND           = 6'd21;
  localparam logic [5:0] MDIO_STATUS            = 6'd22;
  localparam logic [5:0] MDIO_DIVIDER           = 6'd23;
  localparam logic [5:0] RX_FRAMES              = 6'd24;   // to ICMP_REPLIES at 31, in address order
  localparam logic [5:0] REQUESTS_EXECUTED      = 6'd32;   // to REQUESTS_STALE at 35
  localparam logic [5:0] SNAPSHOT               = 6'd36;
  localparam logic [5:0] SNAPSHOT_STATUS        = 6'd37;
  localparam logic [5:0] PACKETS_SENT           = 6'd38;
  localparam logic [5:0] RECORDS_SENT           = 6'd39;
  localparam logic [5:0] SENDER_CONTROL         = 6'd40;
  localparam logic [5:0] DESTINATION_MAC_HIGH   = 6'd41;
  localparam logic [5:0] DESTINATION_MAC_LOW    = 6'd42;
  localparam logic [5:0] DESTINATION_IP         = 6'd43;
  localparam logic [5:0] READOUT_PORTS          = 6'd44;
  localparam logic [5:0] SENDER_STATUS          = 6'd45;
  localparam logic [5:0] PACKET_COUNTER         = 6'd46;
  localparam logic [5:0] WEIGHT_BANK            = 6'd48;
  localparam logic [5:0] WEIGHT_SELECT          = 6'd49;
  localparam logic [5:0] WEIGHT_DATA_LOW        = 6'd50;
  localparam logic [5:0] WEIGHT_WRITE           = 6'd51;

  localparam logic [7:0] MDIO_DIVIDER_MINIMUM = 8'd25;
  localparam logic [4:0] LAST_EBR             = 5'd27;

  typedef enum logic [1:0] {
    SPY    = 2'd0,
    TRACE  = 2'd1,
    BRIDGE = 2'd2
  } forward_t;

  typedef enum logic [1:0] {
    READ_ONLY  = 2'd0,
    READ_WRITE = 2'd1,
    WRITE_ONLY = 2'd2
  } access_t;

  // ACCESS REGISTER
  logic        access = 1'b0;
  logic        access_write = 1'b0;
  logic [31:0] access_address = '0;
  logic [31:0] access_data = '0;

  always_ff @(posedge clk_host) begin
    access <= bus_request && !rst_host;
    if (bus_request) begin
      access_write   <= bus_write;
      access_address <= bus_address;
      access_data    <= bus_write_data;
    end
  end

  // DECODE
  // The ranges and the register code are found side by side and registered, and the target
  // and the refusals follow from them one cycle later.
  logic       own_known;
  logic [5:0] own_code;

  always_comb begin
    own_known = 1'b1;
    own_code  = ID;
    unique case (access_address[10:2])
      9'h000:  own_code = ID;
      9'h001:  own_code = VERSION_CODE;
      9'h002:  own_code = BUILD_COMMIT_CODE;
      9'h003:  own_code = BUILD_INFO_CODE;
      9'h004:  own_code = SCRATCH;
      9'h040:  own_code = CONTROLLER_STATUS;
      9'h041:  own_code = TRIGGER_RESET;
      9'h042:  own_code = HOST_RESET;
      9'h043:  own_code = PHASE_EXPECTED;
      9'h044:  own_code = PHASE_MEASURED;
      9'h045:  own_code = CLOCK_LOSS_COUNT;
      9'h046:  own_code = TRIGGER_RESET_COUNT;
      9'h047:  own_code = PHASE_CORRECTION_COUNT;
      9'h080:  own_code = MAC_ADDRESS_HIGH;
      9'h081:  own_code = MAC_ADDRESS_LOW;
      9'h082:  own_code = IP_ADDRESS;
      9'h083:  own_code = ETHERNET_STATUS;
      9'h084:  own_code = PHY_RESET;
      9'h088, 9'h089, 9'h08A, 9'h08B, 9'h08C, 9'h08D, 9'h08E, 9'h08F:
               own_code = RX_FRAMES + 6'(access_address[4:2]);
      9'h090, 9'h091, 9'h092, 9'h093:
               own_code = REQUESTS_EXECUTED + 6'(access_address[3:2]);
      9'h0A0:  own_code = MDIO_COMMAND;
      9'h0A1:  own_code = MDIO_STATUS;
      9'h0A2:  own_code = MDIO_DIVIDER;
      9'h0C0:  own_code = SNAPSHOT;
      9'h0C1:  own_code = SNAPSHOT_STATUS;
      9'h100:  own_code = SENDER_CONTROL;
      9'h101:  own_code = DESTINATION_MAC_HIGH;
      9'h102:  own_code = DESTINATION_MAC_LOW;
      9'h103:  own_code = DESTINATION_IP;
      9'h104:  own_code = READOUT_PORTS;
      9'h105:  own_code = SENDER_STATUS;
      9'h106:  own_code = PACKET_COUNTER;
      9'h108:  own_code = PACKETS_SENT;
      9'h109:  own_code = RECORDS_SENT;
      9'h140:  own_code = WEIGHT_BANK;
      9'h141:  own_code = WEIGHT_SELECT;
      9'h142:  own_code = WEIGHT_DATA_LOW;
      9'h143:  own_code = WEIGHT_WRITE;
      default: own_known = 1'b0;
    endcase
  end

  function automatic access_t access_of(input logic [5:0] code);
    unique case (code)
      SCRATCH, PHASE_EXPECTED, PHASE_MEASURED, MAC_ADDRESS_HIGH, MAC_ADDRESS_LOW, IP_ADDRESS,
      MDIO_COMMAND, MDIO_DIVIDER, SENDER_CONTROL, DESTINATION_MAC_HIGH, DESTINATION_MAC_LOW,
      DESTINATION_IP, READOUT_PORTS, WEIGHT_BANK, WEIGHT_SELECT, WEIGHT_DATA_LOW:
        return READ_WRITE;
      TRIGGER_RESET, HOST_RESET, PHY_RESET, SNAPSHOT, WEIGHT_WRITE:
        return WRITE_ONLY;
      default:
        return READ_ONLY;
    endcase
  endfunction

  logic in_range;

  assign in_range = access_address[1:0] == 2'b00 && access_address[31:21] == '0;

  // LOOKUP
  logic        lookup = 1'b0;
  logic        lookup_own = 1'b0;
  logic        lookup_spy = 1'b0;
  logic        lookup_trace = 1'b0;
  logic        lookup_bridge = 1'b0;
  logic [5:0]  lookup_code = '0;
  logic        lookup_divider_low = 1'b0;
  logic        lookup_write = 1'b0;
  logic [20:0] lookup_address = '0;
  logic [31:0] lookup_data = '0;
  logic        lookup_counter = 1'b0;

  always_ff @(posedge clk_host) begin
    lookup <= access && !rst_host;
    if (access) begin
      lookup_counter     <= (access_address[10:2] >= 9'h08C && access_address[10:2] <= 9'h093) ||
                            access_address[10:2] == 9'h108 || access_address[10:2] == 9'h109;
      lookup_own         <= in_range && access_address[20:11] == '0 && own_known;
      lookup_spy         <= in_range && (access_address[20:8] == 13'h006 || access_address[20:17] == 4'b1000);
      lookup_trace       <= in_range && access_address[20:8] == 13'h007;
      lookup_bridge      <= in_range && access_address[20:16] == 5'b00010;
      lookup_code        <= own_code;
      lookup_divider_low <= access_data[7:0] < MDIO_DIVIDER_MINIMUM;
      lookup_write       <= access_write;
      lookup_address     <= access_address[20:0];
      lookup_data        <= access_data;
    end
  end

  // SELECT
  // Refusals that depend only on the access are settled here, so the execute stage adds just
  // the few that depend on the state of other units.
  logic [6:0] weight_address_select = '0;
  logic [4:0] weight_ebr_select = '0;
  access_t    lookup_access;
  logic       static_refused;

  assign lookup_access = access_of(lookup_code);

  always_comb begin
    if (lookup_write ? lookup_access == READ_ONLY : lookup_access == WRITE_ONLY)
      static_refused = 1'b1;
    else if (lookup_write && lookup_code == MDIO_DIVIDER)
      static_refused = lookup_divider_low;
    else if (lookup_write && lookup_code == WEIGHT_WRITE)
      static_refused = weight_ebr_select > LAST_EBR;
    else
      static_refused = 1'b0;
  end

  logic        decoded = 1'b0;
  logic        decoded_own = 1'b0;
  logic        decoded_forwarded = 1'b0;
  logic [63:0] decoded_select = '0;          // one-hot register code, own registers only
  logic [63:0] decoded_read_select = '0;     // the same for reads
  logic        decoded_refused = 1'b0;
  logic        decoded_write_allowed = 1'b0;
  logic        decoded_write = 1'b0;
  logic [20:0] decoded_address = '0;
  logic [31:0] decoded_data = '0;

  always_ff @(posedge clk_host) begin
    decoded <= lookup && !rst_host;
    if (lookup) begin
      decoded_own           <= lookup_own;
      decoded_forwarded     <= lookup_spy || lookup_trace || lookup_bridge;
      decoded_select        <= lookup_own ? 64'd1 << lookup_code : '0;
      decoded_read_select   <= (lookup_own && !lookup_write) ? 64'd1 << lookup_code : '0;
      decoded_refused       <= lookup_own && static_refused;
      decoded_write_allowed <= lookup_own && lookup_write && !static_refused;
      decoded_write         <= lookup_write;
      decoded_address       <= lookup_address;
      decoded_data          <= lookup_data;
    end
  end

  // REFUSALS BY THE STATE OF OTHER UNITS
  logic mdio_busy_seen = 1'b0;
  logic armed_seen = 1'b0;
  logic active_bank_seen = 1'b0;
  logic state_refused;
  logic mdio_refused;           // a write of MDIO_COMMAND
  logic bank_refused;           // a write of WEIGHT_BANK
  logic weight_write_refused;   // a write of WEIGHT_WRITE

  always_ff @(posedge clk_host) begin
    mdio_busy_seen   <= mdio_busy;
    armed_seen       <= armed;
    active_bank_seen <= active_bank_host;
  end

  assign mdio_refused         = mdio_busy_seen || mdio_start;
  assign bank_refused         = armed_seen;
  assign weight_write_refused = armed_seen || weight_address_select[6] == active_bank_seen;

  assign state_refused = decoded_write && (
    (decoded_select[MDIO_COMMAND] && mdio_refused) ||
    (decoded_select[WEIGHT_BANK]  && bank_refused) ||
    (decoded_select[WEIGHT_WRITE] && weight_write_refused));

  // The register code is a constant at every call, so a register's write enable carries only
  // its own refusal and not the states of the MDIO and weight registers. The select is one-hot,
  // so this equals the refusal by state_refused.
  function automatic logic write_to(input logic [5:0] code);
    logic refused;
    case (code)
      MDIO_COMMAND: refused = mdio_refused;
      WEIGHT_BANK:  refused = bank_refused;
      WEIGHT_WRITE: refused = weight_write_refused;
      default:      refused = 1'b0;
    endcase
    return decoded && decoded_write_allowed && decoded_select[code] && !refused;
  endfunction

  // SETTINGS
  logic [31:0] scratch = '0;
  logic [47:0] mac_address = 48'h024F_4655_0001;
  logic [31:0] ip_address = 32'hC0A8_0A0A;
  logic [31:0] weight_data_low = '0;

  always_ff @(posedge clk_host) begin
    if (rst_power) begin
      scratch               <= '0;
      phase_expected        <= 15'd4167;
      phase_tolerance       <= 12'd400;
      mac_address           <= 48'h024F_4655_0001;
      ip_address            <= 32'hC0A8_0A0A;
      mdio_read             <= 1'b0;
      mdio_phy              <= '0;
      mdio_register         <= '0;
      mdio_write_data       <= '0;
      mdio_divider          <= MDIO_DIVIDER_MINIMUM;
      sender_enable         <= 1'b0;
      destination_mac       <= '1;
      destination_ip        <= 32'hC0A8_0A01;
      destination_port      <= 16'd50002;
      source_port           <= 16'd50002;
      requested_bank        <= 1'b0;
      weight_address_select <= '0;
      weight_ebr_select     <= '0;
      weight_data_low       <= '0;
    end else begin
      if (write_to(SCRATCH)) scratch <= decoded_data;
      if (write_to(PHASE_EXPECTED)) begin
        phase_expected  <= decoded_data[14:0];
        phase_tolerance <= decoded_data[27:16];
      end
      if (write_to(MAC_ADDRESS_HIGH)) mac_address[47:32] <= decoded_data[15:0];
      if (write_to(MAC_ADDRESS_LOW))  mac_address[31:0]  <= decoded_data;
      if (write_to(IP_ADDRESS))       ip_address         <= decoded_data;
      if (write_to(MDIO_COMMAND)) begin
        mdio_write_data <= decoded_data[15:0];
        mdio_register   <= decoded_data[20:16];
        mdio_phy        <= decoded_data[25:21];
        mdio_read       <= decoded_data[26];
      end
      if (write_to(MDIO_DIVIDER))         mdio_divider           <= decoded_data[7:0];
      if (write_to(SENDER_CONTROL))       sender_enable          <= decoded_data[0];
      if (write_to(DESTINATION_MAC_HIGH)) destination_mac[47:32] <= decoded_data[15:0];
      if (write_to(DESTINATION_MAC_LOW))  destination_mac[31:0]  <= decoded_data;
      if (write_to(DESTINATION_IP))       destination_ip         <= decoded_data;
      if (write_to(READOUT_PORTS)) begin
        destination_port <= decoded_data[31:16];
        source_port      <= decoded_data[15:0];
      end
      if (write_to(WEIGHT_BANK)) requested_bank <= decoded_data[0];
      if (write_to(WEIGHT_SELECT)) begin
        weight_address_select <= decoded_data[6:0];
        weight_ebr_select     <= decoded_data[12:8];
      end
      if (write_to(WEIGHT_DATA_LOW)) weight_data_low <= decoded_data;
      if (write_to(WEIGHT_WRITE))    weight_address_select <= weight_address_select + 1'b1;
    end
  end

  // COMMANDS
  always_ff @(posedge clk_host) begin
    trigger_reset_request <= write_to(TRIGGER_RESET) && decoded_data[0];
    mdio_start            <= write_to(MDIO_COMMAND);
    weight_write          <= write_to(WEIGHT_WRITE);
    if (write_to(WEIGHT_WRITE)) begin
      weight_ebr     <= weight_ebr_select;
      weight_address <= weight_address_select;
      weight_data    <= {decoded_data[3:0], weight_data_low};
    end
  end

  // HOST RESET SEQUENCING
  // Commands and new addresses wait for the reply of their own request to leave the MAC. The
  // host reset then also waits for the transmitter, so no frame is cut.
  logic address_pending = 1'b0;
  logic phy_reset_pending = 1'b0;
  logic host_reset_waiting = 1'b0;

  always_ff @(posedge clk_host) begin
    phy_reset_command  <= 1'b0;
    host_reset_request <= 1'b0;

    if (rst_power) begin
      address_pending    <= 1'b0;
      phy_reset_pending  <= 1'b0;
      host_reset_pending <= 1'b0;
      host_reset_waiting <= 1'b0;
      unit_mac           <= 48'h024F_4655_0001;
      unit_ip            <= 32'hC0A8_0A0A;
    end else begin
      if (reply_left) begin
        if (address_pending) begin
          unit_mac <= mac_address;
          unit_ip  <= ip_address;
        end
        address_pending    <= 1'b0;
        phy_reset_command  <= phy_reset_pending;
        phy_reset_pending  <= 1'b0;
        host_reset_waiting <= host_reset_pending;
      end else if (host_reset_waiting && transmit_idle) begin
        host_reset_request <= 1'b1;
        host_reset_waiting <= 1'b0;
        host_reset_pending <= 1'b0;
      end

      if (write_to(MAC_ADDRESS_HIGH) || write_to(MAC_ADDRESS_LOW) || write_to(IP_ADDRESS))
        address_pending <= 1'b1;
      if (write_to(PHY_RESET) && decoded_data[0])
        phy_reset_pending <= 1'b1;
      if (write_to(HOST_RESET) && decoded_data[0])
        host_reset_pending <= 1'b1;
    end
  end

  // SYNCHRONIZERS
  logic timing_valid_seen;
  logic path_valid_seen;
  logic speed_1000_seen;
  logic full_duplex_seen;

  sync_level #(.WIDTH(2)) u_sys_status_sync (
    .clk (clk_host),
    .d   ({timing_valid, path_valid}),
    .q   ({timing_valid_seen, path_valid_seen})
  );

  sync_level #(.WIDTH(2)) u_rx_status_sync (
    .clk (clk_host),
    .d   ({rx_speed_1000, rx_full_duplex}),
    .q   ({speed_1000_seen, full_duplex_seen})
  );

  // PHASE RESULT
  // The measurement clears its result when it restarts. The copy here is taken only while the
  // measurement runs, so it keeps the last result through a trigger reset.
  logic [15:0] phase_result_crossed;
  logic [15:0] phase_result = '0;
  logic        phase_failed_last = 1'b0;
  logic        phase_moved = 1'b0;

  held_crossing #(.WIDTH(16)) u_phase_crossing (
    .clk_source        (clk_sys),
    .source_value      ({phase_marginal, phase_corrected, phase_edge_ps}),
    .clk_destination   (clk_host),
    .destination_value (phase_result_crossed)
  );

  always_ff @(posedge clk_host) begin
    phase_failed_last <= phase_failed;
    if (rst_power) begin
      phase_result <= '0;
      phase_moved  <= 1'b0;
    end else begin
      if (!measure_reset) phase_result <= phase_result_crossed;
      if (phase_failed && !phase_failed_last)
        phase_moved <= 1'b1;
      else if (write_to(PHASE_MEASURED) && decoded_data[18])
        phase_moved <= 1'b0;
    end
  end

  // BRIDGE
  logic        bridge_done;
  logic [2:0]  bridge_access_result;
  logic [31:0] bridge_access_data;
  logic        bridge_access = 1'b0;
  logic        sys_blocked;

  ofu_bridge_host #(.TIMEOUT_CYCLES (BRIDGE_TIMEOUT)) u_bridge (
    .clk_host           (clk_host),
    .rst_host           (rst_host),
    .trigger_reset      (trigger_reset),
    .reg_request        (bridge_access),
    .reg_write          (decoded_write),
    .reg_address        (decoded_address[15:0]),
    .reg_write_data     (decoded_data),
    .reg_done           (bridge_done),
    .reg_result         (bridge_access_result),
    .reg_read_data      (bridge_access_data),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_result      (bridge_result),
    .bridge_read_data   (bridge_read_data),
    .sys_blocked        (sys_blocked),
    .acknowledge_seen   (bridge_acknowledge_seen)
  );

  // SNAPSHOT
  // clk_host latches on the cycle after the command, together with the synchronized receive
  // counters.
  logic       snapshot_host = 1'b0;
  logic       snapshot_latch = 1'b0;
  logic [7:0] snapshot_done = '0;

  always_ff @(posedge clk_host) begin
    snapshot_host  <= write_to(SNAPSHOT);
    snapshot_latch <= snapshot_host;
    if (rst_power) begin
      snapshot_request <= '0;
      snapshot_done    <= '0;
    end else begin
      if (write_to(SNAPSHOT)) snapshot_request <= snapshot_request + 1'b1;
      if (snapshot_host)      snapshot_done    <= snapshot_request;
    end
  end

  always_ff @(posedge clk_host) snapshot_pending <= snapshot_done != snapshot_request;

  // EVENT COUNTERS
  // Index order: RX_IGNORED, TX_FRAMES, ARP_REPLIES, ICMP_REPLIES, the four request counters,
  // PACKETS_SENT and RECORDS_SENT.
  logic [9:0]  count_event;
  logic [3:0]  count_index;
  logic        count_lookup;
  logic [9:0]  count_select;
  logic [31:0] count_read;

  assign count_event = {record_sent, packet_sent, requests_stale, requests_rejected, requests_repeated,
                        requests_executed, icmp_reply, arp_reply, tx_frame, rx_ignored};

  // Addresses 0x230 to 0x24C, then 0x420 and 0x424.
  assign count_index  = access_address[10] ? {3'b100, access_address[2]} :
                                             {1'b0, access_address[6], access_address[3:2]};
  assign count_lookup = lookup && lookup_own && lookup_counter && !lookup_write;

  assign count_select = {decoded_read_select[RECORDS_SENT], decoded_read_select[PACKETS_SENT],
                         decoded_read_select[REQUESTS_EXECUTED +: 4], decoded_read_select[RX_FRAMES + 6'd4 +: 4]};

  ofu_snapshot_counters #(.COUNTERS (10)) u_counters (
    .clk         (clk_host),
    .clear       (rst_power),
    .count       (count_event),
    .snapshot    (snapshot_host),
    .read_index  (count_index),
    .read_lookup (count_lookup),
    .read_select (count_select),
    .read_value  (count_read)
  );

  // RECEIVE AND CONTROLLER COUNTERS
  // Values kept elsewhere and latched here. The crossed receive counters leave their crossing
  // from a register and are latched on the snapshot tick itself, the others one cycle later from
  // a registered copy, in step with the event counters.
  logic [3:0][31:0] rx_crossed;
  logic [3:0][31:0] rx_latched = '0;
  logic [3:0][31:0] controller_running = '0;
  logic [3:0][31:0] controller_latched = '0;

  gray_crossing #(.WIDTH(32)) u_rx_frames_crossing (
    .clk_source (clk_rx), .source_value (rx_frames_count),
    .clk_destination (clk_host), .destination_value (rx_crossed[0])
  );

  gray_crossing #(.WIDTH(32)) u_rx_fcs_errors_crossing (
    .clk_source (clk_rx), .source_value (rx_fcs_errors_count),
    .clk_destination (clk_host), .destination_value (rx_crossed[1])
  );

  gray_crossing #(.WIDTH(32)) u_rx_dropped_crossing (
    .clk_source (clk_rx), .source_value (rx_dropped_count),
    .clk_destination (clk_host), .destination_value (rx_crossed[2])
  );

  gray_crossing #(.WIDTH(32)) u_rx_discarded_crossing (
    .clk_source (clk_rx), .source_value (rx_discarded_count),
    .clk_destination (clk_host), .destination_value (rx_crossed[3])
  );

  always_ff @(posedge clk_host) begin
    controller_running <= {packet_counter, phase_correction_count, trigger_reset_count, clock_loss_count};
    if (rst_power) begin
      rx_latched         <= '0;
      controller_latched <= '0;
    end else begin
      if (snapshot_host)  rx_latched         <= rx_crossed;
      if (snapshot_latch) controller_latched <= controller_running;
    end
  end

  // READ SOURCES
  // clk_sys gives no edge while the trigger reset holds it stopped, so timing valid, path valid
  // and the phase check keep their last values there. They read as 0 from the assertion of the
  // trigger reset. clk_sys restarts under the reset and clears them long before the phase check
  // can pass again and end it.
  logic [31:0] controller_status = '0;
  logic [31:0] ethernet_status = '0;
  logic [31:0] mdio_status = '0;
  logic [31:0] sender_status = '0;

  always_ff @(posedge clk_host) begin
    controller_status <= {22'd0, path_valid_seen && !trigger_reset, timing_valid_seen && !trigger_reset, 1'b0,
                          receive_reset, phase_passed && !trigger_reset, sys_blocked, heartbeat_present,
                          clock_present, trigger_pll_locked, host_pll_locked};
    ethernet_status   <= {28'd0, full_duplex_seen, speed_1000_seen, receive_link_up, receive_clock_present};
    mdio_status       <= {mdio_busy, 15'd0, mdio_read_data};
    sender_status     <= {15'd0, sender_busy, 6'd0, event_words_waiting};
  end

  logic [63:0][31:0] read_source;

  always_comb begin
    read_source = '0;
    read_source[ID]                     = 32'h4F46_5531;
    read_source[VERSION_CODE]           = VERSION;
    read_source[BUILD_COMMIT_CODE]      = BUILD_COMMIT;
    read_source[BUILD_INFO_CODE]        = {BUILD_INFO[31], 19'd0, BUILD_INFO[11:0]};
    read_source[SCRATCH]                = scratch;
    read_source[CONTROLLER_STATUS]      = controller_status;
    read_source[PHASE_EXPECTED]         = {4'd0, phase_tolerance, 1'b0, phase_expected};
    read_source[PHASE_MEASURED]         = {12'd0, phase_result[15], phase_moved, controller_status[5], phase_result[14], 1'b0,
                                           1'b0, phase_result[13:0]};
    read_source[CLOCK_LOSS_COUNT]       = controller_latched[0];
    read_source[TRIGGER_RESET_COUNT]    = controller_latched[1];
    read_source[PHASE_CORRECTION_COUNT] = controller_latched[2];
    read_source[MAC_ADDRESS_HIGH]       = {16'd0, mac_address[47:32]};
    read_source[MAC_ADDRESS_LOW]        = mac_address[31:0];
    read_source[IP_ADDRESS]             = ip_address;
    read_source[ETHERNET_STATUS]        = ethernet_status;
    read_source[MDIO_COMMAND]           = {5'd0, mdio_read, mdio_phy, mdio_register, mdio_write_data};
    read_source[MDIO_STATUS]            = mdio_status;
    read_source[MDIO_DIVIDER]           = {24'd0, mdio_divider};
    for (int c = 0; c < 4; c++) read_source[RX_FRAMES + 6'(c)] = rx_latched[c];
    read_source[SNAPSHOT_STATUS]        = {16'd0, snapshot_done, snapshot_request};
    read_source[SENDER_CONTROL]         = {31'd0, sender_enable};
    read_source[DESTINATION_MAC_HIGH]   = {16'd0, destination_mac[47:32]};
    read_source[DESTINATION_MAC_LOW]    = destination_mac[31:0];
    read_source[DESTINATION_IP]         = destination_ip;
    read_source[READOUT_PORTS]          = {destination_port, source_port};
    read_source[SENDER_STATUS]          = sender_status;
    read_source[PACKET_COUNTER]         = controller_latched[3];
    read_source[WEIGHT_BANK]            = {22'd0, armed, active_bank_host, 7'd0, requested_bank};
    read_source[WEIGHT_SELECT]          = {19'd0, weight_ebr_select, 1'b0, weight_address_select};
    read_source[WEIGHT_DATA_LOW]        = weight_data_low;
  end

  // READ MULTIPLEXER
  // The select is one-hot, so an AND-OR tree picks the register, and every group but the
  // selected one reads as zero.
  logic [7:0][31:0] read_merged;

  always_comb begin
    read_merged = '0;
    for (int g = 0; g < 8; g++)
      for (int i = 0; i < 8; i++)
        read_merged[g] = read_merged[g] | (read_source[8*g + i] & {32{decoded_read_select[8*g + i]}});
  end

  // RETURN HOPS
  // The answers of the spy and the trace are taken into plain flops here before they are
  // combined, so the routes back from their regions carry no logic.
  logic        spy_done = 1'b0;
  logic [2:0]  spy_result = OK;
  logic [31:0] spy_read_data = '0;
  logic        trace_done = 1'b0;
  logic [2:0]  trace_result = OK;
  logic [31:0] trace_read_data = '0;

  always_ff @(posedge clk_host) begin
    spy_done        <= spy_reg_done;
    spy_result      <= spy_reg_result;
    spy_read_data   <= spy_reg_read_data;
    trace_done      <= trace_reg_done;
    trace_result    <= trace_reg_result;
    trace_read_data <= trace_reg_read_data;
  end

  // EXECUTE
  logic             answer = 1'b0;
  logic [2:0]       answer_result = OK;
  logic [7:0][31:0] read_group = '0;
  logic             forwarding = 1'b0;
  forward_t         forward_target = SPY;

  always_ff @(posedge clk_host) begin
    answer            <= 1'b0;
    bridge_access     <= 1'b0;
    spy_reg_request   <= 1'b0;
    trace_reg_request <= 1'b0;

    read_group <= read_merged;

    if (decoded && !rst_host && !decoded_forwarded) begin
      answer        <= 1'b1;
      answer_result <= !decoded_own ? DECODE_ERROR : (decoded_refused || state_refused) ? REFUSED : OK;
    end

    // Forwarded blocks get their request straight from the lookup. The spy and the trace load
    // their copies of the access only for their own requests, so that synthesis keeps the copies
    // apart and no flop drives both regions.
    if (rst_host) begin
      forwarding <= 1'b0;
    end else if (lookup) begin
      forwarding <= lookup_spy || lookup_trace || lookup_bridge;
      if (lookup_spy)        forward_target <= SPY;
      else if (lookup_trace) forward_target <= TRACE;
      else                   forward_target <= BRIDGE;

      bridge_access     <= lookup_bridge;
      spy_reg_request   <= lookup_spy;
      trace_reg_request <= lookup_trace;
      if (lookup_spy) begin
        spy_reg_write      <= lookup_write;
        spy_reg_address    <= lookup_address;
        spy_reg_write_data <= lookup_data;
      end
      if (lookup_trace) begin
        trace_reg_write      <= lookup_write;
        trace_reg_address    <= lookup_address;
        trace_reg_write_data <= lookup_data;
      end
    end else if (forwarding && (spy_done || trace_done || bridge_done)) begin
      forwarding <= 1'b0;
    end
  end

  // ANSWER
  always_ff @(posedge clk_host) begin
    bus_done <= 1'b0;
    if (rst_host) begin
      bus_done <= 1'b0;
    end else if (answer) begin
      bus_done      <= 1'b1;
      bus_result    <= answer_result;
      bus_read_data <= read_group[0] | read_group[1] | read_group[2] | read_group[3] |
                       read_group[4] | read_group[5] | read_group[6] | read_group[7] | count_read;
    end else if (forwarding) begin
      unique case (forward_target)
        SPY: begin
          bus_done      <= spy_done;
          bus_result    <= spy_result;
          bus_read_data <= spy_read_data;
        end
        TRACE: begin
          bus_done      <= trace_done;
          bus_result    <= trace_result;
          bus_read_data <= trace_read_data;
        end
        default: begin
          bus_done      <= bridge_done;
          bus_result    <= bridge_access_result;
          bus_read_data <= bridge_access_data;
        end
      endcase
    end
  end

endmodule
