// Testbench of the host network layer with models of the receive FIFO, the MAC, the transport and the event FIFO.
module tb_ofu_host_net;
  import tb_host_net_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int HOST_PERIOD     = 8000;
  localparam int FIFO_WORDS      = 512;
  localparam int PACKET_WORDS    = 81;
  localparam int EVENT_WORDS     = 11;
  localparam int REPLY_LIMIT     = 368;
  localparam int FRAME_LIMIT     = 1514;
  localparam int ORDER_SLACK     = 4;       // cycles for a new reply or setting to reach the arbiter
  localparam int FRAMER_SLACK    = 8;       // cycles from the choice of a frame to tx_valid with the MAC idle
  localparam int LOCAL_SLACK     = 16;      // cycles from the last byte of an ARP or echo request to its queued reply
  localparam int WRITER_LAG      = 4;       // cycles before the writer sees a released word
  localparam int RX_GAP_MAX      = 4;       // cycles between frames from the receive FIFO
  localparam int REPLY_DELAY_MAX = 1538;    // cycles, one frame of 1,538 bytes on the wire

  // RECEIVED FRAME OUTCOMES
  localparam int IGNORED = 0;
  localparam int ARP     = 1;
  localparam int ECHO    = 2;
  localparam int REQUEST = 3;

  // SENT FRAME KINDS
  localparam int SENT_ARP     = 0;
  localparam int SENT_ECHO    = 1;
  localparam int SENT_REPLY   = 2;
  localparam int SENT_READOUT = 3;
  localparam int SENT_OTHER   = 4;

  logic clk_host = 1'b0;
  always #(HOST_PERIOD / 2) clk_host = ~clk_host;

  // DUT
  logic          rst_host = 1'b1;
  logic          rst_power = 1'b1;
  logic [47:0]   unit_mac = 48'h024F_4655_0001;
  logic [31:0]   unit_ip = 32'hC0A8_0A0A;
  logic          host_reset_pending = 1'b0;
  logic          transmit_idle;
  logic          rx_valid = 1'b0;
  logic [7:0]    rx_data = '0;
  logic          rx_last = 1'b0;
  logic          rx_ready;
  logic          tx_valid;
  logic [7:0]    tx_data;
  logic          tx_last;
  logic          tx_ready = 1'b0;
  logic          tx_idle = 1'b0;
  logic          request_valid;
  logic [10:0]   request_length;
  logic [47:0]   request_source_mac;
  logic [31:0]   request_source_ip;
  logic [15:0]   request_source_port;
  logic [8:0]    request_read_address = '0;
  logic [31:0]   request_read_data;
  logic          request_done = 1'b0;
  logic          reply_valid = 1'b0;
  logic [8:0]    reply_words = '0;
  logic [47:0]   reply_mac = '0;
  logic [31:0]   reply_ip = '0;
  logic [15:0]   reply_port = '0;
  logic [8:0]    reply_read_address;
  logic [31:0]   reply_read_data = '0;
  logic          reply_sent;
  logic [9:0]    event_words_waiting = '0;
  logic [8:0]    event_read_pointer = '0;
  logic [8:0]    event_read_address;
  logic [143:0]  event_word = '0;
  logic          event_release;
  logic          sender_enable = 1'b0;
  logic [47:0]   destination_mac = 48'hFFFF_FFFF_FFFF;
  logic [31:0]   destination_ip = 32'hC0A8_0A01;
  logic [15:0]   destination_port = 16'd50002;
  logic [15:0]   source_port = 16'd50002;
  logic          sender_busy;
  logic [31:0]   packet_counter;
  logic          packet_sent;
  logic          record_sent;
  logic          rx_ignored;
  logic          tx_frame;
  logic          arp_reply;
  logic          icmp_reply;

  ofu_host_net dut (.*);

  // MODEL OBJECTS
  class RxFrame;
    bytes_t      bytes;
    int          outcome;
    string       label;
    bytes_t      reply;                 // ARP or echo reply
    bytes_t      payload;               // transport request
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] source_port;
    int          received;
    bit          cut;
  endclass

  class ReplyJob;
    int          words;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    int          delay;
    logic [31:0] payload[$];
  endclass

  class Record;
    logic [143:0] words[$];
    int           first;                // word number since power-on
    int           committed;            // first edge on which the DUT sees it
  endclass

  // SYNCHRONOUS MEMORIES
  // The reply memory of the transport and the event FIFO memory, both read one cycle after the address.
  logic [31:0]  reply_memory [FIFO_WORDS];
  logic [143:0] event_memory [FIFO_WORDS];

  always @(posedge clk_host) begin
    reply_read_data <= reply_memory[reply_read_address];
    event_word      <= event_memory[event_read_address];
  end

  // VALUES AT THE LAST RISING EDGE
  int          cycle = 0;
  logic        edge_rst_host = 1'b1;
  logic        edge_rst_power = 1'b1;
  logic        edge_pending = 1'b0;
  logic        edge_enable = 1'b0;
  logic        edge_rx_moved = 1'b0;
  logic        edge_tx_valid = 1'b0;
  logic        edge_tx_ready = 1'b0;
  logic [7:0]  edge_tx_data = '0;
  logic        edge_tx_last = 1'b0;
  logic        edge_tx_idle = 1'b0;
  logic        edge_reply_valid = 1'b0;
  logic        edge_reply_sent = 1'b0;
  logic        edge_release = 1'b0;
  logic        edge_sender_busy = 1'b0;
  logic        edge_rx_ignored = 1'b0;
  logic        edge_tx_frame = 1'b0;
  logic        edge_arp_reply = 1'b0;
  logic        edge_icmp_reply = 1'b0;
  logic        edge_packet_sent = 1'b0;
  logic        edge_record_sent = 1'b0;
  logic [47:0] edge_destination_mac = '0;
  logic [31:0] edge_destination_ip = '0;
  logic [15:0] edge_destination_port = '0;
  logic [15:0] edge_source_port = '0;

  always @(posedge clk_host) begin
    cycle                 <= cycle + 1;
    edge_rst_host         <= rst_host;
    edge_rst_power        <= rst_power;
    edge_pending          <= host_reset_pending;
    edge_enable           <= sender_enable;
    edge_rx_moved         <= rx_valid && rx_ready;
    edge_tx_valid         <= tx_valid;
    edge_tx_ready         <= tx_ready;
    edge_tx_data          <= tx_data;
    edge_tx_last          <= tx_last;
    edge_tx_idle          <= tx_idle;
    edge_reply_valid      <= reply_valid;
    edge_reply_sent       <= reply_sent;
    edge_release          <= event_release;
    edge_sender_busy      <= sender_busy;
    edge_rx_ignored       <= rx_ignored;
    edge_tx_frame         <= tx_frame;
    edge_arp_reply        <= arp_reply;
    edge_icmp_reply       <= icmp_reply;
    edge_packet_sent      <= packet_sent;
    edge_record_sent      <= record_sent;
    edge_destination_mac  <= destination_mac;
    edge_destination_ip   <= destination_ip;
    edge_destination_port <= destination_port;
    edge_source_port      <= source_port;
  end

  // TESTBENCH STATE
  // Settings of the surroundings, changed by the cases
  int rx_bubble_percent = 0;
  int mac_long_percent = 0;
  int mac_next_stall = 0;
  int publish_percent = 100;
  bit publish_burst = 1'b1;
  int request_hold_max = 20;
  int reply_words_fixed = 0;              // words of every reply, random when 0

  // Run lengths and edges
  logic previous_rst_host = 1'b1;
  logic previous_pending = 1'b0;
  logic previous_enable = 1'b0;
  int   pending_run = 0;
  int   enable_low_run = 0;
  int   enable_rise = 0;
  int   pending_fall = 0;
  int   reset_end = 0;
  int   disabled_period = 0;
  int   counted_period = -1;
  bit   idle_seen_in_pending = 1'b0;

  // Receive FIFO
  RxFrame rx_queue[$];
  RxFrame rx_current;
  int     rx_index = 0;
  int     rx_gap = 0;
  RxFrame arp_waiting[$];
  RxFrame echo_waiting[$];
  RxFrame request_waiting[$];
  int     ignored_expected = 0;
  int     frames_received = 0;
  int     cut_frames = 0;

  // Transport
  localparam int REQUEST_IDLE = 0, REQUEST_READ = 1, REQUEST_HOLD = 2, REQUEST_DONE = 3;
  int          request_state = REQUEST_IDLE;
  RxFrame      request_current;
  int          request_schedule[$];
  int          request_check = -1;
  int          request_delay = 0;
  int          requests_taken = 0;
  ReplyJob     reply_jobs[$];
  ReplyJob     reply_current;
  int          reply_rise = 0;
  bit          reply_frame_done = 1'b0;
  bit          reply_idle_seen = 1'b0;
  int          reply_wait = 0;
  int          replies_sent = 0;

  // MAC
  localparam int MAC_IDLE = 0, MAC_WAIT = 1, MAC_DATA = 2, MAC_GAP = 3;
  int          mac_state = MAC_IDLE;
  int          mac_count = 0;
  bytes_t      tx_bytes;
  int          frame_start = 0;
  int          frame_selection = 0;     // earliest edge on which the framer may have chosen the frame
  bit          start_reply_waiting, start_arp_waiting, start_echo_waiting;
  bit          start_pending_long, start_enable_off, first_byte_busy;
  int          start_disabled_period;
  int          last_frame_end = 0;
  int          mac_idle_since = 0;
  logic [47:0] start_destination_mac;
  logic [31:0] start_destination_ip;
  logic [15:0] start_destination_port, start_source_port;
  int          sent_kinds[$];
  int          sent_starts[$];
  int          readout_sizes[$];
  int          frames_sent = 0;
  int          frames_total = 0;
  int          arp_frames = 0;
  int          echo_frames = 0;

  // Event FIFO
  Record       unpublished[$];
  Record       unsent[$];
  int          published = 0;
  int          released = 0;
  int          writer_released[WRITER_LAG];
  int          release_cycle[FIFO_WORDS];
  int          release_word[FIFO_WORDS];
  int          readout_packets = 0;     // since power-on, so also the next packet counter
  int          readout_records = 0;
  int          readout_words = 0;
  int          packets_total = 0;
  int          records_total = 0;
  logic [143:0] sent_headers[$];        // header word of every record sent, in order

  // Event pulses from the DUT
  int rx_ignored_count = 0;
  int tx_frame_count = 0;
  int arp_reply_count = 0;
  int icmp_reply_count = 0;
  int packet_sent_count = 0;
  int record_sent_count = 0;

  int host_resets = 0;
  int power_resets = 0;

  // FRAME SOURCES
  function automatic logic [31:0] random_ip();
    logic [31:0] ip;
    do ip = random_word(); while (ip == unit_ip);
    return ip;
  endfunction

  function automatic bytes_t random_bytes(input int count);
    bytes_t data;
    put_random(data, count);
    return data;
  endfunction

  function automatic RxFrame frame_of(input bytes_t bytes, input int outcome, input string label);
    RxFrame frame;
    frame         = new();
    frame.bytes   = bytes;
    frame.outcome = outcome;
    frame.label   = label;
    frame.cut     = 1'b0;
    return frame;
  endfunction

  function automatic RxFrame arp_request(input bit unicast);
    logic [47:0] peer_mac;
    logic [31:0] peer_ip;
    RxFrame      frame;
    peer_mac    = random_mac();
    peer_ip     = random_ip();
    frame       = frame_of(arp_frame(unicast ? unit_mac : BROADCAST_MAC, peer_mac, 16'd1, peer_mac, peer_ip,
                                     unicast ? peer_mac : 48'h0, unit_ip),
                           ARP, unicast ? "unicast ARP request" : "broadcast ARP request");
    frame.reply = arp_reply_frame(unit_mac, unit_ip, peer_mac, peer_ip);
    return frame;
  endfunction

  function automatic RxFrame echo_request(input int data_bytes, input logic [15:0] flags_offset = 16'h0000);
    RxFrame frame;
    frame       = frame_of(echo_frame(unit_mac, random_mac(), random_ip(), unit_ip, 8'd8, random_word(),
                                      random_bytes(data_bytes), flags_offset),
                           ECHO, $sformatf("echo request of %0d bytes", data_bytes));
    frame.reply = echo_reply_frame(frame.bytes, unit_mac, unit_ip);
    return frame;
  endfunction

  // The last data word is chosen so that the request carries the given ICMP checksum.
  function automatic RxFrame echo_with_checksum(input logic [15:0] target);
    bytes_t      data;
    bytes_t      bytes;
    logic [15:0] rest;
    logic [15:0] last;
    RxFrame      frame;
    forever begin
      data = random_bytes(20);
      data[18] = 8'h00;
      data[19] = 8'h00;
      bytes = echo_frame(unit_mac, random_mac(), random_ip(), unit_ip, 8'd8, random_word(), data);
      bytes[36] = 8'h00;
      bytes[37] = 8'h00;
      rest = ones_sum(bytes, 34, 28);
      last = ones_add(~target, ~rest);
      data[18] = last[15:8];
      data[19] = last[7:0];
      bytes[60] = last[15:8];
      bytes[61] = last[7:0];
      bytes[36] = target[15:8];
      bytes[37] = target[7:0];
      if (checksum(bytes, 34, 28) == 16'h0000 || ones_sum(bytes, 34, 28) == 16'hFFFF) break;
    end
    frame       = frame_of(bytes, ECHO, $sformatf("echo request with checksum %h", target));
    frame.reply = echo_reply_frame(frame.bytes, unit_mac, unit_ip);
    return frame;
  endfunction

  function automatic RxFrame transport_request(input int payload_bytes, input logic [15:0] flags_offset = 16'h4000);
    RxFrame frame;
    bytes_t payload;
    logic [47:0] peer_mac;
    logic [31:0] peer_ip;
    logic [15:0] peer_port;
    payload           = random_bytes(payload_bytes);
    peer_mac          = random_mac();
    peer_ip           = random_ip();
    peer_port         = random_word()[15:0];
    frame             = frame_of(udp_frame(unit_mac, peer_mac, peer_ip, unit_ip, peer_port, TRANSPORT_PORT, payload,
                                           flags_offset),
                                 REQUEST, $sformatf("request of %0d bytes", payload_bytes));
    frame.payload     = payload;
    frame.source_mac  = peer_mac;
    frame.source_ip   = peer_ip;
    frame.source_port = peer_port;
    return frame;
  endfunction

  function automatic RxFrame valid_frame();
    case (random_range(0, 5))
      0:       return arp_request(1'b0);
      1:       return arp_request(1'b1);
      2:       return echo_request(random_range(0, 100));
      3:       return echo_request(random_range(0, 1472));
      4:       return transport_request(random_range(0, 64));
      default: return transport_request(random_range(0, 1472));
    endcase
  endfunction

  // Every frame that the unit must drop, with its reason.
  function automatic RxFrame dropped_frame(input int kind);
    bytes_t      bytes;
    logic [47:0] peer_mac;
    logic [31:0] peer_ip;
    logic [15:0] value;
    string       label;
    peer_mac = random_mac();
    peer_ip  = random_ip();
    case (kind)
      0: begin
        label = "UDP to another MAC address";
        bytes = udp_frame(unit_mac ^ (48'h1 << random_range(0, 47)), peer_mac, peer_ip, unit_ip, 16'd4000,
                          TRANSPORT_PORT, random_bytes(random_range(0, 40)));
      end
      1: begin
        label = "UDP to the broadcast address";
        bytes = udp_frame(BROADCAST_MAC, peer_mac, peer_ip, unit_ip, 16'd4000, TRANSPORT_PORT, random_bytes(12));
      end
      2: begin
        label = "echo to the broadcast address";
        bytes = echo_frame(BROADCAST_MAC, peer_mac, peer_ip, unit_ip, 8'd8, random_word(), random_bytes(16));
      end
      3: begin
        label = "UDP to a multicast address";
        bytes = udp_frame(48'h0100_5E00_0001, peer_mac, peer_ip, unit_ip, 16'd4000, TRANSPORT_PORT, random_bytes(8));
      end
      4: begin
        label = "UDP with IPv4 options";
        bytes = udp_frame(unit_mac, peer_mac, peer_ip, unit_ip, 16'd4000, TRANSPORT_PORT,
                          random_bytes(random_range(0, 60)), 16'h4000, random_range(1, 10));
      end
      5: begin
        label = "echo with IPv4 options";
        bytes = echo_frame(unit_mac, peer_mac, peer_ip, unit_ip, 8'd8, random_word(), random_bytes(24), 16'h0000, 1);
      end
      6: begin
        label = "UDP fragment, more fragments";
        bytes = udp_frame(unit_mac, peer_mac, peer_ip, unit_ip, 16'd4000, TRANSPORT_PORT, random_bytes(16), 16'h2000);
      end
      7: begin
        label = "UDP fragment, offset";
        bytes = udp_frame(unit_mac, peer_mac, peer_ip, unit_ip, 16'd4000, TRANSPORT_PORT, random_bytes(16),
                          16'h4000 | 16'(1 << random_range(0, 12)));
      end
      8: begin
        label = "echo fragment";
        bytes = echo_frame(unit_mac, peer_mac, peer_ip, unit_ip, 8'd8, random_word(), random_bytes(16),
                           chance(50) ? 16'h2000 : 16'h1FFF);
      end
      9: begin
        label = "other IP protocol";
        bytes = udp_frame(unit_mac, peer_mac, peer_ip, unit_ip, 16'd4000, TRANSPORT_PORT, random_bytes(20), 16'h4000, 0,
                          chance(50) ? 8'd6 : 8'(random_range(2, 16)));
      end
      10: begin
        label = "other UDP port";
        value = random_range(0, 2) == 0 ? 16'(random_range(50000, 50002)) : TRANSPORT_PORT ^ (16'h1 << random_range(0, 15));
        if (value == TRANSPORT_PORT) value = 16'd50000;
        bytes = udp_frame(unit_mac, peer_mac, peer_ip, unit_ip, 16'd4000, value, random_bytes(20));
      end
      11: begin
        label = "bad IPv4 header checksum";
        bytes = udp_frame(unit_mac, peer_mac, peer_ip, unit_ip, 16'd4000, TRANSPORT_PORT, random_bytes(20));
        case (random_range(0, 4))
          0:       value = 16'd18;                 // identification
          1:       value = 16'd19;
          2:       value = 16'd22;                 // TTL
          3:       value = 16'd24;                 // checksum
          default: value = 16'd25;
        endcase
        bytes[value] ^= 8'(1 << random_range(0, 7));
      end
      12: begin
        label = "pause frame";
        bytes.delete();
        put_ethernet(bytes, chance(50) ? 48'h0180_C200_0001 : unit_mac, peer_mac, ETHERTYPE_PAUSE);
        put(bytes, 64'h0001, 2);
        put(bytes, 64'(random_word()[15:0]), 2);
        pad(bytes);
      end
      13: begin
        label = "other EtherType";
        bytes = udp_frame(unit_mac, peer_mac, peer_ip, unit_ip, 16'd4000, TRANSPORT_PORT, random_bytes(20));
        case (random_range(0, 4))
          0:       value = 16'h86DD;
          1:       value = 16'h8100;
          2:       value = 16'h0000;
          3:       value = ETHERTYPE_ARP ^ 16'h0001;
          default: value = ETHERTYPE_IPV4 ^ (16'h1 << random_range(0, 15));
        endcase
        if (value == ETHERTYPE_ARP) value = 16'h0801;
        bytes[12] = value[15:8];
        bytes[13] = value[7:0];
      end
      14: begin
        label = "UDP to another IP address";
        bytes = udp_frame(unit_mac, peer_mac, peer_ip, unit_ip ^ (32'h1 << random_range(0, 31)), 16'd4000,
                          TRANSPORT_PORT, random_bytes(20));
      end
      15: begin
        label = "echo to another IP address";
        bytes = echo_frame(unit_mac, peer_mac, peer_ip, unit_ip ^ (32'h1 << random_range(0, 31)), 8'd8, random_word(),
                           random_bytes(20));
      end
      16: begin
        label = "ICMP other than an echo request";
        bytes = echo_frame(unit_mac, peer_mac, peer_ip, unit_ip, chance(50) ? 8'd0 : 8'd13, random_word(),
                           random_bytes(20));
      end
      17: begin
        label = "ARP for another IP address";
        bytes = arp_frame(BROADCAST_MAC, peer_mac, 16'd1, peer_mac, peer_ip, 48'h0,
                          chance(50) ? random_ip() : unit_ip ^ (32'h1 << random_range(0, 31)));
      end
      18: begin
        label = "ARP reply";
        bytes = arp_frame(unit_mac, peer_mac, 16'd2, peer_mac, peer_ip, unit_mac, unit_ip);
      end
      19: begin
        label = "ARP request to another MAC address";
        bytes = arp_frame(unit_mac ^ (48'h1 << random_range(0, 47)), peer_mac, 16'd1, peer_mac, peer_ip, 48'h0, unit_ip);
      end
      default: begin
        label = "IPv6 header under the IPv4 EtherType";
        bytes = udp_frame(unit_mac, peer_mac, peer_ip, unit_ip, 16'd4000, TRANSPORT_PORT, random_bytes(20));
        bytes[14] = 8'h65;
        bytes[24] = 8'h00;
        bytes[25] = 8'h00;
        value     = checksum(bytes, 14, 20);
        bytes[24] = value[15:8];
        bytes[25] = value[7:0];
      end
    endcase
    return frame_of(bytes, IGNORED, label);
  endfunction

  localparam int DROP_KINDS = 21;

  // RECORDS
  function automatic logic [143:0] random_144();
    return {random_word(), random_word(), random_word(), random_word(), random_word()[15:0]};
  endfunction

  function automatic Record make_record(input int kind);
    Record record;
    logic [143:0] header;
    record = new();
    header = random_144();
    header[143:140] = 4'(kind);
    record.words.push_back(header);
    if (kind == 1)
      for (int i = 1; i < EVENT_WORDS; i++) record.words.push_back(random_144());
    return record;
  endfunction

  function automatic Record numbered_record(input int kind, input int number);
    Record record;
    record = make_record(kind);
    record.words[0][135:112] = 24'(number);
    return record;
  endfunction

  function automatic Record random_record();
    return make_record(chance(50) ? 1 : random_range(2, 3));
  endfunction

  // RESETS
  // The first reset edge still sees what the DUT registered before it, so the port checks start
  // on the second. A byte taken on the first edge belongs to the frame that the reset cuts.
  function automatic void reset_model();
    bit held;
    held = edge_rst_host && previous_rst_host;
    if (!edge_rst_host) return;

    if (held && edge_rx_moved) fail("receive byte taken during the host reset");
    if (held && (edge_tx_valid || edge_release || edge_reply_sent || edge_sender_busy))
      fail("transmit, release or reply_sent active during the host reset");
    if (held && (edge_rx_ignored || edge_tx_frame || edge_arp_reply || edge_icmp_reply || edge_packet_sent ||
                 edge_record_sent))
      fail("event pulse during the host reset");
    if (held && request_valid) fail("request_valid during the host reset");
    if (held && edge_rst_power && packet_counter !== 32'd0) fail("packet_counter not cleared by the power-on reset");

    if (!edge_rst_power && (mac_state == MAC_WAIT || mac_state == MAC_DATA))
      fail("frame cut by a host reset");
    mac_state = MAC_IDLE;
    tx_ready  = 1'b0;
    tx_bytes.delete();

    request_state = REQUEST_IDLE;
    request_current = null;
    request_check = -1;
    request_done = 1'b0;
    request_waiting.delete();
    if (reply_current != null) begin
      if (!edge_rst_power) fail("register reply still waiting at a host reset");
      reply_current = null;
    end
    reply_valid = 1'b0;

    if (edge_rst_power) begin
      rx_queue.delete();
      rx_current = null;
      rx_valid = 1'b0;
      arp_waiting.delete();
      echo_waiting.delete();
      reply_jobs.delete();
      unsent.delete();
      published = 0;
      released = 0;
      foreach (writer_released[i]) writer_released[i] = 0;
      readout_packets = 0;
      readout_records = 0;
      readout_words = 0;
      ignored_expected = 0;
      frames_sent = 0;
      arp_frames = 0;
      echo_frames = 0;
      rx_ignored_count = 0;
      tx_frame_count = 0;
      arp_reply_count = 0;
      icmp_reply_count = 0;
      packet_sent_count = 0;
      record_sent_count = 0;
    end else begin
      if (rx_current != null) begin
        if (rx_index > 0 && !rx_current.cut) begin
          rx_current.cut     = 1'b1;
          rx_current.outcome = IGNORED;
          rx_current.label   = {rx_current.label, " cut by a host reset"};
          cut_frames++;
        end
      end
      foreach (arp_waiting[i])
        if (arp_waiting[i].received + LOCAL_SLACK < cycle) fail("ARP reply not sent before a host reset");
      foreach (echo_waiting[i])
        if (echo_waiting[i].received + LOCAL_SLACK < cycle) fail("echo reply not sent before a host reset");
      arp_waiting.delete();
      echo_waiting.delete();
    end
  endfunction

  // RECEIVE FIFO
  function automatic void frame_received(input RxFrame frame);
    frame.received = cycle;
    frames_received++;
    case (frame.outcome)
      ARP:     arp_waiting.push_back(frame);
      ECHO:    echo_waiting.push_back(frame);
      REQUEST: request_waiting.push_back(frame);
      default: ignored_expected++;
    endcase
  endfunction

  function automatic void receive_model();
    if (edge_rx_moved && !edge_rst_power) begin
      if (rx_current == null) begin
        fail("receive byte taken with none presented");
      end else begin
        if (rx_index == 0 && pending_run >= 3) fail($sformatf("%s taken while host_reset_pending was high",
                                                             rx_current.label));
        rx_index++;
        if (rx_index == rx_current.bytes.size()) begin
          frame_received(rx_current);
          rx_current = null;
        end
      end
    end

    // A presented byte is held until taken
    if (!rx_valid || edge_rx_moved) begin
      rx_valid = 1'b0;
      rx_last  = 1'b0;
      if (rx_current == null) begin
        if (rx_queue.size() > 0) begin
          if (rx_gap > 0) begin
            rx_gap--;
          end else begin
            rx_current = rx_queue.pop_front();
            rx_index   = 0;
            rx_gap     = random_range(0, RX_GAP_MAX);
          end
        end
      end
      if (rx_current != null) begin
        if (!chance(rx_bubble_percent)) begin
          rx_valid = 1'b1;
          rx_data  = rx_current.bytes[rx_index];
          rx_last  = rx_index == rx_current.bytes.size() - 1;
        end
      end
    end
  endfunction

  // TRANSPORT
  function automatic logic [31:0] payload_word(input RxFrame frame, input int address);
    logic [31:0] word;
    word = '0;
    for (int i = 0; i < 4; i++)
      if (4 * address + i < frame.payload.size()) word[31 - 8 * i -: 8] = frame.payload[4 * address + i];
    return word;
  endfunction

  function automatic void take_request();
    int words;
    request_current = request_waiting.pop_front();
    requests_taken++;
    if (request_length !== 11'(request_current.payload.size()) || request_source_mac !== request_current.source_mac ||
        request_source_ip !== request_current.source_ip || request_source_port !== request_current.source_port)
      fail($sformatf("%s delivered with length %0d from %h %h port %0d, expected %0d from %h %h port %0d",
                     request_current.label, request_length, request_source_mac, request_source_ip,
                     request_source_port, request_current.payload.size(), request_current.source_mac,
                     request_current.source_ip, request_current.source_port));

    // Every payload word, the words past the length and a few random addresses, partly out of order
    words = (request_current.payload.size() + 3) / 4;
    request_schedule.delete();
    for (int i = 0; i < words + 2; i++) request_schedule.push_back(i);
    for (int i = 0; i < 4; i++) request_schedule.push_back(random_range(0, FIFO_WORDS - 1));
    for (int i = 0; i < request_schedule.size() / 8; i++) begin
      int a, b, keep;
      a = random_range(0, request_schedule.size() - 1);
      b = random_range(0, request_schedule.size() - 1);
      keep = request_schedule[a];
      request_schedule[a] = request_schedule[b];
      request_schedule[b] = keep;
    end
    request_state = REQUEST_READ;
  endfunction

  function automatic void request_model();
    ReplyJob job;
    if (request_current == null) request_check = -1;
    if (request_check >= 0) begin
      if (request_read_data !== payload_word(request_current, request_check))
        fail($sformatf("%s word %0d read as %h, expected %h", request_current.label, request_check,
                       request_read_data, payload_word(request_current, request_check)));
    end
    request_check = -1;
    request_done  = 1'b0;

    case (request_state)
      REQUEST_IDLE: begin
        if (request_delay > 0) begin
          request_delay--;
        end else if (request_valid && !edge_pending && !edge_rst_host) begin
          if (request_waiting.size() == 0) begin
            fail("request_valid with no request received");
            request_current = null;
            request_state = REQUEST_HOLD;
            request_delay = 0;
          end else begin
            take_request();
          end
        end
      end

      REQUEST_READ: begin
        if (!request_valid) fail("request_valid dropped before request_done");
        else if (request_length !== 11'(request_current.payload.size()) ||
                 request_source_mac !== request_current.source_mac ||
                 request_source_ip !== request_current.source_ip ||
                 request_source_port !== request_current.source_port)
          fail("request fields changed while request_valid was high");
        if (request_schedule.size() > 0) begin
          request_check        = request_schedule.pop_front();
          request_read_address = 9'(request_check);
        end else begin
          request_state = REQUEST_HOLD;
          request_delay = random_range(0, request_hold_max);
        end
      end

      REQUEST_HOLD: begin
        if (request_delay > 0) begin
          request_delay--;
        end else begin
          request_done  = 1'b1;
          request_state = REQUEST_DONE;
          request_delay = 0;
        end
      end

      default: begin
        if (!request_valid) begin
          request_state = REQUEST_IDLE;
          // Every request is answered
          if (request_current != null) begin
            job       = new();
            job.words = random_range(0, 3) == 0 ? (chance(50) ? 1 : REPLY_LIMIT) : random_range(1, REPLY_LIMIT);
            if (reply_words_fixed > 0) job.words = reply_words_fixed;
            job.mac   = request_current.source_mac;
            job.ip    = request_current.source_ip;
            job.port  = request_current.source_port;
            job.delay = random_range(0, 60);
            reply_jobs.push_back(job);
          end
          request_current = null;
          request_delay = random_range(0, 8);
        end else if (++request_delay > 3) begin
          fail("request_valid still high three cycles after request_done");
          request_state = REQUEST_IDLE;
          request_current = null;
        end
      end
    endcase
    if (request_check < 0) request_read_address = random_word()[8:0];
  endfunction

  function automatic void reply_model();
    ReplyJob job;
    bit      active;
    active = reply_current != null;
    if (edge_reply_sent) begin
      if (!active || !reply_frame_done) begin
        fail("reply_sent with no reply frame sent");
      end else begin
        if (!reply_idle_seen) fail("reply_sent before tx_idle was high after the reply frame");
        replies_sent++;
        reply_current = null;
        reply_valid   = 1'b0;
        active        = 1'b0;
      end
    end else if (active && reply_frame_done && reply_idle_seen) begin
      if (++reply_wait > 16) begin
        fail("reply_sent missing sixteen cycles after tx_idle");
        reply_current = null;
        reply_valid   = 1'b0;
        active        = 1'b0;
      end
    end
    if (active && reply_frame_done && edge_tx_idle) reply_idle_seen = 1'b1;

    // A job waiting at the end of a reset is presented in the first cycle after it. After a
    // reply, reply_valid stays low for at least two cycles, as in the transport.
    if (!active && reply_jobs.size() > 0 && !rst_host && !edge_reply_valid && !reply_valid) begin
      if (reply_jobs[0].delay > 0) begin
        reply_jobs[0].delay--;
      end else begin
        job = reply_jobs.pop_front();
        job.payload.delete();
        for (int i = 0; i < job.words; i++) begin
          reply_memory[i] = random_word();
          job.payload.push_back(reply_memory[i]);
        end
        for (int i = job.words; i < FIFO_WORDS; i++) reply_memory[i] = random_word();
        reply_current    = job;
        reply_valid      = 1'b1;
        reply_words      = 9'(job.words);
        reply_mac        = job.mac;
        reply_ip         = job.ip;
        reply_port       = job.port;
        reply_rise       = cycle + 1;
        reply_frame_done = 1'b0;
        reply_idle_seen  = 1'b0;
        reply_wait       = 0;
      end
    end
  endfunction

  // MAC
  function automatic bit overdue(input RxFrame waiting[$], input int slack, input int edge_number);
    if (waiting.size() == 0) return 1'b0;
    return waiting[0].received + slack <= edge_number;
  endfunction

  function automatic void start_frame();
    int selection;
    // The framer may choose its next frame as soon as the last one has ended and then wait
    // for the gap, so only what waited at that point must win. With the MAC idle for a while,
    // the choice was made just before tx_valid rose.
    frame_start            = cycle;
    selection              = mac_idle_since + FRAMER_SLACK < cycle ? cycle - FRAMER_SLACK : last_frame_end;
    frame_selection        = selection;
    start_reply_waiting    = 1'b0;
    if (reply_current != null)
      start_reply_waiting  = !reply_frame_done && reply_rise + ORDER_SLACK <= selection;
    start_arp_waiting      = overdue(arp_waiting, LOCAL_SLACK, selection);
    start_echo_waiting     = overdue(echo_waiting, LOCAL_SLACK, selection);
    start_pending_long     = pending_run >= ORDER_SLACK;
    start_enable_off       = enable_low_run >= ORDER_SLACK;
    start_disabled_period  = disabled_period;
    start_destination_mac  = edge_destination_mac;
    start_destination_ip   = edge_destination_ip;
    start_destination_port = edge_destination_port;
    start_source_port      = edge_source_port;
    if (pending_run > 0 && idle_seen_in_pending)
      fail("frame started after transmit_idle while host_reset_pending was high");
  endfunction

  function automatic int frame_kind(input bytes_t frame);
    logic [15:0] ethertype;
    if (frame.size() < 14) return SENT_OTHER;
    ethertype = 16'(get(frame, 12, 2));
    if (ethertype == ETHERTYPE_ARP) return SENT_ARP;
    if (ethertype != ETHERTYPE_IPV4 || frame.size() < 42) return SENT_OTHER;
    if (frame[23] == PROTOCOL_ICMP) return SENT_ECHO;
    if (frame[23] != PROTOCOL_UDP) return SENT_OTHER;
    return get(frame, 34, 2) == 64'(TRANSPORT_PORT) ? SENT_REPLY : SENT_READOUT;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      SENT_ARP:     return "ARP reply";
      SENT_ECHO:    return "echo reply";
      SENT_REPLY:   return "register reply";
      SENT_READOUT: return "readout packet";
      default:      return "unknown frame";
    endcase
  endfunction

  function automatic void check_readout(input bytes_t frame);
    int          words;
    int          count;
    int          total;
    int          must;
    int          limit;
    int          previous;
    bytes_t      payload;
    bytes_t      expected;
    if (frame.size() < 50) begin
      fail($sformatf("readout packet of %0d bytes", frame.size()));
      return;
    end
    words = int'(get(frame, 44, 2));
    count = 0;
    total = 0;
    while (total < words && count < unsent.size()) begin
      total += unsent[count].words.size();
      count++;
    end
    if (words < 1 || words > PACKET_WORDS || total != words) begin
      fail($sformatf("readout packet of %0d words does not hold whole committed records (%0d records waiting)", words,
                     unsent.size()));
      return;
    end

    put(payload, 64'h0102, 2);
    put(payload, 64'(words), 2);
    put(payload, 64'(readout_packets), 4);
    for (int r = 0; r < count; r++)
      for (int w = 0; w < unsent[r].words.size(); w++)
        for (int b = 17; b >= 0; b--) payload.push_back(unsent[r].words[w][8 * b +: 8]);
    expected = udp_reply_frame(start_destination_mac, unit_mac, unit_ip, start_destination_ip, start_source_port,
                         start_destination_port, payload);
    if (!same(frame, expected))
      fail($sformatf("readout packet %0d (%0d words): %s", readout_packets, words, describe(frame, expected)));

    // Every record committed when the packet could start is in it, as far as it fits
    limit = unsent[0].committed;
    previous = unsent[0].first - 1;
    if (previous >= 0 && release_word[previous % FIFO_WORDS] == previous)
      limit = limit > release_cycle[previous % FIFO_WORDS] - 2 ? limit : release_cycle[previous % FIFO_WORDS] - 2;
    // A packet chosen after sender_enable rose was prepared after it
    if (enable_rise - 1 > limit && frame_selection > enable_rise) limit = enable_rise - 1;
    if (pending_fall - 1 > limit) limit = pending_fall - 1;
    if (reset_end - 1 > limit) limit = reset_end - 1;
    must  = 0;
    total = 0;
    foreach (unsent[r]) begin
      if (unsent[r].committed > limit || total + unsent[r].words.size() > PACKET_WORDS) break;
      total += unsent[r].words.size();
      must++;
    end
    if (count < must)
      fail($sformatf("readout packet %0d holds %0d records, but %0d were committed when it could start and fit",
                     readout_packets, count, must));

    if (!first_byte_busy) fail($sformatf("sender_busy low while readout packet %0d was sent", readout_packets));
    if (start_pending_long) fail("readout packet started while host_reset_pending was high");
    // Only a packet prepared before sender_enable was cleared may still leave
    if (start_enable_off) begin
      if (start_disabled_period == counted_period) fail("second readout packet with sender_enable cleared");
      counted_period = start_disabled_period;
    end

    for (int r = 0; r < count; r++) sent_headers.push_back(unsent[r].words[0]);
    repeat (count) void'(unsent.pop_front());
    readout_packets++;
    readout_records += count;
    readout_words   += words;
    packets_total++;
    records_total   += count;
    readout_sizes.push_back(words);
    if (packet_counter !== 32'(readout_packets))
      fail($sformatf("packet_counter is %0d after packet %0d", packet_counter, readout_packets - 1));
    if (released > readout_words + PACKET_WORDS)
      fail($sformatf("%0d words released, but only %0d sent", released, readout_words));
  endfunction

  function automatic void end_frame();
    int     kind;
    bytes_t expected;
    kind = frame_kind(tx_bytes);
    sent_kinds.push_back(kind);
    sent_starts.push_back(frame_start);
    frames_sent++;
    frames_total++;

    if (start_reply_waiting && kind != SENT_REPLY)
      fail($sformatf("%s started on edge %0d went ahead of the register reply presented on edge %0d",
                     kind_name(kind), frame_start, reply_rise));
    if ((start_arp_waiting || start_echo_waiting) && kind == SENT_READOUT)
      fail("readout packet went ahead of a waiting ARP or echo reply");
    if (start_arp_waiting && kind == SENT_ECHO) fail("echo reply went ahead of a waiting ARP reply");

    case (kind)
      SENT_ARP: begin
        if (arp_waiting.size() == 0) begin
          fail("ARP reply with no ARP request");
        end else begin
          expected = arp_waiting[0].reply;
          void'(arp_waiting.pop_front());
          if (!same(tx_bytes, expected)) fail($sformatf("ARP reply: %s", describe(tx_bytes, expected)));
        end
        arp_frames++;
      end
      SENT_ECHO: begin
        if (echo_waiting.size() == 0) begin
          fail("echo reply with no echo request");
        end else begin
          expected = echo_waiting[0].reply;
          if (!same(tx_bytes, expected))
            fail($sformatf("echo reply to the %s: %s", echo_waiting[0].label, describe(tx_bytes, expected)));
          else if (checksum(tx_bytes, 34, tx_bytes.size() - 34) != 16'h0000 || checksum(tx_bytes, 14, 20) != 16'h0000)
            fail("echo reply checksum not valid");
          void'(echo_waiting.pop_front());
        end
        echo_frames++;
      end
      SENT_REPLY: begin
        if (reply_current == null) begin
          fail("register reply frame with no reply waiting");
        end else if (reply_frame_done) begin
          fail("register reply frame with no reply waiting");
        end else begin
          bytes_t payload;
          foreach (reply_current.payload[i]) put(payload, 64'(reply_current.payload[i]), 4);
          expected = udp_reply_frame(reply_current.mac, unit_mac, unit_ip, reply_current.ip, TRANSPORT_PORT, reply_current.port,
                               payload);
          if (!same(tx_bytes, expected))
            fail($sformatf("register reply of %0d words: %s", reply_current.words, describe(tx_bytes, expected)));
          else if (checksum(tx_bytes, 14, 20) != 16'h0000)
            fail("register reply IPv4 header checksum not valid");
          reply_frame_done = 1'b1;
        end
      end
      SENT_READOUT: check_readout(tx_bytes);
      default: fail($sformatf("unknown frame of %0d bytes, EtherType %h", tx_bytes.size(), get(tx_bytes, 12, 2)));
    endcase
  endfunction

  function automatic void transmit_model();
    if (edge_rst_host) begin
      tx_idle = 1'b0;
      return;
    end
    case (mac_state)
      MAC_IDLE: begin
        if (edge_tx_valid) begin
          start_frame();
          if (mac_next_stall > 0) begin
            mac_count      = mac_next_stall;
            mac_next_stall = 0;
          end else begin
            mac_count = chance(mac_long_percent) ? random_range(100, 1500) : random_range(1, 12);
          end
          mac_state = MAC_WAIT;
        end
      end
      MAC_WAIT: begin
        if (!edge_tx_valid) fail("tx_valid dropped before the first byte was taken");
        if (--mac_count <= 0) begin
          tx_ready  = 1'b1;
          mac_state = MAC_DATA;
        end
      end
      MAC_DATA: begin
        if (edge_tx_ready) begin
          if (!edge_tx_valid) begin
            fail($sformatf("transmit underrun after byte %0d", tx_bytes.size()));
            tx_ready  = 1'b0;
            mac_state = MAC_GAP;
            mac_count = 16;
            tx_bytes.delete();
          end else begin
            if (tx_bytes.size() == 0) first_byte_busy = edge_sender_busy;
            tx_bytes.push_back(edge_tx_data);
            if (edge_tx_last || tx_bytes.size() > FRAME_LIMIT) begin
              if (!edge_tx_last) fail("frame longer than 1,514 bytes");
              tx_ready       = 1'b0;
              last_frame_end = cycle;
              end_frame();
              mac_state = MAC_GAP;
              mac_count = (tx_bytes.size() < 60 ? 60 - tx_bytes.size() : 0) + 4 + 12 + random_range(0, 3);
              tx_bytes.delete();
            end
          end
        end
      end
      default: begin
        if (--mac_count <= 0) begin
          mac_state      = MAC_IDLE;
          mac_idle_since = cycle + 1;
        end
      end
    endcase
    tx_idle = mac_state == MAC_IDLE && !edge_tx_valid;
  endfunction

  // EVENT FIFO
  function automatic void event_fifo_model();
    int seen_released;
    int slot;
    if (edge_rst_power) begin
      event_words_waiting = '0;
      event_read_pointer  = '0;
      return;
    end

    if (edge_release) begin
      if (published == released) begin
        fail("event_release with no word waiting");
      end else begin
        release_cycle[released % FIFO_WORDS] = cycle;
        release_word[released % FIFO_WORDS]  = released;
        released++;
      end
    end
    for (int i = WRITER_LAG - 1; i > 0; i--) writer_released[i] = writer_released[i - 1];
    writer_released[0] = released;
    seen_released = writer_released[WRITER_LAG - 1];

    // Whole records only, with one word kept free
    while (unpublished.size() > 0) begin
      Record record;
      record = unpublished[0];
      if (published + record.words.size() - seen_released > FIFO_WORDS - 1 || !(publish_burst || chance(publish_percent)))
        break;
      void'(unpublished.pop_front());
      record.first     = published;
      record.committed = cycle + 1;
      foreach (record.words[i]) event_memory[(published + i) % FIFO_WORDS] = record.words[i];
      published += record.words.size();
      unsent.push_back(record);
      if (!publish_burst) break;
    end

    // The writer leaves partial records in the free words
    if (chance(50)) begin
      slot = published + random_range(0, FIFO_WORDS - 1 - (published - seen_released));
      event_memory[slot % FIFO_WORDS] = random_144();
    end

    event_words_waiting = 10'(published - released);
    event_read_pointer  = 9'(released % FIFO_WORDS);
  endfunction

  // TRANSMIT IDLE
  function automatic void idle_checks();
    if (transmit_idle && !edge_rst_host) begin
      if (edge_tx_valid || !edge_tx_idle || edge_reply_valid || edge_sender_busy)
        fail($sformatf("transmit_idle high with tx_valid %b, tx_idle %b, reply_valid %b, sender_busy %b", edge_tx_valid,
                       edge_tx_idle, edge_reply_valid, edge_sender_busy));
      if (overdue(arp_waiting, LOCAL_SLACK + 1, cycle) || overdue(echo_waiting, LOCAL_SLACK + 1, cycle))
        fail("transmit_idle high with an ARP or echo reply waiting");
      if (pending_run > 0) idle_seen_in_pending = 1'b1;
    end
    if (pending_run == 0) idle_seen_in_pending = 1'b0;
  endfunction

  // CYCLE MODEL
  // Every model of the surroundings runs on the falling edge in this fixed order. It reads what
  // the DUT saw at the last rising edge and sets what the DUT samples at the next one.
  always @(negedge clk_host) begin
    pending_run    = edge_pending ? pending_run + 1 : 0;
    enable_low_run = edge_enable ? 0 : enable_low_run + 1;
    if (edge_enable && !previous_enable) enable_rise = cycle;
    if (!edge_enable && previous_enable) disabled_period++;
    if (!edge_pending && previous_pending) pending_fall = cycle;
    if (!edge_rst_host && previous_rst_host) reset_end = cycle;

    reset_model();
    receive_model();
    request_model();
    reply_model();
    transmit_model();
    event_fifo_model();
    idle_checks();

    rx_ignored_count  += int'(edge_rx_ignored);
    tx_frame_count    += int'(edge_tx_frame);
    arp_reply_count   += int'(edge_arp_reply);
    icmp_reply_count  += int'(edge_icmp_reply);
    packet_sent_count += int'(edge_packet_sent);
    record_sent_count += int'(edge_record_sent);

    previous_rst_host = edge_rst_host;
    previous_pending  = edge_pending;
    previous_enable   = edge_enable;
  end

  // SEQUENCING HELPERS
  // Cases act one nanosecond after the falling edge, once the cycle model has run.
  task automatic step(input int count = 1);
    repeat (count) begin
      @(negedge clk_host);
      #1000;
    end
  endtask

  task automatic send(input RxFrame frame);
    rx_queue.push_back(frame);
  endtask

  task automatic publish(input Record record);
    unpublished.push_back(record);
  endtask

  task automatic reply_job(input int words, input int delay);
    ReplyJob job;
    job       = new();
    job.words = words;
    job.mac   = random_mac();
    job.ip    = random_ip();
    job.port  = random_word()[15:0];
    job.delay = delay;
    reply_jobs.push_back(job);
  endtask

  // Handle tests stand alone in this bench. Joined by && with a DUT output in one expression,
  // a test of rx_current against null gave the wrong value in Verilator 5.046.
  function automatic bit quiet_now();
    if (rx_current != null || reply_current != null) return 1'b0;
    if (rx_queue.size() != 0 || request_waiting.size() != 0 || reply_jobs.size() != 0) return 1'b0;
    if (arp_waiting.size() != 0 || echo_waiting.size() != 0 || unpublished.size() != 0) return 1'b0;
    if (sender_enable && unsent.size() != 0) return 1'b0;
    if (request_state != REQUEST_IDLE || mac_state != MAC_IDLE) return 1'b0;
    return !request_valid && !tx_valid && !host_reset_pending && !rst_host;
  endfunction

  function automatic void check_totals();
    if (rx_ignored_count != ignored_expected)
      fail($sformatf("rx_ignored pulsed %0d times, expected %0d", rx_ignored_count, ignored_expected));
    if (tx_frame_count != frames_sent)
      fail($sformatf("tx_frame pulsed %0d times for %0d frames", tx_frame_count, frames_sent));
    if (arp_reply_count != arp_frames)
      fail($sformatf("arp_reply pulsed %0d times for %0d ARP replies", arp_reply_count, arp_frames));
    if (icmp_reply_count != echo_frames)
      fail($sformatf("icmp_reply pulsed %0d times for %0d echo replies", icmp_reply_count, echo_frames));
    if (packet_sent_count != readout_packets)
      fail($sformatf("packet_sent pulsed %0d times for %0d packets", packet_sent_count, readout_packets));
    if (record_sent_count != readout_records)
      fail($sformatf("record_sent pulsed %0d times for %0d records", record_sent_count, readout_records));
    if (released != readout_words)
      fail($sformatf("%0d words released, %0d sent", released, readout_words));
    if (sender_busy) fail("sender_busy high with nothing to send");
    if (!transmit_idle) fail("transmit_idle low with nothing queued");
  endfunction

  // Wait until every frame, request, reply and record has gone, then compare the event counts.
  task automatic wait_quiet(input int limit = 200000);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 64) begin
      step();
      waited++;
      quiet = quiet_now() ? quiet + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("time-out: %0d frames to receive, %0d requests, %0d ARP and %0d echo replies waiting, reply %0d, MAC %0d, %0d records unsent, %0d unpublished",
                       rx_queue.size() + (rx_current != null), request_waiting.size(), arp_waiting.size(),
                       echo_waiting.size(), reply_current != null, mac_state, unsent.size(), unpublished.size()));
        finish_run();
      end
    end
    check_totals();
  endtask

  task automatic wait_transmit_idle(input int limit);
    int waited;
    waited = 0;
    while (!transmit_idle) begin
      step();
      if (++waited > limit) begin
        fail("time-out waiting for transmit_idle with host_reset_pending");
        finish_run();
      end
    end
  endtask

  function automatic void finish_run();
    if (errors == 0)
      $display("PASS host_net: %0d frames received (%0d cut), %0d frames sent, %0d requests, %0d replies, %0d readout packets with %0d records, %0d host resets, %0d power-on resets",
               frames_received, cut_frames, frames_total, requests_taken, replies_sent, packets_total, records_total,
               host_resets, power_resets);
    else
      $display("FAIL host_net: %0d errors", errors);
    $finish;
  endfunction

  task automatic power_on(input int length);
    rst_power          = 1'b1;
    rst_host           = 1'b1;
    host_reset_pending = 1'b0;
    step(length);
    rst_power = 1'b0;
    rst_host  = 1'b0;
    power_resets++;
  endtask

  // As the register block does it: the flag, the reply leaving, transmit_idle, then the reset.
  task automatic host_reset(input bit with_reply, input int hold, input int length);
    host_reset_pending = 1'b1;
    if (with_reply) reply_job(random_range(1, REPLY_LIMIT), 0);
    forever begin
      if (reply_current == null) if (request_state == REQUEST_IDLE && reply_jobs.size() == 0) break;
      step();
    end
    step(2);
    wait_transmit_idle(40000);
    step(hold);
    rst_host           = 1'b1;
    host_reset_pending = 1'b0;
    step(length);
    rst_host = 1'b0;
    host_resets++;
  endtask

  // CASES
  task automatic case_arp();
    phase = "ARP";
    for (int i = 0; i < 12; i++) send(arp_request(i % 3 == 0));
    for (int i = 0; i < 12; i++) send(dropped_frame(17 + i % 3));
    for (int i = 0; i < 6; i++) begin
      send(arp_request(chance(50)));
      send(dropped_frame(random_range(17, 19)));
    end
    wait_quiet();
  endtask

  task automatic case_echo();
    int lengths[$] = '{0, 1, 2, 3, 4, 5, 17, 18, 19, 20, 21, 63, 64, 255, 256, 1000, 1024, 1469, 1470, 1471, 1472};
    phase = "echo";
    foreach (lengths[i]) send(echo_request(lengths[i]));
    for (int i = 0; i < 12; i++) send(echo_request(random_range(0, 1472), chance(50) ? 16'h4000 : 16'h0000));
    send(echo_with_checksum(16'hF7FF));
    send(echo_with_checksum(16'h0000));
    send(echo_with_checksum(16'hF800));
    send(echo_with_checksum(16'hFFFE));
    wait_quiet();
  endtask

  task automatic case_requests();
    int lengths[$] = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 17, 18, 19, 64, 1000, 1467, 1468, 1469, 1470, 1471, 1472};
    phase = "requests";
    foreach (lengths[i]) send(transport_request(lengths[i], i % 2 == 1 ? 16'h4000 : 16'h0000));
    for (int i = 0; i < 16; i++) send(transport_request(random_range(0, 1472)));
    wait_quiet();

    // Requests and replies back to back, also while the request buffer is held
    phase = "requests with held buffer";
    request_hold_max = 600;
    for (int i = 0; i < 12; i++) begin
      send(transport_request(random_range(0, 200)));
      if (i % 3 == 0) send(arp_request(1'b0));
      if (i % 4 == 1) send(echo_request(random_range(0, 200)));
    end
    wait_quiet();
    request_hold_max = 20;
  endtask

  task automatic case_drops();
    phase = "dropped frames";
    for (int kind = 0; kind < DROP_KINDS; kind++) begin
      RxFrame frame;
      frame = dropped_frame(kind);
      phase = {"dropped frames, ", frame.label};
      send(frame);
      for (int i = 0; i < 3; i++) send(dropped_frame(kind));
      send(valid_frame());
      wait_quiet();
    end
    phase = "dropped frames, mixed";
    for (int i = 0; i < 60; i++) begin
      send(dropped_frame(random_range(0, DROP_KINDS - 1)));
      if (chance(30)) send(valid_frame());
    end
    wait_quiet();
  endtask

  // Records committed with the sender disabled go out in packets filled greedily once it is enabled.
  task automatic readout_batch(input int kinds[$], input string name);
    int expected_sizes[$];
    int words;
    int mark;
    int packets;
    phase = {"readout packing, ", name};
    sender_enable = 1'b0;
    wait_quiet();
    words = 0;
    foreach (kinds[i]) begin
      int length;
      length = kinds[i] == 1 ? EVENT_WORDS : 1;
      if (words + length > PACKET_WORDS) begin
        expected_sizes.push_back(words);
        words = 0;
      end
      words += length;
      publish(make_record(kinds[i]));
    end
    expected_sizes.push_back(words);
    packets = readout_packets;
    step(1500);
    if (readout_packets != packets || mac_state != MAC_IDLE) fail("readout packet sent with the sender disabled");
    mark = readout_sizes.size();
    sender_enable = 1'b1;
    wait_quiet();
    if (readout_sizes.size() - mark != expected_sizes.size())
      fail($sformatf("%0d packets, expected %0d", readout_sizes.size() - mark, expected_sizes.size()));
    else
      foreach (expected_sizes[i])
        if (readout_sizes[mark + i] != expected_sizes[i])
          fail($sformatf("packet %0d of the batch has %0d words, expected %0d", i, readout_sizes[mark + i],
                         expected_sizes[i]));
  endtask

  task automatic case_readout_packing();
    int kinds[$];
    kinds.delete();
    repeat (81) kinds.push_back(2);
    readout_batch(kinds, "81 single words");
    kinds.delete();
    repeat (7) kinds.push_back(1);
    repeat (5) kinds.push_back(3);
    readout_batch(kinds, "7 events and 5 single words");
    kinds.delete();
    repeat (80) kinds.push_back(random_range(2, 3));
    kinds.push_back(1);
    readout_batch(kinds, "80 single words and an event");
    kinds.delete();
    repeat (8) kinds.push_back(1);
    readout_batch(kinds, "8 events");
    kinds.delete();
    kinds.push_back(2);
    repeat (7) kinds.push_back(1);
    repeat (3) kinds.push_back(3);
    readout_batch(kinds, "a single word, 7 events and 3 single words");
    kinds.delete();
    repeat (46) kinds.push_back(1);
    readout_batch(kinds, "46 events");
    kinds.delete();
    repeat (511) kinds.push_back(random_range(2, 3));
    readout_batch(kinds, "511 single words");
    kinds.delete();
    while (kinds.size() < 60) kinds.push_back(chance(50) ? 1 : random_range(2, 3));
    readout_batch(kinds, "random mix");
  endtask

  task automatic case_readout_start();
    int started;
    phase = "readout start";
    sender_enable = 1'b1;
    wait_quiet();
    for (int i = 0; i < 20; i++) begin
      started = frames_sent;
      publish(random_record());
      step(random_range(0, 2));
      for (int wait_cycles = 0; mac_state == MAC_IDLE; wait_cycles++) begin
        if (wait_cycles > 200) begin
          fail("no readout packet 200 cycles after a record was committed to an idle sender");
          break;
        end
        step();
      end
      wait_quiet();
    end
  endtask

  // The packet in the MAC keeps the settings it started with, and the next one takes the new ones.
  task automatic case_readout_settings();
    phase = "readout settings";
    sender_enable = 1'b1;
    wait_quiet();
    for (int i = 0; i < 6; i++) begin
      mac_next_stall = 400;
      publish(random_record());
      while (mac_state != MAC_WAIT) step();
      step(random_range(1, 100));
      destination_mac  = random_range(0, 3) == 0 ? BROADCAST_MAC : random_mac();
      destination_ip   = random_ip();
      destination_port = random_word()[15:0];
      do source_port = random_word()[15:0]; while (source_port == TRANSPORT_PORT);
      wait_quiet();
      publish(random_record());
      publish(random_record());
      wait_quiet();
    end
  endtask

  // SENDER_CONTROL cleared while a packet is being prepared. With the MAC free the packet leaves
  // at once and the sender stops behind it. With the MAC held by a reply the enable comes back
  // before the packet could leave, and the packet sent then must be prepared afresh. Event
  // numbers run on without a gap or a repeat through the whole case.
  task automatic case_readout_disable();
    int  number;
    int  first_header;
    int  packets;
    int  waited;
    int  previous;
    phase = "readout disable";
    sender_enable = 1'b1;
    wait_quiet();
    number = 1000;
    first_header = sent_headers.size();

    for (int round = 0; round < 6; round++) begin
      bit held_mac;
      held_mac = round % 2 == 1;
      phase = $sformatf("readout disable, round %0d, MAC %s", round, held_mac ? "held by a reply" : "free");
      if (held_mac) begin
        mac_next_stall = 1500;
        reply_job(REPLY_LIMIT, 0);
        while (mac_state != MAC_WAIT) step();
      end

      // Clear the enable a few cycles into the preparation of a packet
      packets = readout_packets;
      for (int i = 0; i < 3 + round; i++) publish(numbered_record(i % 3 == 0 ? 2 : 1, number++));
      waited = 0;
      while (!sender_busy && waited < 200) begin
        step();
        waited++;
      end
      if (!sender_busy) fail("sender_busy did not rise with records committed");
      step(1 + round % 3);
      sender_enable = 1'b0;
      for (int i = 0; i < 2; i++) publish(numbered_record(1, number++));

      if (!held_mac) begin
        waited = 0;
        while (mac_state == MAC_IDLE && waited < 400) begin
          step();
          waited++;
        end
        if (mac_state == MAC_IDLE) fail("the packet being prepared did not start within 400 cycles of the clear");
        while (readout_packets == packets && waited < 4000) begin
          step();
          waited++;
        end
        step(1500);
        if (readout_packets != packets + 1)
          fail($sformatf("%0d readout packets with the sender disabled, expected 1", readout_packets - packets));
        if (sender_busy) fail("sender_busy high with the sender disabled after its packet");
        if (unsent.size() != 2) fail($sformatf("%0d records waiting with the sender disabled, expected 2", unsent.size()));
      end else begin
        step(100);
        if (mac_state != MAC_WAIT) fail("the reply left the MAC before the enable came back");
      end
      sender_enable = 1'b1;
      wait_quiet();
      mac_next_stall = 0;
    end

    previous = -1;
    for (int i = first_header; i < sent_headers.size(); i++) begin
      int event_number;
      event_number = int'(sent_headers[i][135:112]);
      if (previous >= 0 && event_number != previous + 1)
        fail($sformatf("event number %0d sent after %0d", event_number, previous));
      previous = event_number;
    end
    if (previous != number - 1)
      fail($sformatf("last event number sent is %0d, expected %0d", previous, number - 1));
  endtask

  // A reply, an ARP or echo reply and readout packets all wait behind a stalled readout packet.
  task automatic case_order(input bit echo);
    int mark;
    int expected[$];
    phase = echo ? "order of reply, echo and readout" : "order of reply, ARP and readout";
    sender_enable = 1'b1;
    wait_quiet();
    mac_next_stall = 3000;
    publish(random_record());
    while (mac_state != MAC_WAIT) step();
    mark = sent_kinds.size();
    send(echo ? echo_request(random_range(0, 300)) : arp_request(1'b0));
    reply_job(random_range(1, 100), 0);
    publish(random_record());
    publish(random_record());
    wait_quiet();
    expected = '{SENT_READOUT, SENT_REPLY, echo ? SENT_ECHO : SENT_ARP, SENT_READOUT};
    if (sent_kinds.size() - mark != expected.size())
      fail($sformatf("%0d frames sent, expected %0d", sent_kinds.size() - mark, expected.size()));
    else
      foreach (expected[i])
        if (sent_kinds[mark + i] != expected[i])
          fail($sformatf("frame %0d is a %s, expected a %s", i, kind_name(sent_kinds[mark + i]),
                         kind_name(expected[i])));
  endtask

  // Readout packets go back to back when an echo request, an ARP request and a register request with
  // one read reach the receive FIFO during one of them, each at its end on the wire. The register
  // reply must start within one frame of 1,538 bytes on the wire of its request, and no readout
  // packet may start in between.
  task automatic reply_behind_readout(input int order[3], input int offset);
    RxFrame frame;
    string  names;
    string  frames_sent_text;
    int     mark;
    int     arrival;
    int     reply;
    names = "";
    foreach (order[i]) begin
      if (i > 0) names = {names, ", "};
      case (order[i])
        ECHO:    names = {names, "echo"};
        ARP:     names = {names, "ARP"};
        default: names = {names, "request"};
      endcase
    end
    phase = $sformatf("register reply behind readout packets, %s from byte %0d", names, offset);
    sender_enable = 1'b0;
    wait_quiet();
    repeat (24) publish(make_record(1));
    step(4);
    mark = sent_kinds.size();
    sender_enable = 1'b1;

    // ARRIVALS
    while (!(mac_state == MAC_DATA && tx_bytes.size() >= offset)) step();
    if (frame_kind(tx_bytes) != SENT_READOUT) fail("the frame in progress is not a readout packet");
    arrival = -1;
    foreach (order[i]) begin
      case (order[i])
        ECHO:    frame = echo_request(56);
        ARP:     frame = arp_request(1'b0);
        default: frame = transport_request(12);
      endcase
      step(frame.bytes.size() + 24);
      send(frame);
      if (order[i] == REQUEST) arrival = cycle;
    end
    wait_quiet();

    // REPLY AND READOUT PACKETS
    reply = -1;
    frames_sent_text = "";
    for (int i = mark; i < sent_kinds.size(); i++) begin
      if (i > mark) frames_sent_text = {frames_sent_text, ", "};
      frames_sent_text = {frames_sent_text, kind_name(sent_kinds[i])};
      if (sent_kinds[i] == SENT_REPLY && reply < 0) reply = i;
    end
    $display("%s: %s", phase, frames_sent_text);
    if (reply < 0) begin
      fail("no register reply");
      return;
    end
    if (sent_starts[reply] - arrival > REPLY_DELAY_MAX)
      fail($sformatf("register reply started %0d ns after its request arrived, more than %0d ns",
                     8 * (sent_starts[reply] - arrival), 8 * REPLY_DELAY_MAX));
    for (int i = mark; i < reply; i++)
      if (sent_kinds[i] == SENT_READOUT && sent_starts[i] > arrival)
        fail($sformatf("readout packet started %0d ns after the register request arrived, ahead of its reply",
                       8 * (sent_starts[i] - arrival)));
  endtask

  task automatic case_reply_behind_readout();
    int orders[6][3] = '{'{ECHO, ARP, REQUEST}, '{ARP, ECHO, REQUEST}, '{ECHO, REQUEST, ARP},
                         '{ARP, REQUEST, ECHO}, '{REQUEST, ECHO, ARP}, '{REQUEST, ARP, ECHO}};
    reply_words_fixed = 3;
    foreach (orders[i]) reply_behind_readout(orders[i], random_range(60, 400));
    reply_words_fixed = 0;
  endtask

  // Everything at once: frames of every kind, records, replies, stalls, setting changes and disabled spells.
  task automatic random_traffic(input int length, input int power_at = -1);
    int   disabled_left;
    bit   changed;
    disabled_left = 0;
    changed       = 1'b0;
    sender_enable = 1'b1;
    for (int i = 0; i < length; i++) begin
      if (i == power_at) begin
        power_on(random_range(2, 8));
        publish(random_record());
        send(valid_frame());
      end
      if (rx_queue.size() < 3 && chance(2)) send(chance(25) ? dropped_frame(random_range(0, DROP_KINDS - 1)) : valid_frame());
      if (unpublished.size() < 8 && chance(3)) begin
        repeat (random_range(1, 6)) publish(random_record());
        publish_burst = chance(50);
      end
      if (reply_current == null) if (reply_jobs.size() == 0 && chance(1)) reply_job(random_range(1, REPLY_LIMIT), random_range(0, 50));

      // Settings change in the middle of a readout packet, past its headers
      if (mac_state == MAC_DATA && tx_bytes.size() >= 45 && tx_bytes.size() < 60 && frame_kind(tx_bytes) == SENT_READOUT) begin
        if (!changed && chance(20)) begin
          destination_mac  = random_mac();
          destination_ip   = random_ip();
          destination_port = random_word()[15:0];
          do source_port = random_word()[15:0]; while (source_port == TRANSPORT_PORT);
          changed = 1'b1;
        end
      end else begin
        changed = 1'b0;
      end

      if (disabled_left > 0) begin
        if (--disabled_left == 0) sender_enable = 1'b1;
      end else if (random_range(0, 9999) < 3) begin
        sender_enable = 1'b0;
        disabled_left = random_range(10, 6000);
      end
      step();
    end
    sender_enable = 1'b1;
    publish_burst = 1'b1;
    wait_quiet();
  endtask

  task automatic case_random();
    phase = "random traffic";
    rx_bubble_percent = 10;
    mac_long_percent  = 5;
    publish_percent   = 30;
    random_traffic(120000);
    rx_bubble_percent = 0;
    mac_long_percent  = 0;
  endtask

  // A slow request is cut by the reset, and the frames behind it wait in the FIFO and are taken after it.
  task automatic case_host_reset();
    int cut;
    for (int round = 0; round < 4; round++) begin
      phase = $sformatf("host reset %0d", round);
      sender_enable = 1'b1;
      wait_quiet();
      mac_long_percent  = 5;
      publish_burst     = 1'b0;
      publish_percent   = 5;
      for (int i = 0; i < 30; i++) publish(random_record());
      rx_bubble_percent = 90;
      cut = cut_frames;
      send(transport_request(1472));
      send(arp_request(1'b0));
      send(transport_request(random_range(0, 100)));
      send(echo_request(random_range(0, 100)));
      forever begin
        if (rx_current != null) if (rx_index >= 100) break;
        step();
      end
      step(random_range(0, 200));
      host_reset(round != 1, random_range(0, 6), random_range(1, 6));
      if (cut_frames != cut + 1) fail("the slow request was not in reception at the reset");
      rx_bubble_percent = round == 3 ? 0 : 10;
      if (round == 2) reply_job(random_range(1, 20), 0);
      wait_quiet();
    end

    // A readout packet that waits behind a reply in the MAC when the reset is requested is given
    // up, and its records go out after the reset.
    phase = "host reset with a readout packet waiting";
    mac_long_percent  = 0;
    rx_bubble_percent = 0;
    publish_burst     = 1'b1;
    wait_quiet();
    mac_next_stall = 1500;
    reply_job(REPLY_LIMIT, 0);
    while (mac_state != MAC_WAIT) step();
    publish(random_record());
    publish(random_record());
    step(100);
    if (!sender_busy) fail("no readout packet waiting behind the reply");
    host_reset(1'b0, random_range(0, 6), random_range(1, 6));
    wait_quiet();

    // Reset with nothing in flight. A record and an ARP request that come in while the reset is
    // pending wait for it, and the ARP request and a reply are presented in the first cycle after it.
    phase = "host reset when idle";
    wait_quiet();
    host_reset_pending = 1'b1;
    step(2);
    publish(random_record());
    send(arp_request(1'b1));
    step(60);
    if (mac_state != MAC_IDLE) fail("frame started while host_reset_pending was high");
    if (rx_index != 0) fail("ARP request taken while host_reset_pending was high");
    wait_transmit_idle(1000);
    rst_host           = 1'b1;
    host_reset_pending = 1'b0;
    reply_job(3, 0);
    step(3);
    rst_host = 1'b0;
    host_resets++;
    wait_quiet();
    mac_long_percent  = 0;
    rx_bubble_percent = 0;
    publish_burst     = 1'b1;
  endtask

  // Power-on reset in the middle of traffic of every kind. The packet counter starts again at zero.
  task automatic case_power_on();
    phase = "power-on reset in traffic";
    sender_enable = 1'b1;
    mac_long_percent = 5;
    publish_percent  = 30;
    random_traffic(6000, random_range(3000, 5000));
    mac_long_percent = 0;
    wait_quiet();
    if (readout_packets == 0) fail("no readout packet after the power-on reset");
  endtask

  task automatic case_addresses();
    phase = "other unit addresses";
    wait_quiet();
    unit_mac = random_mac();
    unit_ip  = random_ip();
    step(4);
    for (int i = 0; i < 20; i++) send(chance(20) ? dropped_frame(random_range(0, DROP_KINDS - 1)) : valid_frame());
    publish(random_record());
    reply_job(5, 0);
    wait_quiet();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_seed(seed);
    foreach (reply_memory[i]) reply_memory[i] = random_word();
    foreach (event_memory[i]) event_memory[i] = random_144();
    foreach (release_word[i]) release_word[i] = -1;
    step(2);
    power_on(8);
    step(2);
    if (packet_counter !== 32'd0) fail("packet_counter is not zero after power-on");

    // The reply behind readout packets runs as a simulation of its own.
    if ($test$plusargs("reply_behind_readout")) begin
      case_reply_behind_readout();
      finish_run();
    end

    case_arp();
    case_echo();
    case_requests();
    case_drops();
    case_readout_packing();
    case_readout_start();
    case_readout_settings();
    case_readout_disable();
    case_order(1'b0);
    case_order(1'b1);
    case_host_reset();
    case_random();
    case_power_on();
    case_addresses();
    finish_run();
  end

  initial begin
    #(80ms);
    $display("FAIL host_net: simulation time limit");
    $finish;
  end

endmodule
