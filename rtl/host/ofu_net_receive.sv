// Receive side of the host network layer: frame checks, ARP and echo requests, and the request buffer.
module ofu_net_receive (
  input  logic         clk_host,
  input  logic         rst_host,
  input  logic         rst_power,
  input  logic [47:0]  unit_mac,
  input  logic [31:0]  unit_ip,
  input  logic         host_reset_pending,

  // RECEIVE FIFO
  input  logic         rx_valid,
  input  logic [7:0]   rx_data,
  input  logic         rx_last,
  output logic         rx_ready = 1'b0,

  // TRANSPORT REQUEST
  output logic         request_valid = 1'b0,
  output logic [10:0]  request_length,
  output logic [47:0]  request_source_mac,
  output logic [31:0]  request_source_ip,
  output logic [15:0]  request_source_port,
  input  logic [8:0]   request_read_address,
  output logic [31:0]  request_read_data,
  input  logic         request_done,
  input  logic         reply_valid,

  // LOCAL REPLIES
  output logic         arp_pending  = 1'b0,
  output logic [47:0]  arp_peer_mac,
  output logic [31:0]  arp_peer_ip,
  input  logic         arp_done,             // the ARP reply has been taken by the MAC
  output logic         echo_pending = 1'b0,
  output logic [47:0]  echo_peer_mac,
  output logic [31:0]  echo_peer_ip,
  output logic [31:0]  echo_identifier_sequence,
  output logic [15:0]  echo_checksum,        // of the reply
  output logic [10:0]  echo_data_length,
  input  logic [8:0]   echo_read_address,
  output logic [31:0]  echo_read_data,
  input  logic         echo_done,

  // RECEIVE STATE FOR THE TRANSMIT CHOICE
  output logic         receive_active = 1'b0,   // a frame is waiting, being read or being checked
  output logic         reply_due      = 1'b0,   // a register request is held or being executed

  output logic         rx_ignored = 1'b0
);

  localparam logic [15:0] REQUEST_PORT = 16'd50001;
  localparam logic [10:0] MAX_FRAME    = 11'd1514;
  localparam logic [10:0] HEADER_BYTES = 11'd42;

  typedef enum logic [2:0] {
    RECEIVE  = 3'd0,
    CHECK    = 3'd1,
    CLASSIFY = 3'd2,
    DECIDE   = 3'd3,
    HOLD     = 3'd4
  } state_t;

  state_t state = RECEIVE;
  state_t state_next;

  logic take;
  logic frame_open = 1'b0;   // a frame has been started and not finished, kept through a host reset
  logic discard    = 1'b0;
  logic ip_ok, accept_arp, accept_echo, accept_request;

  assign take = rx_valid && rx_ready;

  // BYTE WINDOWS
  // Each field register shifts in the bytes of its window. An ARP request puts its sender
  // addresses into the source fields and its target address into the destination IP field,
  // so ARP and IPv4 share the compares and the reply addresses.
  function automatic logic [63:0] window(input int first, input int last);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) mask[i] = i >= first && i <= last;
    return mask;
  endfunction

  localparam logic [63:0] DESTINATION_BYTES = window(0, 5);
  localparam logic [63:0] SOURCE_BYTES      = window(6, 11);
  localparam logic [63:0] TYPE_BYTES        = window(12, 13);
  localparam logic [63:0] FORMAT_BYTES      = window(14, 21);
  localparam logic [63:0] PROTOCOL_BYTES    = window(23, 23);
  localparam logic [63:0] SUM_BYTES         = window(14, 33);
  localparam logic [63:0] IP_SOURCE_BYTES   = window(26, 29);
  localparam logic [63:0] IP_TARGET_BYTES   = window(30, 33);
  localparam logic [63:0] PORT_BYTES        = window(34, 37);
  localparam logic [63:0] TAIL_BYTES        = window(38, 41);
  localparam logic [63:0] ARP_SENDER_BYTES  = window(22, 27);
  localparam logic [63:0] ARP_SOURCE_BYTES  = window(28, 31);
  localparam logic [63:0] ARP_TARGET_BYTES  = window(38, 41);

  logic [5:0]  index = '0;          // header byte, stops at 42
  logic        arp_frame;
  logic        echo_frame;          // an ICMP echo request, known from byte 40
  logic [7:0]  previous_byte;
  logic [19:0] header_sum = '0;

  logic [47:0] destination_mac;
  logic [47:0] source_mac;
  logic [15:0] ether_type;
  logic [63:0] format;              // bytes 14 to 21
  logic [7:0]  protocol;
  logic [31:0] source_ip;
  logic [31:0] target_ip;
  logic [31:0] ports;
  logic [31:0] tail;                // bytes 38 to 41

  always_ff @(posedge clk_host) begin
    if (take) begin
      previous_byte <= rx_data;
      if (DESTINATION_BYTES[index]) destination_mac <= {destination_mac[39:0], rx_data};
      if (SOURCE_BYTES[index] || (arp_frame && ARP_SENDER_BYTES[index]))
        source_mac <= {source_mac[39:0], rx_data};
      if (TYPE_BYTES[index])   ether_type <= {ether_type[7:0], rx_data};
      if (FORMAT_BYTES[index]) format     <= {format[55:0], rx_data};
      if (PROTOCOL_BYTES[index]) protocol <= rx_data;
      if (arp_frame ? ARP_SOURCE_BYTES[index] : IP_SOURCE_BYTES[index])
        source_ip <= {source_ip[23:0], rx_data};
      if (arp_frame ? ARP_TARGET_BYTES[index] : IP_TARGET_BYTES[index])
        target_ip <= {target_ip[23:0], rx_data};
      if (PORT_BYTES[index]) ports <= {ports[23:0], rx_data};
      if (TAIL_BYTES[index]) tail  <= {tail[23:0], rx_data};
      if (index == 6'd14) arp_frame <= ether_type == 16'h0806;
      if (index == 6'd40) echo_frame <= ether_type == 16'h0800 && protocol == 8'd1 && ports[31:16] == 16'h0800;
    end
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      index      <= '0;
      header_sum <= '0;
    end else if (take) begin
      index <= rx_last ? 6'd0 : index + 6'(index != HEADER_BYTES[5:0]);

      // IPv4 header sum over bytes 14 to 33, one pair on its second byte
      if (index == 6'd0)
        header_sum <= '0;
      else if (SUM_BYTES[index] && index[0])
        header_sum <= header_sum + {4'd0, previous_byte, rx_data};
    end
  end

  // REQUEST BUFFER WRITE
  // Frame byte k is stored at buffer byte (k - 42) mod 2048, so the UDP or ICMP payload starts
  // at word 0, most significant byte first, and a 1,514-byte frame does not wrap onto itself.
  // The position of the last byte, frame length less 43, is kept for the length checks.
  // UDP payload bytes past the UDP length (Ethernet padding) are written as zero. The UDP
  // length is loaded on byte 40 and counted down from byte 41, and payload byte j is kept
  // while the count is above 7.
  logic [10:0] position     = 11'd0 - HEADER_BYTES;
  logic [10:0] end_position;
  logic        long_frame   = 1'b0;
  logic        frame_fits;
  logic [10:0] udp_left     = '1;
  logic [7:0]  stored_byte;
  logic [31:0] word_fill;
  logic        write_enable = 1'b0;
  logic        echo_write_enable = 1'b0;
  logic [8:0]  write_address;

  assign stored_byte = (index == HEADER_BYTES[5:0] && udp_left[10:3] == 8'd0) ? 8'h00 : rx_data;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      position     <= 11'd0 - HEADER_BYTES;
      long_frame   <= 1'b0;
      udp_left     <= '1;
      write_enable      <= 1'b0;
      echo_write_enable <= 1'b0;
    end else begin
      write_enable      <= take && (position[1:0] == 2'd3 || rx_last);
      echo_write_enable <= take && (position[1:0] == 2'd3 || rx_last) && echo_frame
                           && index == HEADER_BYTES[5:0];
      if (take) begin
        position      <= rx_last ? 11'd0 - HEADER_BYTES : position + 11'd1;
        long_frame    <= !rx_last && (long_frame || position == MAX_FRAME - HEADER_BYTES - 11'd1);
        write_address <= position[10:2];
        if (rx_last) begin
          end_position <= position;
          frame_fits   <= !long_frame;
        end
        case (position[1:0])
          2'd0: word_fill        <= {stored_byte, 24'h000000};
          2'd1: word_fill[23:0]  <= {stored_byte, 16'h0000};
          2'd2: word_fill[15:0]  <= {stored_byte, 8'h00};
          2'd3: word_fill[7:0]   <= stored_byte;
        endcase

        if (rx_last)
          udp_left <= '1;
        else if (index == 6'd40)
          udp_left <= (protocol == 8'd17 && !arp_frame && tail[15:11] == 5'd0) ? tail[10:0] : 11'h7FF;
        else if ((index == 6'd41 || index == HEADER_BYTES[5:0]) && udp_left[10:3] != 8'd0)
          udp_left <= udp_left - 11'd1;
      end
    end
  end

  // REQUEST AND ECHO BUFFERS
  // One EBR each, as 512 x 32. Every frame is written into the request buffer and only the
  // payload of an echo request into the echo buffer, so a waiting echo reply keeps its data
  // while the frames behind it are read. The request buffer's read port reset returns zero for
  // words past the request, which keeps a mask off the path from the EBR output into the
  // transport. Neither buffer is read while a frame is written into it, so no read-during-write
  // bypass is built.
  (* ram_style = "block", no_rw_check *) logic [31:0] buffer [512];
  (* ram_style = "block", no_rw_check *) logic [31:0] echo_buffer [512];
  logic read_zero;

  assign read_zero = request_valid && {request_read_address, 2'b00} >= request_length;

  always_ff @(posedge clk_host) begin
    if (write_enable) buffer[write_address] <= word_fill;
  end

  always_ff @(posedge clk_host) begin
    if (read_zero) request_read_data <= '0;
    else           request_read_data <= buffer[request_read_address];
  end

  always_ff @(posedge clk_host) begin
    if (echo_write_enable) echo_buffer[write_address] <= word_fill;
  end

  always_ff @(posedge clk_host) echo_read_data <= echo_buffer[echo_read_address];

  // CHECKS
  // Three cycles after the last byte: field compares, then lengths and the first checksum
  // fold, then the decision. Lengths above 2047 fail the size check first, so the length
  // arithmetic is 11 bits wide.
  logic        mac_ours, mac_broadcast, type_ip, type_arp;
  logic        ip_format, target_ours, protocol_udp, protocol_icmp, port_ours, echo_request;
  logic        arp_format, total_small, udp_small, sum_ok;
  logic [10:0] total_length, udp_length;
  logic [16:0] sum_fold;
  logic [11:0] ip_room, udp_room;
  logic        ip_length_ok, udp_length_ok, ip_fits, udp_fits;
  logic [15:0] frame_echo_checksum;
  logic [10:0] frame_echo_length;

  always_ff @(posedge clk_host) begin
    if (state == CHECK) begin
      mac_ours      <= destination_mac == unit_mac;
      mac_broadcast <= &destination_mac;
      type_ip       <= ether_type == 16'h0800;
      type_arp      <= ether_type == 16'h0806;
      ip_format     <= format[63:56] == 8'h45 && format[13:8] == 6'd0 && format[7:0] == 8'h00;
      arp_format    <= format == 64'h0001_0800_0604_0001;
      target_ours   <= target_ip == unit_ip;
      protocol_udp  <= protocol == 8'd17;
      protocol_icmp <= protocol == 8'd1;
      port_ours     <= ports[15:0] == REQUEST_PORT;
      echo_request  <= ports[31:16] == 16'h0800;
      total_small   <= format[47:43] == 5'd0;
      udp_small     <= tail[31:27] == 5'd0;
      total_length  <= format[42:32];
      udp_length    <= tail[26:16];
      ip_room       <= {1'b0, format[42:32]} - {1'b0, end_position};
      udp_room      <= {1'b0, format[42:32]} - {1'b0, tail[26:16]};
      sum_fold      <= {1'b0, header_sum[15:0]} + {13'd0, header_sum[19:16]};

      // Echo reply checksum for type 8 changed to type 0. This equals the incremental update
      // of RFC 1624, which gives 0xFFFF and not 0x0000 where the reply sums to zero.
      frame_echo_checksum <= ports[15:0] + 16'h0800
                             + 16'(ports[15:12] == 4'hF && (ports[11] || ports[10:0] == 11'h7FF));
    end

    // A good header sums to 0xFFFF in ones' complement. The first fold of a 20-bit sum of ten
    // words is at most 0x1_0009, so it is good exactly when the fold is 0xFFFF.
    // The IP packet fits in the frame when the total length is at most the last position
    // plus 29, and the UDP datagram fits in the IP packet with 20 bytes to spare.
    if (state == CLASSIFY) begin
      sum_ok           <= sum_fold == 17'h0FFFF;
      ip_fits          <= ip_room[11] || (ip_room[10:5] == 6'd0 && ip_room[4:1] != 4'b1111);
      udp_fits         <= !udp_room[11] && (udp_room[10:5] != 6'd0 || (udp_room[4] && udp_room[3:2] != 2'b00));
      ip_length_ok     <= total_length[10:5] != 6'd0 || total_length[4:2] == 3'b111;
      udp_length_ok    <= udp_small && udp_length[10:3] != 8'd0;
      request_length    <= udp_length - 11'd8;
      frame_echo_length <= total_length - 11'd28;
    end
  end

  always_comb begin
    ip_ok          = type_ip && mac_ours && ip_format && target_ours && sum_ok && total_small && ip_length_ok
                     && ip_fits;
    accept_arp     = !discard && frame_fits && type_arp && (mac_ours || mac_broadcast) && arp_format
                     && target_ours;
    accept_echo    = !discard && frame_fits && ip_ok && protocol_icmp && echo_request;
    accept_request = !discard && frame_fits && ip_ok && protocol_udp && udp_length_ok && udp_fits && port_ours;
  end

  // FIELDS OF THE REQUEST
  assign request_source_mac  = source_mac;
  assign request_source_ip   = source_ip;
  assign request_source_port = ports[31:16];

  // STATE
  // A register request holds the receiver until the transport has executed it. An ARP or echo
  // request goes into the slot of its kind, and the receiver reads on. A frame of a kind whose
  // slot is taken stops at its first byte after the header until that reply has left, so an
  // echo payload never overwrites the data of the reply being sent.
  logic slot_taken;
  logic stalled;
  logic stall_next;
  logic payload_next;

  assign slot_taken   = (arp_frame && arp_pending) || (echo_frame && echo_pending);
  assign stalled      = index == HEADER_BYTES[5:0] && slot_taken;
  assign payload_next = take ? !rx_last && index >= HEADER_BYTES[5:0] - 6'd1 : index == HEADER_BYTES[5:0];
  assign stall_next   = payload_next && slot_taken;

  always_comb begin
    state_next = state;
    case (state)
      RECEIVE:  if (take && rx_last) state_next = CHECK;
      CHECK:    state_next = CLASSIFY;
      CLASSIFY: state_next = DECIDE;
      DECIDE:   if (accept_request) state_next = HOLD;
                else state_next = RECEIVE;
      HOLD:     if (request_done) state_next = RECEIVE;
      default:  state_next = RECEIVE;
    endcase
  end

  // A new frame is not started while a host reset is pending, so that frames behind the
  // request that commands it stay in the receive FIFO.
  logic frame_open_next;

  assign frame_open_next = take ? !rx_last : frame_open;

  always_ff @(posedge clk_host) begin
    if (rst_power)  frame_open <= 1'b0;
    else if (take)  frame_open <= !rx_last;
  end

  logic awaiting_reply = 1'b0;   // executed, reply not yet offered

  // A host reset in the middle of a frame leaves its tail in the receive FIFO. The tail is
  // read and dropped after the reset.
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      state          <= RECEIVE;
      rx_ready       <= 1'b0;
      request_valid  <= 1'b0;
      awaiting_reply <= 1'b0;
      arp_pending    <= 1'b0;
      echo_pending   <= 1'b0;
      rx_ignored     <= 1'b0;
      discard        <= frame_open && !rst_power;
    end else begin
      state    <= state_next;
      rx_ready <= state_next == RECEIVE && (frame_open_next || !host_reset_pending) && !stall_next;

      rx_ignored <= state == DECIDE && !(accept_arp || accept_echo || accept_request);
      if (state == DECIDE) begin
        discard       <= 1'b0;
        request_valid <= accept_request;
      end else if (state == HOLD && request_done) begin
        request_valid <= 1'b0;
      end

      if (state == HOLD && request_done) awaiting_reply <= 1'b1;
      else if (reply_valid)              awaiting_reply <= 1'b0;

      if (state == DECIDE && accept_arp) arp_pending <= 1'b1;
      else if (arp_done)                 arp_pending <= 1'b0;

      if (state == DECIDE && accept_echo) echo_pending <= 1'b1;
      else if (echo_done)                 echo_pending <= 1'b0;
    end
  end

  // SLOTS
  always_ff @(posedge clk_host) begin
    if (state == DECIDE && accept_arp) begin
      arp_peer_mac <= source_mac;
      arp_peer_ip  <= source_ip;
    end
    if (state == DECIDE && accept_echo) begin
      echo_peer_mac            <= source_mac;
      echo_peer_ip             <= source_ip;
      echo_identifier_sequence <= tail;
      echo_checksum            <= frame_echo_checksum;
      echo_data_length         <= frame_echo_length;
    end
  end

  // RECEIVE STATE FOR THE TRANSMIT CHOICE
  // Both levels lag the receive state by one cycle, which for a frame that has just become
  // visible is the same as a frame that arrives a cycle later. A frame stopped for a slot is
  // not active, since only the reply in that slot can move it on. The transmitter waits one
  // cycle after that reply before it chooses again, by which time the level has risen.
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      receive_active <= 1'b0;
      reply_due      <= 1'b0;
    end else begin
      receive_active <= (state == RECEIVE && (frame_open ? !stalled : rx_valid && !host_reset_pending))
                        || state == CHECK || state == CLASSIFY || state == DECIDE;
      reply_due      <= (request_valid && !host_reset_pending) || awaiting_reply;
    end
  end

endmodule
