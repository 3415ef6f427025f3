// Host computer of the top-level testbench, reaching the unit only through its PHY pins.
`timescale 1ps/1ps

module ofu_tb_host
  import ofu_tb_net_pkg::*;
(
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  wire        rgmii_txc,
  input  wire        rgmii_tx_ctl,
  input  wire  [3:0] rgmii_txd,
  input  wire        mdc,
  inout  wire        mdio,
  input  wire        phy_reset_n
);

  typedef logic [143:0] word144_t;

  ofu_tb_rgmii_phy u_phy (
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

  // ADDRESSES
  // The unit's power-on addresses, and a host at the power-on destination of the readout.
  logic [47:0] host_mac            = 48'h02_48_4F_53_54_01;
  logic [31:0] host_ip             = 32'hC0A8_0A01;
  logic [15:0] host_port           = 16'd40000;
  logic [47:0] board_mac           = 48'h02_4F_46_55_00_01;
  logic [31:0] board_ip            = 32'hC0A8_0A0A;
  logic [15:0] readout_port        = 16'd50002;
  logic [15:0] readout_source_port = 16'd50002;

  int errors = 0;
  int quiet  = 0;
  bit unit_silent = 1'b0;                    // set once the unit has failed to answer

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60) $display("ERROR [%0t] host: %s", $time, message);
  endfunction

  // FRAMES TO THE UNIT
  logic [15:0] ip_identification = 16'h0100;

  function automatic bytes_t ethernet(input logic [47:0] destination, input logic [15:0] ethertype,
                                      input bytes_t payload);
    bytes_t frame;
    put48(frame, destination);
    put48(frame, host_mac);
    put16(frame, ethertype);
    foreach (payload[i]) frame.push_back(payload[i]);
    return frame;
  endfunction

  function automatic bytes_t ipv4(input logic [7:0] protocol, input bytes_t payload);
    bytes_t packet;
    logic [15:0] checksum;
    put8(packet, 8'h45);
    put8(packet, 8'h00);
    put16(packet, 16'(20 + payload.size()));
    put16(packet, ip_identification);
    put16(packet, 16'h4000);
    put8(packet, 8'd64);
    put8(packet, protocol);
    put16(packet, 16'h0000);
    put32(packet, host_ip);
    put32(packet, board_ip);
    checksum = ones_sum(packet, 0, 20);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    foreach (payload[i]) packet.push_back(payload[i]);
    ip_identification++;
    return packet;
  endfunction

  function automatic bytes_t udp_datagram(input logic [15:0] destination_port, input bytes_t payload);
    bytes_t datagram;
    put16(datagram, host_port);
    put16(datagram, destination_port);
    put16(datagram, 16'(8 + payload.size()));
    put16(datagram, 16'h0000);
    foreach (payload[i]) datagram.push_back(payload[i]);
    return datagram;
  endfunction

  function automatic bytes_t udp_frame(input logic [15:0] destination_port, input bytes_t payload);
    return ethernet(board_mac, ETHERTYPE_IPV4, ipv4(PROTOCOL_UDP, udp_datagram(destination_port, payload)));
  endfunction

  // RECEIVE DISPATCH
  bytes_t      replies [$];                  // register transport payloads
  longint      reply_arrival [$];
  int          drop_replies = 0;             // the next replies are lost on the way back
  int          replies_dropped = 0;
  int          arp_replies = 0;
  logic [47:0] arp_answer;
  int          echo_replies = 0;
  bytes_t      echo_payload;
  int          frames_seen = 0;
  int          transport_replies = 0;        // every register reply that arrived, lost ones too
  bit          hold_frames = 1'b0;           // leave received frames to the loopback test

  // Polled, because the loopback test may take frames from the PHY queue itself.
  initial begin : dispatcher
    forever begin
      while (hold_frames || u_phy.received.size() == 0) #(8000);
      dispatch(u_phy.received.pop_front(), u_phy.received_end_ps.pop_front());
    end
  end

  function automatic void dispatch(input bytes_t frame, input longint at);
    logic [47:0] destination, source;
    logic [15:0] ethertype;
    frames_seen++;
    destination = get48(frame, 0);
    source      = get48(frame, 6);
    ethertype   = get16(frame, 12);
    if (destination != host_mac) begin
      fail($sformatf("frame for %s, not for the host", mac_text(destination)));
      return;
    end
    if (ethertype == ETHERTYPE_ARP) begin
      receive_arp(frame, source);
    end else if (ethertype == ETHERTYPE_IPV4) begin
      if (source != board_mac) fail($sformatf("IPv4 frame from %s, the unit is %s", mac_text(source),
                                               mac_text(board_mac)));
      receive_ipv4(frame, at);
    end else begin
      fail($sformatf("frame with EtherType %04x", ethertype));
    end
  endfunction

  function automatic void receive_arp(input bytes_t frame, input logic [47:0] source);
    if (frame.size() < 42 || get16(frame, 14) != 16'h0001 || get16(frame, 16) != ETHERTYPE_IPV4
        || frame[18] != 8'd6 || frame[19] != 8'd4) begin
      fail("malformed ARP frame");
      return;
    end
    if (get16(frame, 20) != 16'd2) begin
      fail("the unit sent an ARP request");
      return;
    end
    if (get48(frame, 22) != source || get32(frame, 28) != board_ip || get48(frame, 32) != host_mac
        || get32(frame, 38) != host_ip)
      fail($sformatf("ARP reply fields: sender %s %s, target %s %s", mac_text(get48(frame, 22)),
                     ip_text(get32(frame, 28)), mac_text(get48(frame, 32)), ip_text(get32(frame, 38))));
    arp_answer = get48(frame, 22);
    arp_replies++;
  endfunction

  function automatic void receive_ipv4(input bytes_t frame, input longint at);
    int total;
    bytes_t payload;
    logic [15:0] source_port, destination_port, length;
    if (frame.size() < 34 || frame[14] != 8'h45) begin
      fail("IPv4 packet with options or a bad version");
      return;
    end
    total = int'(get16(frame, 16));
    if (total < 20 || 14 + total > frame.size()) begin
      fail($sformatf("IPv4 total length %0d in a frame of %0d bytes", total, frame.size()));
      return;
    end
    if (ones_sum(frame, 14, 20) != 16'h0000) fail("IPv4 header checksum");
    if ((get16(frame, 20) & 16'h3FFF) != 0) fail("IPv4 fragment from the unit");
    if (get32(frame, 26) != board_ip || get32(frame, 30) != host_ip)
      fail($sformatf("IPv4 packet from %s to %s", ip_text(get32(frame, 26)), ip_text(get32(frame, 30))));
    payload = slice(frame, 34, total - 20);
    if (frame[23] == PROTOCOL_ICMP) begin
      if (payload.size() < 8 || payload[0] != 8'd0 || payload[1] != 8'd0 || ones_sum(payload, 0, payload.size()) != 0)
        fail("bad ICMP echo reply");
      echo_payload = payload;
      echo_replies++;
      return;
    end
    if (frame[23] != PROTOCOL_UDP || payload.size() < 8) begin
      fail($sformatf("IPv4 protocol %0d from the unit", frame[23]));
      return;
    end
    source_port      = get16(payload, 0);
    destination_port = get16(payload, 2);
    length           = get16(payload, 4);
    if (int'(length) != payload.size()) fail($sformatf("UDP length %0d in %0d bytes", length, payload.size()));
    if (get16(payload, 6) != 16'h0000) fail("UDP checksum not zero");
    payload = slice(payload, 8, int'(length) - 8);
    if (source_port == REGISTER_PORT && destination_port == host_port) begin
      transport_replies++;
      if (drop_replies > 0) begin
        drop_replies--;
        replies_dropped++;
        if (!quiet) $display("[%0t] host: register reply lost on purpose", $time);
      end else begin
        replies.push_back(payload);
        reply_arrival.push_back(at);
      end
    end else if (source_port == readout_source_port && destination_port == readout_port) begin
      receive_readout(payload, at);
    end else begin
      fail($sformatf("UDP datagram from port %0d to port %0d", source_port, destination_port));
    end
  endfunction

  // ARP AND ECHO
  task automatic arp_resolve(output bit resolved);
    bytes_t request;
    int replies_before;
    resolved = 1'b0;
    for (int attempt = 0; attempt < 3 && !resolved; attempt++) begin
      request.delete();
      put16(request, 16'h0001);
      put16(request, ETHERTYPE_IPV4);
      put8(request, 8'd6);
      put8(request, 8'd4);
      put16(request, 16'h0001);
      put48(request, host_mac);
      put32(request, host_ip);
      put48(request, 48'h0);
      put32(request, board_ip);
      replies_before = arp_replies;
      u_phy.send_frame(ethernet(48'hFFFF_FFFF_FFFF, ETHERTYPE_ARP, request));
      for (int step = 0; step < 1000 && arp_replies == replies_before; step++) #(20000);
      if (arp_replies != replies_before) begin
        resolved = 1'b1;
        if (arp_answer != board_mac)
          fail($sformatf("ARP answers %s, expected %s", mac_text(arp_answer), mac_text(board_mac)));
      end
    end
    if (!resolved) begin
      fail($sformatf("no ARP reply from %s after 3 requests of 20 us each", ip_text(board_ip)));
      unit_silent = 1'b1;
    end
  endtask

  task automatic ping(input int size, output bit answered);
    bytes_t message;
    logic [15:0] checksum;
    int replies_before;
    put8(message, 8'd8);
    put8(message, 8'd0);
    put16(message, 16'h0000);
    put16(message, 16'h4F46);
    put16(message, 16'(echo_replies + 1));
    for (int i = 0; i < size; i++) message.push_back(8'($urandom));
    checksum = ones_sum(message, 0, message.size());
    message[2] = checksum[15:8];
    message[3] = checksum[7:0];
    replies_before = echo_replies;
    u_phy.send_frame(ethernet(board_mac, ETHERTYPE_IPV4, ipv4(PROTOCOL_ICMP, message)));
    for (int step = 0; step < 1000 && echo_replies == replies_before; step++) #(20000);
    answered = (echo_replies != replies_before);
    if (!answered) fail("no echo reply within 20 us");
    else if (!same_bytes(slice(echo_payload, 4, size + 4), slice(message, 4, size + 4)))
      fail("echo reply does not carry the request's data");
  endtask

  // REGISTER TRANSPORT CLIENT
  // One request outstanding. A request is resent with its number after a time-out, and
  // only a reply with the outstanding number is taken (the host rules of the transport).
  words_t      op_words;
  int          op_codes [$];
  int          op_counts [$];
  logic [15:0] next_number            = 16'h2A00;
  longint      reply_timeout_ps    = 60000000;
  int          max_attempts        = 8;
  int          attempts_total      = 0;
  int          requests_total      = 0;
  int          requests_unanswered = 0;
  int          stale_seen          = 0;
  int          late_replies        = 0;

  int          result_count;                 // executed operations
  int          result_codes [$];
  words_t      result_data [$];
  bit          result_rejected;
  bit          result_stale;
  logic [15:0] result_last;
  longint      result_sent_ps;               // first copy of the request left the host
  longint      result_reply_ps;              // accepted reply arrived

  function automatic void req_clear();
    op_words.delete();
    op_codes.delete();
    op_counts.delete();
  endfunction

  function automatic void req_read(input logic [31:0] address);
    op_words.push_back({4'd1, 12'd0, 16'd1});
    op_words.push_back(address);
    op_codes.push_back(1);
    op_counts.push_back(1);
  endfunction

  function automatic void req_write(input logic [31:0] address, input logic [31:0] value);
    op_words.push_back({4'd2, 12'd0, 16'd1});
    op_words.push_back(address);
    op_words.push_back(value);
    op_codes.push_back(2);
    op_counts.push_back(1);
  endfunction

  function automatic void req_fifo(input logic [31:0] address, input int count);
    op_words.push_back({4'd3, 12'd0, 16'(count)});
    op_words.push_back(address);
    op_codes.push_back(3);
    op_counts.push_back(count);
  endfunction

  // Reply words of the request as built, to keep requests inside the cache limit.
  function automatic int req_reply_words();
    int total;
    total = 1;
    foreach (op_counts[i]) total += 1 + ((op_codes[i] == 2) ? 0 : op_counts[i]);
    return total;
  endfunction

  function automatic int req_words();
    return 1 + op_words.size();
  endfunction

  function automatic bytes_t req_payload(input logic [15:0] number);
    bytes_t payload;
    put32(payload, {8'h01, 8'h00, number});
    foreach (op_words[i]) put32(payload, op_words[i]);
    return payload;
  endfunction

  // The next request frame can be sent with RXC stopped after a given byte.
  int     cut_next_after = -1;
  longint cut_next_ps = 0;
  bit     cut_next_abandon = 1'b0;
  int     frames_at_risk = 0;                // frames the unit may lose to its own resets

  function automatic void send_payload(input bytes_t payload);
    u_phy.send_frame(udp_frame(REGISTER_PORT, payload), 1'b0, cut_next_after, cut_next_ps, cut_next_abandon);
    cut_next_after = -1;
  endfunction

  // Waits for a reply with the given number; other replies are dropped and counted.
  task automatic wait_reply(input logic [15:0] number, input longint timeout_ps, output bytes_t payload,
                            output bit got);
    longint deadline;
    bytes_t candidate;
    deadline = $time + timeout_ps;
    got = 1'b0;
    while (!got && $time < deadline) begin
      while (replies.size() > 0 && !got) begin
        candidate = replies.pop_front();
        result_reply_ps = reply_arrival.pop_front();
        if (candidate.size() >= 4 && get16(candidate, 2) == number && candidate[1] == 8'h01) begin
          payload = candidate;
          got = 1'b1;
        end else begin
          late_replies++;
          if (!quiet) $display("[%0t] host: reply with number %04x dropped while waiting for %04x", $time,
                               get16(candidate, 2), number);
        end
      end
      if (!got) #(20000);
    end
  endtask

  // Requests are executed by one process, so that the callers stay small after Verilator
  // inlines them.
  int submitted = 0;
  int completed = 0;
  bit last_answered;

  task automatic req_run(output bit answered);
    submitted++;
    wait (completed == submitted);
    answered = last_answered;
  endtask

  initial begin : transport_engine
    forever begin
      wait (submitted > completed);
      execute_request(last_answered);
      completed++;
    end
  end

  task automatic execute_request(output bit answered);
    bytes_t payload, reply;
    bit got;
    longint timeout;
    if (req_words() > MAX_PAYLOAD / 4 || req_reply_words() > MAX_PAYLOAD / 4)
      $fatal(1, "host: request of %0d words with a reply of %0d words does not fit", req_words(), req_reply_words());
    payload = req_payload(next_number);
    timeout = reply_timeout_ps + 40000 * longint'(req_reply_words() + req_words());
    requests_total++;
    got = 1'b0;
    answered = 1'b0;
    result_count = 0;
    result_codes.delete();
    result_data.delete();
    // A silent unit is not asked again, and the time step keeps polling loops from spinning.
    if (unit_silent) begin
      #(1000000);
      return;
    end
    result_sent_ps = $time;
    for (int attempt = 0; attempt < max_attempts && !got; attempt++) begin
      if (attempt > 0 && !quiet)
        $display("[%0t] host: no reply to request %04x, sending it again", $time, next_number);
      attempts_total++;
      send_payload(payload);
      wait_reply(next_number, timeout, reply, got);
    end
    answered = got;
    result_count = 0;
    result_codes.delete();
    result_data.delete();
    result_rejected = 1'b0;
    result_stale = 1'b0;
    if (!got) begin
      requests_unanswered++;
      unit_silent = 1'b1;
      fail($sformatf("no reply to request %04x after %0d attempts of %0d us", next_number, max_attempts,
                     timeout / 1000000));
      return;
    end
    parse_reply(reply);
    next_number++;
  endtask

  // Checks a reply against the request it answers and fills the results.
  function automatic void parse_reply(input bytes_t reply);
    int words, at, code, count, opcode;
    words_t data;
    if (reply.size() % 4 != 0 || reply.size() < 8) begin
      fail($sformatf("reply of %0d bytes", reply.size()));
      return;
    end
    words = reply.size() / 4;
    if (reply[0] != 8'h01) fail($sformatf("reply version %0d", reply[0]));
    at = 1;
    opcode = int'(reply[4 * at] >> 4);
    if (opcode == 0) begin
      code  = int'(reply[4 * at] & 8'h0F);
      count = int'(get16(reply, 4 * at + 2));
      if (code == 4 && count == 0 && words == 2) begin
        result_rejected = 1'b1;
      end else if (code == 5 && count == 1 && words == 3) begin
        result_stale = 1'b1;
        result_last = get16(reply, 10);
        stale_seen++;
        fail($sformatf("stale reply to the outstanding request, last number %04x", result_last));
      end else begin
        fail($sformatf("reply status %08x", get32(reply, 4)));
      end
      return;
    end
    for (int op = 0; op < op_codes.size() && at < words; op++) begin
      opcode = int'(reply[4 * at] >> 4);
      code   = int'(reply[4 * at] & 8'h0F);
      count  = int'(get16(reply, 4 * at + 2));
      if (opcode != op_codes[op] || reply[4 * at + 1] != 8'h00)
        fail($sformatf("status %08x for operation %0d with opcode %0d", get32(reply, 4 * at), op, op_codes[op]));
      if (code == 0 && count != ((op_codes[op] == 2) ? 0 : op_counts[op]))
        fail($sformatf("status %08x of a successful operation with %0d words", get32(reply, 4 * at), op_counts[op]));
      if (code != 0 && (op_codes[op] != 3 && count != 0 || op_codes[op] == 3 && count >= op_counts[op]))
        fail($sformatf("status %08x of a failed operation", get32(reply, 4 * at)));
      at++;
      data.delete();
      for (int w = 0; w < count && at < words; w++) begin
        data.push_back(get32(reply, 4 * at));
        at++;
      end
      result_codes.push_back(code);
      result_data.push_back(data);
      result_count++;
      if (code != 0) break;
    end
    if (at != words) fail($sformatf("reply of %0d words, %0d accounted for", words, at));
    if (result_count < op_codes.size() && (result_count == 0 || result_codes[result_count - 1] == 0))
      fail($sformatf("reply covers %0d of %0d operations", result_count, op_codes.size()));
  endfunction

  // SINGLE ACCESSES
  task automatic read(input logic [31:0] address, output logic [31:0] value, output int code);
    bit answered;
    req_clear();
    req_read(address);
    req_run(answered);
    value = 32'h0;
    code = -1;
    if (answered && result_count == 1) begin
      code = result_codes[0];
      if (code == 0) value = result_data[0][0];
    end
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] value, output int code);
    bit answered;
    req_clear();
    req_write(address, value);
    req_run(answered);
    code = (answered && result_count == 1) ? result_codes[0] : -1;
  endtask

  task automatic write_expect(input logic [31:0] address, input logic [31:0] value, input int expected,
                              input string what);
    int code;
    write(address, value, code);
    if (code != expected)
      fail($sformatf("%s: write of %08x to %08x ended with code %0d, expected %0d", what, value, address, code,
                     expected));
  endtask

  task automatic read_expect(input logic [31:0] address, output logic [31:0] value, input string what);
    int code;
    read(address, value, code);
    if (code != 0) fail($sformatf("%s: read of %08x ended with code %0d", what, address, code));
  endtask

  // READOUT PACKETS
  // Records are kept in arrival order, each as its words, for the testbench to compare.
  word144_t    record_words [$];
  int          record_lengths [$];
  int          readout_packets = 0;
  int          readout_records = 0;
  logic [31:0] next_packet = 0;
  int          packet_losses = 0;
  longint      last_readout_ps = 0;

  function automatic void receive_readout(input bytes_t payload, input longint at);
    int count, at_word, length;
    logic [31:0] number;
    word144_t words [$];
    word144_t value;
    readout_packets++;
    last_readout_ps = at;
    if (payload.size() < 8 || payload[0] != 8'h01 || payload[1] != 8'h02) begin
      fail("readout packet header");
      return;
    end
    count  = int'(get16(payload, 2));
    number = get32(payload, 4);
    if (count < 1 || count > 81 || payload.size() != 8 + 18 * count)
      fail($sformatf("readout packet of %0d words in %0d bytes", count, payload.size()));
    if (number != next_packet) begin
      packet_losses++;
      fail($sformatf("readout packet %0d, expected %0d", number, next_packet));
    end
    next_packet = number + 1;
    for (int w = 0; w < count && 8 + 18 * (w + 1) <= payload.size(); w++) begin
      value = '0;
      for (int b = 0; b < 18; b++) value = {value[135:0], payload[8 + 18 * w + b]};
      words.push_back(value);
    end
    at_word = 0;
    while (at_word < words.size()) begin
      case (words[at_word][143:140])
        4'd1:       length = 11;
        4'd2, 4'd3: length = 1;
        default: begin
          fail($sformatf("record type %0d at word %0d of packet %0d", words[at_word][143:140], at_word, number));
          return;
        end
      endcase
      if (at_word + length > words.size()) begin
        fail($sformatf("record cut at the end of packet %0d", number));
        return;
      end
      for (int w = 0; w < length; w++) record_words.push_back(words[at_word + w]);
      record_lengths.push_back(length);
      readout_records++;
      at_word += length;
    end
  endfunction

  // REPORT
  task automatic report();
    $display("host: %0d requests, %0d attempts, %0d unanswered, %0d replies lost on purpose, %0d dropped as late",
             requests_total, attempts_total, requests_unanswered, replies_dropped, late_replies);
    $display("host: %0d readout packets with %0d records, %0d packet losses, %0d ARP replies, %0d echo replies",
             readout_packets, readout_records, packet_losses, arp_replies, echo_replies);
    u_phy.report();
  endtask

  function automatic int final_errors();
    return errors + u_phy.final_errors();
  endfunction

endmodule
