// Loopback test of the testbench host: its RGMII transmit pins feed its own receive pins.
`timescale 1ps/1ps

module ofu_tb_host_loopback;
  import ofu_tb_net_pkg::*;

  wire       rxc, rx_ctl;
  wire [3:0] rxd;
  logic      mdc = 1'b0;
  wire       mdio;
  logic      mdio_drive = 1'b0;
  logic      mdio_out = 1'b1;

  pullup (mdio);
  assign mdio = mdio_drive ? mdio_out : 1'bz;

  ofu_tb_host u_host (
    .rgmii_rxc    (rxc),
    .rgmii_rx_ctl (rx_ctl),
    .rgmii_rxd    (rxd),
    .rgmii_txc    (rxc),
    .rgmii_tx_ctl (rx_ctl),
    .rgmii_txd    (rxd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (1'b1)
  );

  int failures = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("ERROR [%0t] loopback: %s", $time, message);
    end
  endtask

  // MDIO MASTER
  // Changes MDIO on the falling edge of MDC and samples it just before the rising edge.
  task automatic mdio_bit(input bit value, input bit drive, output bit sample);
    mdio_drive = drive;
    mdio_out = value;
    #(176000);
    sample = (mdio === 1'b0) ? 1'b0 : 1'b1;
    #(24000);
    mdc = 1'b1;
    #(200000);
    mdc = 1'b0;
  endtask

  task automatic mdio_access(input bit reading, input logic [4:0] phy, input logic [4:0] register,
                             input logic [15:0] value, output logic [15:0] result);
    logic [13:0] header;
    bit sample;
    header = {2'b01, reading ? 2'b10 : 2'b01, phy, register};
    for (int i = 0; i < 32; i++) mdio_bit(1'b1, 1'b1, sample);
    for (int i = 13; i >= 0; i--) mdio_bit(header[i], 1'b1, sample);
    if (reading) begin
      mdio_bit(1'b1, 1'b0, sample);
      mdio_bit(1'b1, 1'b0, sample);
      check(sample == 1'b0 || phy != 5'd1, "PHY did not drive the second turnaround bit low");
      for (int i = 15; i >= 0; i--) begin
        mdio_bit(1'b1, 1'b0, sample);
        result[i] = sample;
      end
    end else begin
      mdio_bit(1'b1, 1'b1, sample);
      mdio_bit(1'b0, 1'b1, sample);
      for (int i = 15; i >= 0; i--) mdio_bit(value[i], 1'b1, sample);
      result = value;
    end
    mdio_bit(1'b1, 1'b0, sample);
  endtask

  // BOARD STAND-IN
  // Answers ARP, echo and register requests by the transport rules of the interface
  // document, over a plain register array. Address 0x70C is a FIFO that counts its reads.
  bit          board_on = 1'b0;
  bit          board_silent = 1'b0;
  bit          board_valid = 1'b0;
  logic [15:0] board_last;
  bytes_t      board_cache;
  logic [31:0] board_registers [int];
  logic [31:0] fifo_reads = 0;
  int          executed = 0, repeated = 0, stale = 0;
  logic [31:0] packet_number = 0;

  function automatic bytes_t board_frame(input logic [7:0] protocol, input bytes_t payload);
    bytes_t frame, packet;
    logic [15:0] checksum;
    put48(frame, u_host.host_mac);
    put48(frame, u_host.board_mac);
    put16(frame, ETHERTYPE_IPV4);
    put8(packet, 8'h45);
    put8(packet, 8'h00);
    put16(packet, 16'(20 + payload.size()));
    put16(packet, 16'h0000);
    put16(packet, 16'h0000);
    put8(packet, 8'd64);
    put8(packet, protocol);
    put16(packet, 16'h0000);
    put32(packet, u_host.board_ip);
    put32(packet, u_host.host_ip);
    checksum = ones_sum(packet, 0, 20);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    foreach (payload[i]) packet.push_back(payload[i]);
    foreach (packet[i]) frame.push_back(packet[i]);
    return frame;
  endfunction

  function automatic bytes_t board_udp(input logic [15:0] source, input logic [15:0] destination,
                                       input bytes_t payload);
    bytes_t datagram;
    put16(datagram, source);
    put16(datagram, destination);
    put16(datagram, 16'(8 + payload.size()));
    put16(datagram, 16'h0000);
    foreach (payload[i]) datagram.push_back(payload[i]);
    return board_frame(PROTOCOL_UDP, datagram);
  endfunction

  function automatic bytes_t execute(input bytes_t request);
    bytes_t reply;
    int at, opcode, count;
    logic [31:0] address;
    put32(reply, {8'h01, 8'h01, get16(request, 2)});
    at = 4;
    while (at + 8 <= request.size()) begin
      opcode = int'(request[at] >> 4);
      count = int'(get16(request, at + 2));
      address = get32(request, at + 4);
      at += 8;
      if (opcode == 1) begin
        put32(reply, {4'd1, 4'd0, 8'd0, 16'd1});
        put32(reply, board_registers.exists(int'(address)) ? board_registers[int'(address)] : 32'h0);
      end else if (opcode == 2) begin
        board_registers[int'(address)] = get32(request, at);
        at += 4;
        put32(reply, {4'd2, 4'd0, 8'd0, 16'd0});
      end else begin
        put32(reply, {4'd3, 4'd0, 8'd0, 16'(count)});
        for (int i = 0; i < count; i++) begin
          put32(reply, fifo_reads);
          fifo_reads++;
        end
      end
    end
    return reply;
  endfunction

  task automatic board_handle(input bytes_t frame);
    bytes_t payload, reply;
    logic [15:0] number, ahead;
    if (board_silent) return;
    if (get16(frame, 12) == ETHERTYPE_ARP) begin
      reply.delete();
      put48(reply, get48(frame, 6));
      put48(reply, u_host.board_mac);
      put16(reply, ETHERTYPE_ARP);
      put16(reply, 16'h0001);
      put16(reply, ETHERTYPE_IPV4);
      put8(reply, 8'd6);
      put8(reply, 8'd4);
      put16(reply, 16'd2);
      put48(reply, u_host.board_mac);
      put32(reply, u_host.board_ip);
      put48(reply, get48(frame, 22));
      put32(reply, get32(frame, 28));
      u_host.u_phy.send_frame(reply);
      return;
    end
    if (frame[23] == PROTOCOL_ICMP) begin
      payload = slice(frame, 34, int'(get16(frame, 16)) - 20);
      payload[0] = 8'd0;
      payload[2] = 8'd0;
      payload[3] = 8'd0;
      number = ones_sum(payload, 0, payload.size());
      payload[2] = number[15:8];
      payload[3] = number[7:0];
      u_host.u_phy.send_frame(board_frame(PROTOCOL_ICMP, payload));
      return;
    end
    payload = slice(frame, 42, int'(get16(frame, 38)) - 8);
    number = get16(payload, 2);
    ahead = number - board_last;
    if (board_valid && number == board_last) begin
      repeated++;
      reply = board_cache;
    end else if (!board_valid || (ahead >= 1 && ahead <= 32767)) begin
      executed++;
      reply = execute(payload);
      board_cache = reply;
      board_last = number;
      board_valid = 1'b1;
    end else begin
      stale++;
      reply.delete();
      put32(reply, {8'h01, 8'h01, number});
      put32(reply, {4'd0, 4'd5, 8'd0, 16'd1});
      put32(reply, {16'h0, board_last});
    end
    u_host.u_phy.send_frame(board_udp(REGISTER_PORT, get16(frame, 34), reply));
  endtask

  task automatic board_readout(input int events, input int gaps);
    bytes_t payload;
    logic [143:0] word;
    int words;
    words = 11 * events + gaps;
    put8(payload, 8'h01);
    put8(payload, 8'h02);
    put16(payload, 16'(words));
    put32(payload, packet_number);
    for (int e = 0; e < events + gaps; e++) begin
      for (int w = 0; w < ((e < events) ? 11 : 1); w++) begin
        word = {$urandom, $urandom, $urandom, $urandom, 16'(e)};
        if (w == 0) word[143:140] = (e < events) ? 4'd1 : 4'd3;
        for (int b = 17; b >= 0; b--) payload.push_back(word[8 * b +: 8]);
      end
    end
    packet_number++;
    u_host.u_phy.send_frame(board_udp(16'd50002, 16'd50002, payload));
  endtask

  initial begin : frame_switch
    bytes_t frame;
    longint at;
    forever begin
      while (u_host.u_phy.received.size() == 0 || !board_on) #(8000);
      frame = u_host.u_phy.received.pop_front();
      at = u_host.u_phy.received_end_ps.pop_front();
      if (get48(frame, 0) == u_host.board_mac || get48(frame, 0) == 48'hFFFF_FFFF_FFFF) board_handle(frame);
      else u_host.dispatch(frame, at);
    end
  end

  // TESTS
  initial begin : tests
    bytes_t sent [$];
    bytes_t frame;
    logic [15:0] value;
    logic [31:0] data;
    int code, errors_before;
    bit answered;
    longint first_edge, last_edge;

    // RAW FRAMES
    u_host.hold_frames = 1'b1;
    #(100000);
    for (int f = 0; f < 12; f++) begin
      frame.delete();
      for (int i = 0; i < 14 + (f * 131) % 1500; i++) frame.push_back(8'($urandom));
      if (frame.size() < 60) while (frame.size() < 60) frame.push_back(8'h00);
      sent.push_back(frame);
      u_host.u_phy.send_frame(frame, 1'b0, (f == 5) ? 100 : -1, 30000);
    end
    while (u_host.u_phy.pending_jobs() != 0) #(100000);
    #(20000000);
    check(u_host.u_phy.received.size() == 12, $sformatf("%0d of 12 frames came back", u_host.u_phy.received.size()));
    for (int f = 0; f < 12 && u_host.u_phy.received.size() > 0; f++)
      check(same_bytes(u_host.u_phy.received.pop_front(), sent[f]), $sformatf("frame %0d changed on the loop", f));
    u_host.u_phy.received_end_ps.delete();
    u_host.u_phy.send_frame(sent[0], 1'b1);
    #(20000000);
    check(u_host.u_phy.frames_bad == 1 && u_host.u_phy.errors == 1, "a bad FCS was not caught");
    u_host.u_phy.errors = 0;
    u_host.u_phy.frames_bad = 0;

    // CLOCK OFFSET
    u_host.u_phy.rx_ppm = 100.0;
    @(posedge rxc) first_edge = $time;
    repeat (10000) @(posedge rxc);
    last_edge = $time;
    check(last_edge - first_edge > 79990000 && last_edge - first_edge < 79994000,
          $sformatf("10000 RXC periods at +100 ppm took %0d ps", last_edge - first_edge));
    u_host.u_phy.rx_ppm = -100.0;

    // MDIO
    mdio_access(1'b0, 5'd1, 5'd4, 16'h1E1, value);
    mdio_access(1'b1, 5'd1, 5'd4, 16'h0, value);
    check(value == 16'h01E1, $sformatf("MDIO read back %04x", value));
    mdio_access(1'b1, 5'd1, 5'd2, 16'h0, value);
    check(value == 16'h0022, $sformatf("MDIO identifier %04x", value));
    mdio_access(1'b1, 5'd3, 5'd2, 16'h0, value);
    check(value == 16'hFFFF, "a PHY at another address answered");

    // ARP, ECHO AND REGISTER ACCESS
    u_host.hold_frames = 1'b0;
    board_on = 1'b1;
    u_host.arp_resolve(answered);
    check(answered, "no ARP answer from the stand-in");
    u_host.ping(40, answered);
    check(answered, "no echo answer from the stand-in");
    u_host.write_expect(32'h10, 32'hCAFE_0001, 0, "scratch");
    u_host.read_expect(32'h10, data, "scratch");
    check(data == 32'hCAFE_0001, $sformatf("scratch read %08x", data));
    u_host.req_clear();
    u_host.req_fifo(32'h70C, 5);
    u_host.req_read(32'h10);
    u_host.req_run(answered);
    check(u_host.result_count == 2 && u_host.result_data[0].size() == 5 && u_host.result_data[0][4] == 4,
          "FIFO read of five words");

    // LOST REPLY
    u_host.drop_replies = 1;
    u_host.reply_timeout_ps = 10000000;
    u_host.req_clear();
    u_host.req_fifo(32'h70C, 1);
    u_host.req_run(answered);
    check(answered && u_host.result_data[0][0] == 5 && fifo_reads == 6 && repeated == 1,
          $sformatf("retry after a lost reply: word %0d, %0d reads, %0d repeats", u_host.result_data[0][0], fifo_reads,
                    repeated));

    // LATE COPY OF AN OLDER REQUEST
    u_host.send_payload(u_host.req_payload(u_host.next_number - 2));
    #(3000000);
    check(stale == 1, "the stand-in did not call the late copy stale");
    u_host.read_expect(32'h10, data, "after the late copy");
    check(u_host.late_replies == 1, "the stale reply was not dropped by the host");

    // READOUT
    board_readout(2, 1);
    board_readout(0, 3);
    #(10000000);
    check(u_host.readout_packets == 2 && u_host.readout_records == 6 && u_host.record_words.size() == 26,
          $sformatf("%0d readout packets, %0d records, %0d words", u_host.readout_packets, u_host.readout_records,
                    u_host.record_words.size()));
    packet_number++;
    board_readout(1, 0);
    #(5000000);
    check(u_host.packet_losses == 1, "a lost readout packet was not seen");
    u_host.errors--;

    // NO ANSWER
    board_silent = 1'b1;
    u_host.max_attempts = 2;
    errors_before = u_host.errors;
    u_host.read(32'h10, data, code);
    check(code == -1 && u_host.errors == errors_before + 1, "a silent board was not reported");
    u_host.errors = errors_before;

    // RESULT
    u_host.report();
    failures += u_host.final_errors();
    if (failures != 0) $fatal(1, "loopback test failed with %0d errors", failures);
    $display("PASS");
    $finish;
  end

  initial begin
    #(5000000000);
    $fatal(1, "loopback test did not finish in 5 ms");
  end

endmodule
