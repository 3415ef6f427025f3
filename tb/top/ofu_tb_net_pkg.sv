// Byte functions, checksums and protocol constants of the testbench host model.
package ofu_tb_net_pkg;

  typedef byte unsigned bytes_t[$];
  typedef int unsigned  words_t[$];

  // PROTOCOL CONSTANTS
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [7:0]  PROTOCOL_ICMP  = 8'd1;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [15:0] REGISTER_PORT  = 16'd50001;
  localparam int          MIN_FRAME      = 64;       // with FCS
  localparam int          MAX_FRAME      = 1518;
  localparam int          MAX_PAYLOAD    = 1472;     // UDP payload in one frame

  // FIELDS
  function automatic void put8(ref bytes_t data, input logic [7:0] value);
    data.push_back(value);
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(input bytes_t data, input int at);
    if (at + 2 > data.size()) return 16'h0;
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input bytes_t data, input int at);
    return {get16(data, at), get16(data, at + 2)};
  endfunction

  function automatic logic [47:0] get48(input bytes_t data, input int at);
    return {get16(data, at), get32(data, at + 2)};
  endfunction

  function automatic bytes_t slice(input bytes_t data, input int first, input int count);
    bytes_t result;
    for (int i = first; i < first + count && i < data.size(); i++) result.push_back(data[i]);
    return result;
  endfunction

  function automatic bit same_bytes(input bytes_t first, input bytes_t second);
    if (first.size() != second.size()) return 1'b0;
    foreach (first[i]) if (first[i] != second[i]) return 1'b0;
    return 1'b1;
  endfunction

  // CHECKSUMS
  // Ethernet FCS, reflected CRC-32, sent least significant byte first.
  function automatic logic [31:0] crc32(input bytes_t data, input int first, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {16'h0, data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  // NAMES
  function automatic string ip_text(input logic [31:0] address);
    return $sformatf("%0d.%0d.%0d.%0d", address[31:24], address[23:16], address[15:8], address[7:0]);
  endfunction

  function automatic string mac_text(input logic [47:0] address);
    return $sformatf("%02x:%02x:%02x:%02x:%02x:%02x", address[47:40], address[39:32], address[31:24],
                     address[23:16], address[15:8], address[7:0]);
  endfunction

endpackage
