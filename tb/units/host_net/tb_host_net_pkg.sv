// Frame builders, checksums, random numbers and the error count of the host network testbench.
package tb_host_net_pkg;
  timeunit 1ps;
  timeprecision 1ps;

  typedef logic [7:0] bytes_t [$];

  localparam logic [15:0] ETHERTYPE_IPV4  = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP   = 16'h0806;
  localparam logic [15:0] ETHERTYPE_PAUSE = 16'h8808;
  localparam logic [15:0] TRANSPORT_PORT  = 16'd50001;
  localparam logic [7:0]  PROTOCOL_ICMP   = 8'd1;
  localparam logic [7:0]  PROTOCOL_UDP    = 8'd17;
  localparam logic [47:0] BROADCAST_MAC   = 48'hFFFF_FFFF_FFFF;

  // REPORTING
  int    errors = 0;
  string phase = "power-on";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %s at %0d ns: %s", phase, $time / 1000, message);
    if (errors == 40) $display("FAIL host_net: further errors not shown");
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1D87_2B41;

  function automatic void random_seed(input int seed);
    random_state = 32'h1D87_2B41 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [47:0] random_mac();
    return {random_word()[15:0], random_word()} & 48'hFEFF_FFFF_FFFF;   // unicast
  endfunction

  // BYTE FIELDS
  // Every field is sent most significant byte first.
  function automatic void put(ref bytes_t frame, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) frame.push_back(value[8 * i +: 8]);
  endfunction

  function automatic logic [63:0] get(input bytes_t frame, input int offset, input int count);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < count; i++)
      value = (value << 8) | 64'(offset + i < frame.size() ? frame[offset + i] : 8'h00);
    return value;
  endfunction

  function automatic void put_random(ref bytes_t frame, input int count);
    for (int i = 0; i < count; i++) frame.push_back(random_word()[7:0]);
  endfunction

  // Short frames reach the FIFO with the padding that the sender added, here random bytes.
  function automatic void pad(ref bytes_t frame);
    while (frame.size() < 60) frame.push_back(random_word()[7:0]);
  endfunction

  // CHECKSUMS
  function automatic logic [15:0] ones_sum(input bytes_t frame, input int offset, input int count);
    logic [31:0] sum;
    sum = '0;
    for (int i = 0; i < count; i += 2) begin
      sum += {16'd0, frame[offset + i], i + 1 < count ? frame[offset + i + 1] : 8'h00};
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    end
    return sum[15:0];
  endfunction

  function automatic logic [15:0] checksum(input bytes_t frame, input int offset, input int count);
    return ~ones_sum(frame, offset, count);
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // HEADERS
  function automatic void put_ethernet(ref bytes_t frame, input logic [47:0] destination,
                                       input logic [47:0] source, input logic [15:0] ethertype);
    put(frame, 64'(destination), 6);
    put(frame, 64'(source), 6);
    put(frame, 64'(ethertype), 2);
  endfunction

  // The header starts at byte 14, and option_words of random options follow the fixed part.
  function automatic void put_ipv4(ref bytes_t frame, input logic [7:0] tos, input int payload_bytes,
                                   input logic [15:0] identification, input logic [15:0] flags_offset,
                                   input logic [7:0] ttl, input logic [7:0] protocol,
                                   input logic [31:0] source, input logic [31:0] destination,
                                   input int option_words = 0);
    int start;
    logic [15:0] sum;
    start = frame.size();
    put(frame, 64'({4'd4, 4'(5 + option_words)}), 1);
    put(frame, 64'(tos), 1);
    put(frame, 64'(20 + 4 * option_words + payload_bytes), 2);
    put(frame, 64'(identification), 2);
    put(frame, 64'(flags_offset), 2);
    put(frame, 64'(ttl), 1);
    put(frame, 64'(protocol), 1);
    put(frame, 64'h0, 2);
    put(frame, 64'(source), 4);
    put(frame, 64'(destination), 4);
    put_random(frame, 4 * option_words);
    sum = checksum(frame, start, 20 + 4 * option_words);
    frame[start + 10] = sum[15:8];
    frame[start + 11] = sum[7:0];
  endfunction

  function automatic void put_udp(ref bytes_t frame, input logic [15:0] source_port,
                                  input logic [15:0] destination_port, input bytes_t payload,
                                  input logic [15:0] udp_checksum);
    put(frame, 64'(source_port), 2);
    put(frame, 64'(destination_port), 2);
    put(frame, 64'(8 + payload.size()), 2);
    put(frame, 64'(udp_checksum), 2);
    foreach (payload[i]) frame.push_back(payload[i]);
  endfunction

  // FRAMES TO THE UNIT
  function automatic bytes_t arp_frame(input logic [47:0] destination, input logic [47:0] source,
                                       input logic [15:0] operation, input logic [47:0] sender_mac,
                                       input logic [31:0] sender_ip, input logic [47:0] target_mac,
                                       input logic [31:0] target_ip);
    bytes_t frame;
    put_ethernet(frame, destination, source, ETHERTYPE_ARP);
    put(frame, 64'h0001_0800_0604, 6);
    put(frame, 64'(operation), 2);
    put(frame, 64'(sender_mac), 6);
    put(frame, 64'(sender_ip), 4);
    put(frame, 64'(target_mac), 6);
    put(frame, 64'(target_ip), 4);
    pad(frame);
    return frame;
  endfunction

  function automatic bytes_t udp_frame(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                                       input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                       input logic [15:0] source_port, input logic [15:0] destination_port,
                                       input bytes_t payload, input logic [15:0] flags_offset = 16'h4000,
                                       input int option_words = 0, input logic [7:0] protocol = PROTOCOL_UDP);
    bytes_t frame;
    put_ethernet(frame, destination_mac, source_mac, ETHERTYPE_IPV4);
    put_ipv4(frame, random_word()[7:0], 8 + payload.size(), random_word()[15:0], flags_offset,
             8'(random_range(1, 255)), protocol, source_ip, destination_ip, option_words);
    put_udp(frame, source_port, destination_port, payload, random_word()[15:0]);
    pad(frame);
    return frame;
  endfunction

  function automatic bytes_t echo_frame(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                                        input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                        input logic [7:0] icmp_type, input logic [31:0] identifier_sequence,
                                        input bytes_t data, input logic [15:0] flags_offset = 16'h0000,
                                        input int option_words = 0);
    bytes_t frame;
    int start;
    logic [15:0] sum;
    put_ethernet(frame, destination_mac, source_mac, ETHERTYPE_IPV4);
    put_ipv4(frame, random_word()[7:0], 8 + data.size(), random_word()[15:0], flags_offset,
             8'(random_range(1, 255)), PROTOCOL_ICMP, source_ip, destination_ip, option_words);
    start = frame.size();
    put(frame, 64'({icmp_type, 8'h00}), 2);
    put(frame, 64'h0, 2);
    put(frame, 64'(identifier_sequence), 4);
    foreach (data[i]) frame.push_back(data[i]);
    sum = checksum(frame, start, 8 + data.size());
    frame[start + 2] = sum[15:8];
    frame[start + 3] = sum[7:0];
    pad(frame);
    return frame;
  endfunction

  // FRAMES FROM THE UNIT
  // Identification 0, DF set, TOS 0 and TTL 64 on every IPv4 header, and a UDP checksum of zero.
  function automatic bytes_t arp_reply_frame(input logic [47:0] unit_mac, input logic [31:0] unit_ip,
                                       input logic [47:0] peer_mac, input logic [31:0] peer_ip);
    bytes_t frame;
    put_ethernet(frame, peer_mac, unit_mac, ETHERTYPE_ARP);
    put(frame, 64'h0001_0800_0604_0002, 8);
    put(frame, 64'(unit_mac), 6);
    put(frame, 64'(unit_ip), 4);
    put(frame, 64'(peer_mac), 6);
    put(frame, 64'(peer_ip), 4);
    return frame;
  endfunction

  function automatic bytes_t udp_reply_frame(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                                       input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                       input logic [15:0] source_port, input logic [15:0] destination_port,
                                       input bytes_t payload);
    bytes_t frame;
    put_ethernet(frame, destination_mac, source_mac, ETHERTYPE_IPV4);
    put_ipv4(frame, 8'h00, 8 + payload.size(), 16'h0000, 16'h4000, 8'd64, PROTOCOL_UDP, source_ip,
             destination_ip);
    put_udp(frame, source_port, destination_port, payload, 16'h0000);
    return frame;
  endfunction

  // The reply checksum is the request's, updated for the type change as in RFC 1624, equation 3.
  function automatic bytes_t echo_reply_frame(input bytes_t request, input logic [47:0] unit_mac,
                                        input logic [31:0] unit_ip);
    bytes_t      frame;
    int          data_bytes;
    logic [15:0] sum;
    data_bytes = int'(get(request, 16, 2)) - 28;
    put_ethernet(frame, get(request, 6, 6), unit_mac, ETHERTYPE_IPV4);
    put_ipv4(frame, 8'h00, 8 + data_bytes, 16'h0000, 16'h4000, 8'd64, PROTOCOL_ICMP, unit_ip,
             get(request, 26, 4));
    sum = ~ones_add(ones_add(~16'(get(request, 36, 2)), ~16'h0800), 16'h0000);
    put(frame, 64'h0000, 2);
    put(frame, 64'(sum), 2);
    for (int i = 38; i < 42 + data_bytes; i++) frame.push_back(request[i]);
    return frame;
  endfunction

  function automatic string describe(input bytes_t actual, input bytes_t expected);
    int first;
    first = -1;
    for (int i = 0; i < actual.size() && i < expected.size(); i++)
      if (actual[i] !== expected[i]) begin
        first = i;
        break;
      end
    if (first < 0) return $sformatf("%0d bytes, expected %0d", actual.size(), expected.size());
    return $sformatf("byte %0d is %h, expected %h (%0d bytes, expected %0d)", first, actual[first],
                     expected[first], actual.size(), expected.size());
  endfunction

  function automatic bit same(input bytes_t actual, input bytes_t expected);
    if (actual.size() != expected.size()) return 1'b0;
    foreach (actual[i]) if (actual[i] !== expected[i]) return 1'b0;
    return 1'b1;
  endfunction

endpackage
