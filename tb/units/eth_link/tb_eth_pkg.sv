// Frame types, the Ethernet FCS, random numbers and the error count shared by the link-layer testbench.
package tb_eth_pkg;
  timeunit 1ps;
  timeprecision 1ps;

  typedef logic [7:0] bytes_t [$];

  // REPORTING
  int    errors = 0;
  string phase = "power-on";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %s at %0d ns: %s", phase, $time / 1000, message);
    if (errors == 40) $display("FAIL eth_link: further errors not shown");
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h6C07_8965;

  function automatic void random_seed(input int seed);
    random_state = 32'h6C07_8965 ^ (32'(seed) * 32'h9E37_79B9);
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

  function automatic bytes_t random_frame(input int length);
    bytes_t frame;
    for (int i = 0; i < length; i++) frame.push_back(random_word()[7:0]);
    return frame;
  endfunction

  // FCS
  // CRC-32 of IEEE 802.3, sent least significant byte first after the inversion.
  function automatic logic [31:0] frame_fcs(input bytes_t frame, input int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc ^= 32'(frame[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // PHY REGISTERS AFTER RESET
  function automatic logic [15:0] phy_default(input int index);
    return 16'h5A00 ^ 16'(index * 16'h0123);
  endfunction

  // TRANSMIT SCOREBOARD
  // Frames handed to the MAC, in order, as the host side gave them (no padding, no FCS).
  bytes_t transmit_expected [$];
  int     transmit_checked = 0;

endpackage
