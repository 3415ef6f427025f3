// Transmit framer of the host network layer: register replies, ARP and echo replies and readout packets to the MAC.
module ofu_net_transmit (
  input  logic          clk_host,
  input  logic          rst_host,
  input  logic [47:0]   unit_mac,
  input  logic [31:0]   unit_ip,
  input  logic          host_reset_pending,

  // MAC
  output logic          tx_valid = 1'b0,
  output logic [7:0]    tx_data,
  output logic          tx_last,
  input  logic          tx_ready,
  input  logic          tx_idle,

  // TRANSPORT REPLY
  input  logic          reply_valid,
  input  logic [8:0]    reply_words,
  input  logic [47:0]   reply_mac,
  input  logic [31:0]   reply_ip,
  input  logic [15:0]   reply_port,
  output logic [8:0]    reply_read_address = '0,
  input  logic [31:0]   reply_read_data,
  output logic          reply_sent = 1'b0,

  // LOCAL REPLIES
  input  logic          arp_pending,
  input  logic [47:0]   arp_peer_mac,
  input  logic [31:0]   arp_peer_ip,
  output logic          arp_done,
  input  logic          echo_pending,
  input  logic [47:0]   echo_peer_mac,
  input  logic [31:0]   echo_peer_ip,
  input  logic [31:0]   echo_identifier_sequence,
  input  logic [15:0]   echo_checksum,
  input  logic [10:0]   echo_data_length,
  input  logic [31:0]   echo_read_data,     // from the echo buffer at reply_read_address
  output logic          echo_done,

  // RECEIVE STATE
  input  logic          receive_active,
  input  logic          reply_due,

  // READOUT PACKETS
  input  logic          packet_ready,
  (* keep *)
  output logic          readout_open,       // a ready packet is accepted on this cycle
  input  logic [6:0]    packet_words,
  input  logic [10:0]   packet_bytes,       // record bytes, 18 per word
  input  logic [31:0]   packet_counter,
  input  logic [47:0]   destination_mac,
  input  logic [31:0]   destination_ip,
  input  logic [15:0]   destination_port,
  input  logic [15:0]   source_port,
  output logic          word_take = 1'b0,
  input  logic [143:0]  event_word,

  // STATUS AND EVENTS
  output logic          framer_idle,
  output logic          tx_frame   = 1'b0,
  output logic          arp_reply  = 1'b0,
  output logic          icmp_reply = 1'b0
);

  localparam logic [15:0] REQUEST_PORT    = 16'd50001;
  localparam int          PREPARE_CYCLES  = 6;

  typedef enum logic [1:0] {
    REPLY   = 2'd0,
    ARP     = 2'd1,
    ECHO    = 2'd2,
    READOUT = 2'd3
  } kind_t;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    PREPARE = 3'd1,
    SEND    = 3'd2,
    DRAIN   = 3'd3,
    SETTLE  = 3'd4
  } state_t;

  state_t state = IDLE;
  state_t state_next;
  logic   idle = 1'b1;            // state == IDLE
  kind_t  kind;
  logic   reply_started = 1'b0;   // held until the transport drops reply_valid
  logic   emit;
  logic   rotate;
  logic   frame_taken;

  // SOURCE CHOICE
  // A register reply goes first, then the local replies, and a readout packet last. A local
  // reply or a readout packet does not start while the receiver reads or checks a frame or a
  // register request is being executed, so that a register request read behind ARP and echo
  // requests is answered first. A readout packet that has been ready for 8,192 cycles no
  // longer waits for the receiver, so a stream of requests cannot hold it back for ever. The
  // choice, request_waiting and start are kept nets, so that start is formed in few LUT levels
  // from flops and is not merged into the logic of its loads.
  localparam int READOUT_PATIENCE_BITS = 13;

  logic [READOUT_PATIENCE_BITS-1:0] readout_wait = '0;
  logic readout_owed = 1'b0;
  logic local_open;
  logic readout_clear;

  (* keep *) kind_t chosen;
  (* keep *) logic  request_waiting;   // a reply, or a local reply that may start
  (* keep *) logic  start;

  always_comb begin
    if (reply_valid && !reply_started) chosen = REPLY;
    else if (arp_pending)              chosen = ARP;
    else if (echo_pending)             chosen = ECHO;
    else                               chosen = READOUT;
  end

  assign local_open      = !receive_active && !reply_due;
  assign readout_clear   = !reply_due && (!receive_active || readout_owed);
  assign request_waiting = (reply_valid && !reply_started) || ((arp_pending || echo_pending) && local_open);
  assign start           = idle && (request_waiting || (!arp_pending && !echo_pending && packet_ready &&
                                                        !host_reset_pending && readout_clear));

  always_ff @(posedge clk_host) begin
    if (rst_host || (start && chosen == READOUT)) begin
      readout_wait <= '0;
      readout_owed <= 1'b0;
    end else if (packet_ready && !readout_owed) begin
      readout_wait <= readout_wait + 1'b1;
      readout_owed <= &readout_wait;
    end
  end

  // The readout sender forms its accept away from the framer, from readout_open and its own
  // flops. readout_open is taken from kept copies of the idle flag and of reply_started, which
  // the placer can put beside the sender.
  logic idle_accept          = 1'b1;
  logic reply_started_accept = 1'b0;

  assign readout_open = idle_accept && !(reply_valid && !reply_started_accept) && !arp_pending &&
                        !echo_pending && readout_clear;

  // HEADER BYTE TABLE
  // For every kind and header byte the table gives the field that supplies the byte, as a
  // one-hot select, or a constant. A field rotates by one byte each time it supplies one, so
  // the ARP reply can send the addresses twice.
  localparam int PEER_MAC       = 0;
  localparam int FRAME_MAC      = 1;
  localparam int FRAME_IP       = 2;
  localparam int PEER_IP        = 3;
  localparam int LOCAL_PORT     = 4;
  localparam int PEER_PORT      = 5;
  localparam int TRAILER        = 6;
  localparam int TOTAL_HIGH     = 7;
  localparam int TOTAL_LOW      = 8;
  localparam int CHECKSUM_HIGH  = 9;
  localparam int CHECKSUM_LOW   = 10;
  localparam int UDP_HIGH       = 11;
  localparam int UDP_LOW        = 12;
  localparam int WORDS          = 13;
  localparam int FIELDS         = 14;

  typedef logic [FIELDS+7:0] source_t;   // field select above a constant byte

  function automatic source_t ip_source(input kind_t k, input int i);
    source_t source;
    source = '0;
    if      (i < 6)                         source[8 + PEER_MAC]  = 1'b1;
    else if (i < 12)                        source[8 + FRAME_MAC] = 1'b1;
    else if (i >= 26 && i < 30)             source[8 + FRAME_IP]  = 1'b1;
    else if (i >= 30 && i < 34)             source[8 + PEER_IP]   = 1'b1;
    else if (i >= 38 && i < 42 && k == ECHO) source[8 + TRAILER]   = 1'b1;
    else if (i >= 46)                       source[8 + TRAILER]   = 1'b1;
    else begin
      case (i)
        12:     source[7:0] = 8'h08;
        14:     source[7:0] = 8'h45;
        16:     source[8 + TOTAL_HIGH]    = 1'b1;
        17:     source[8 + TOTAL_LOW]     = 1'b1;
        20:     source[7:0] = 8'h40;
        22:     source[7:0] = 8'd64;
        23:     source[7:0] = k == ECHO ? 8'd1 : 8'd17;
        24:     source[8 + CHECKSUM_HIGH] = 1'b1;
        25:     source[8 + CHECKSUM_LOW]  = 1'b1;
        34, 35: source[8 + LOCAL_PORT]    = 1'b1;
        36, 37: source[8 + PEER_PORT]     = 1'b1;
        38:     source[8 + UDP_HIGH]      = 1'b1;
        39:     source[8 + UDP_LOW]       = 1'b1;
        42:     source[7:0] = 8'h01;
        43:     source[7:0] = 8'h02;
        45:     source[8 + WORDS]         = 1'b1;
        default: ;
      endcase
    end
    return source;
  endfunction

  function automatic source_t arp_source(input int i);
    source_t source;
    source = '0;
    if      (i < 6)             source[8 + PEER_MAC]  = 1'b1;
    else if (i < 12)            source[8 + FRAME_MAC] = 1'b1;
    else if (i >= 22 && i < 28) source[8 + FRAME_MAC] = 1'b1;
    else if (i >= 28 && i < 32) source[8 + FRAME_IP]  = 1'b1;
    else if (i >= 32 && i < 38) source[8 + PEER_MAC]  = 1'b1;
    else if (i >= 38 && i < 42) source[8 + PEER_IP]   = 1'b1;
    else begin
      case (i)
        12, 16: source[7:0] = 8'h08;
        13, 18: source[7:0] = 8'h06;
        15:     source[7:0] = 8'h01;
        19:     source[7:0] = 8'h04;
        21:     source[7:0] = 8'h02;
        default: ;
      endcase
    end
    return source;
  endfunction

  localparam int SOURCE_BITS = FIELDS + 8;

  function automatic logic [256*SOURCE_BITS-1:0] source_table();
    logic [256*SOURCE_BITS-1:0] table_value;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 64; i++)
        table_value[(64 * k + i) * SOURCE_BITS +: SOURCE_BITS] =
          kind_t'(k) == ARP ? arp_source(i) : ip_source(kind_t'(k), i);
    return table_value;
  endfunction

  localparam logic [256*SOURCE_BITS-1:0] SOURCE_TABLE = source_table();

  logic [FIELDS-1:0] select;
  logic [7:0]        constant;

  // FRAME DESCRIPTION
  // Taken on the start cycle, so the unit addresses and the destination settings of one
  // frame never change under it.
  logic [47:0] frame_mac, peer_mac;
  logic [31:0] frame_ip, peer_ip;
  logic [15:0] local_port, peer_port;  // or the echo type and code, and its checksum
  logic [10:0] payload_bytes;          // from the word source
  logic [31:0] trailer;                // echo identifier and sequence, or the packet counter
  logic [6:0]  readout_words;

  // The load is under idle and the rotation under its complement, so start enables the
  // registers but does not select their next value.
  always_ff @(posedge clk_host) begin
    if (idle) begin
      if (start) begin
        kind      <= chosen;
        frame_mac <= unit_mac;
        frame_ip  <= unit_ip;
        case (chosen)
          REPLY: begin
            peer_mac      <= reply_mac;
            peer_ip       <= reply_ip;
            local_port    <= REQUEST_PORT;
            peer_port     <= reply_port;
            payload_bytes <= {reply_words, 2'b00};
          end
          ARP: begin
            peer_mac      <= arp_peer_mac;
            peer_ip       <= arp_peer_ip;
            payload_bytes <= '0;
          end
          ECHO: begin
            peer_mac      <= echo_peer_mac;
            peer_ip       <= echo_peer_ip;
            local_port    <= 16'h0000;
            peer_port     <= echo_checksum;
            payload_bytes <= echo_data_length;
            trailer       <= echo_identifier_sequence;
          end
          READOUT: begin
            peer_mac      <= destination_mac;
            peer_ip       <= destination_ip;
            local_port    <= source_port;
            peer_port     <= destination_port;
            payload_bytes <= packet_bytes;
            trailer       <= packet_counter;
            readout_words <= packet_words;
          end
        endcase
      end
    end else if (rotate) begin
      if (select[PEER_MAC])   peer_mac   <= {peer_mac[39:0], peer_mac[47:40]};
      if (select[FRAME_MAC])  frame_mac  <= {frame_mac[39:0], frame_mac[47:40]};
      if (select[FRAME_IP])   frame_ip   <= {frame_ip[23:0], frame_ip[31:24]};
      if (select[PEER_IP])    peer_ip    <= {peer_ip[23:0], peer_ip[31:24]};
      if (select[LOCAL_PORT]) local_port <= {local_port[7:0], local_port[15:8]};
      if (select[PEER_PORT])  peer_port  <= {peer_port[7:0], peer_port[15:8]};
      if (select[TRAILER])    trailer    <= {trailer[23:0], trailer[31:24]};
    end
  end

  // LENGTHS AND IPV4 HEADER CHECKSUM
  // A free-running pipeline on the description, settled by the end of PREPARE. The checksum
  // goes out in bytes 24 and 25, before the addresses that it sums start to rotate.
  logic [10:0] udp_length, total_length;
  logic [16:0] source_sum, peer_sum, fixed_sum;
  logic [17:0] address_sum;
  logic [18:0] header_sum;
  logic [16:0] header_fold;
  logic [15:0] header_checksum;
  logic [7:0]  protocol;

  assign protocol = kind == ECHO ? 8'd1 : 8'd17;

  // The fixed words are 0x4500, 0x4000 and the TTL with the protocol. A fold of the 19-bit
  // sum that carries leaves at most 6 in its low bits, so the second fold is a 3-bit increment.
  always_ff @(posedge clk_host) begin
    udp_length      <= payload_bytes + (kind == READOUT ? 11'd16 : 11'd8);
    total_length    <= payload_bytes + (kind == READOUT ? 11'd36 : 11'd28);
    source_sum      <= {1'b0, frame_ip[31:16]} + {1'b0, frame_ip[15:0]};
    peer_sum        <= {1'b0, peer_ip[31:16]} + {1'b0, peer_ip[15:0]};
    fixed_sum       <= {6'd0, total_length} + {1'b0, 8'hC5, protocol};
    address_sum     <= {1'b0, source_sum} + {1'b0, peer_sum};
    header_sum      <= {1'b0, address_sum} + {2'b00, fixed_sum};
    header_fold     <= {1'b0, header_sum[15:0]} + {14'd0, header_sum[18:16]};
    header_checksum <= ~(header_fold[16] ? {13'd0, header_fold[2:0] + 3'd1} : header_fold[15:0]);
  end

  // PAYLOAD WORDS
  // Every word source is an EBR output, which leaves little of the cycle, so it is registered
  // before any logic. A word address therefore runs two cycles ahead of its registered word.
  logic [31:0]  reply_word, echo_word;
  logic [143:0] event_staged;

  always_ff @(posedge clk_host) begin
    reply_word   <= reply_read_data;
    echo_word    <= echo_read_data;
    event_staged <= event_word;
  end

  // BYTE GENERATOR
  // It makes one byte on every cycle that the output stage can take one, with no gap inside a
  // frame. A payload word is taken from its register when its first byte is due, and the
  // source then has at least four cycles to present the next one.
  logic [5:0]   next_index;
  logic [7:0]   header_byte;
  logic [143:0] payload_shift;
  logic [10:0]  frame_left;
  logic [4:0]   word_left;      // bytes after the current one in its word
  logic [2:0]   prepare_count;
  logic         in_header;
  logic         header_last;
  logic         word_last;
  logic         final_byte;
  logic         load_word;
  logic [7:0]   byte_out;
  logic         generator_ready;

  logic [FIELDS-1:0][7:0] field_byte;

  assign field_byte[PEER_MAC]      = peer_mac[47:40];
  assign field_byte[FRAME_MAC]     = frame_mac[47:40];
  assign field_byte[FRAME_IP]      = frame_ip[31:24];
  assign field_byte[PEER_IP]       = peer_ip[31:24];
  assign field_byte[LOCAL_PORT]    = local_port[15:8];
  assign field_byte[PEER_PORT]     = peer_port[15:8];
  assign field_byte[TRAILER]       = trailer[31:24];
  assign field_byte[TOTAL_HIGH]    = {5'd0, total_length[10:8]};
  assign field_byte[TOTAL_LOW]     = total_length[7:0];
  assign field_byte[CHECKSUM_HIGH] = header_checksum[15:8];
  assign field_byte[CHECKSUM_LOW]  = header_checksum[7:0];
  assign field_byte[UDP_HIGH]      = {5'd0, udp_length[10:8]};
  assign field_byte[UDP_LOW]       = udp_length[7:0];
  assign field_byte[WORDS]         = {1'b0, readout_words};

  always_comb begin
    header_byte = constant;
    for (int f = 0; f < FIELDS; f++) header_byte = header_byte | (select[f] ? field_byte[f] : 8'h00);
  end

  assign emit      = state == SEND && generator_ready;
  assign rotate    = emit && in_header;
  assign byte_out  = in_header ? header_byte : payload_shift[143:136];
  assign load_word = emit && !final_byte && (in_header ? header_last : word_last);

  // The readout sender sits at the event FIFO, across the die from the framer, so it is told of
  // a taken word a cycle late. Its next word is due 18 bytes later.
  always_ff @(posedge clk_host) word_take <= !rst_host && load_word && kind == READOUT;

  // The payload register sits at the event FIFO, away from the framer's control, so its load
  // and shift conditions come from flops of their own, decoded a cycle ahead with the kind of
  // the frame. A load is due when !final_byte && (in_header ? header_last : word_last).
  logic load_reply_due;
  logic load_echo_due;
  logic load_event_due;
  logic advance_now = 1'b0;   // equal to emit when a load or a shift is due
  logic clear_low_now = 1'b0; // equal to advance_now && (load_reply_due || load_echo_due)

  logic final_next;
  logic in_header_next;
  logic header_last_next;
  logic word_last_next;
  logic prepare_last;

  assign prepare_last = state == PREPARE && prepare_count == 3'(PREPARE_CYCLES - 1);

  always_comb begin
    final_next       = final_byte;
    in_header_next   = in_header;
    header_last_next = header_last;
    word_last_next   = word_last;

    if (prepare_last) begin
      in_header_next   = 1'b1;
      header_last_next = 1'b0;
      final_next       = 1'b0;
    end else if (emit) begin
      final_next = frame_left == 11'd2;
      if (in_header) begin
        header_last_next = next_index == (kind == READOUT ? 6'd49 : 6'd41);
        in_header_next   = !header_last;
      end
      if (load_word)       word_last_next = 1'b0;
      else if (!in_header) word_last_next = word_left == 5'd1;
    end
  end

  always_ff @(posedge clk_host) begin
    if (prepare_last) begin
      {select, constant} <= SOURCE_TABLE[{kind, 6'd0} * SOURCE_BITS +: SOURCE_BITS];
      next_index <= 6'd1;
      frame_left <= payload_bytes + (kind == READOUT ? 11'd50 : 11'd42);
    end else if (emit) begin
      frame_left <= frame_left - 11'd1;
      if (in_header) begin
        {select, constant} <= SOURCE_TABLE[{kind, next_index} * SOURCE_BITS +: SOURCE_BITS];
        next_index <= next_index + 6'd1;
      end
      if (load_word)       word_left <= kind == READOUT ? 5'd17 : 5'd3;
      else if (!in_header) word_left <= word_left - 5'd1;
    end

    final_byte  <= final_next;
    in_header   <= in_header_next;
    header_last <= header_last_next;
    word_last   <= word_last_next;
  end

  logic load_next;
  logic advance_next;   // a load or a shift is due on the next emit

  assign load_next    = !final_next && (in_header_next ? header_last_next : word_last_next);
  assign advance_next = load_next || !in_header_next;

  kind_t kind_ahead;

  always_comb begin
    if (idle && start) kind_ahead = chosen;
    else               kind_ahead = kind;
  end

  (* keep *) always_ff @(posedge clk_host) begin
    load_reply_due <= load_next && kind_ahead == REPLY;
    load_echo_due  <= load_next && kind_ahead == ECHO;
    load_event_due <= load_next && kind_ahead != REPLY && kind_ahead != ECHO;
  end

  // A reply or echo word clears the low 112 bits through their synchronous reset, which comes
  // straight from the kept flop clear_low_now, so no LUT sits between the framer's flops and the
  // reset of the register at the event FIFO.
  always_ff @(posedge clk_host) begin
    if (advance_now) begin
      if (load_reply_due)      payload_shift[143:112] <= reply_word;
      else if (load_echo_due)  payload_shift[143:112] <= echo_word;
      else if (load_event_due) payload_shift[143:112] <= event_staged[143:112];
      else                     payload_shift[143:112] <= payload_shift[135:104];
    end

    if (clear_low_now)         payload_shift[111:0] <= '0;
    else if (advance_now) begin
      if (load_event_due)      payload_shift[111:0] <= event_staged[111:0];
      else                     payload_shift[111:0] <= {payload_shift[103:0], 8'h00};
    end
  end

  // Word address of the register reply, and of the echo data in the request buffer
  always_ff @(posedge clk_host) begin
    if (start)          reply_read_address <= '0;
    else if (load_word) reply_read_address <= reply_read_address + 9'd1;
  end

  // OUTPUT STAGE
  // A skid register keeps tx_ready off the generator, which sees only a registered ready.
  logic       skid_valid = 1'b0;
  logic [7:0] skid_data;
  logic       skid_last;

  assign generator_ready = !skid_valid;
  assign frame_taken     = tx_valid && tx_ready && tx_last;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      tx_valid <= 1'b0;
    end else if (!tx_valid || tx_ready) begin
      if (skid_valid) begin
        tx_valid <= 1'b1;
        tx_data  <= skid_data;
        tx_last  <= skid_last;
      end else begin
        tx_valid <= emit;
        tx_data  <= byte_out;
        tx_last  <= final_byte;
      end
    end else if (emit) begin
      skid_data <= byte_out;
      skid_last <= final_byte;
    end
  end

  // The payload register sits at the event FIFO, so its advance is one kept flop, decoded a cycle
  // ahead from the next skid flag, the next SEND state and the next advance condition. The flop
  // is equal to emit && (a load or a shift is due) on every cycle, and its net crosses the die
  // from a flop to the register's enable through no more than one LUT.
  logic skid_next;
  logic send_next;

  always_comb begin
    if (rst_host)                  skid_next = 1'b0;
    else if (!tx_valid || tx_ready) skid_next = 1'b0;
    else if (emit)                 skid_next = 1'b1;
    else                           skid_next = skid_valid;
    send_next = !rst_host && (prepare_last || (state == SEND && !(emit && final_byte)));
  end

  (* keep *) always_ff @(posedge clk_host) begin
    skid_valid    <= skid_next;
    advance_now   <= send_next && !skid_next && advance_next;
    clear_low_now <= send_next && !skid_next && advance_next && load_next
                     && (kind_ahead == REPLY || kind_ahead == ECHO);
  end

  // STATE
  assign arp_done    = state == DRAIN && frame_taken && kind == ARP;
  assign echo_done   = state == DRAIN && frame_taken && kind == ECHO;
  assign framer_idle = idle;

  // The next state of a busy framer is a kept net that does not depend on start, so start
  // reaches the state and idle flops through one LUT.
  (* keep *) state_t busy_next;
  (* keep *) logic   busy_ends;   // busy_next == IDLE

  always_comb begin
    busy_next = state;
    case (state)
      PREPARE:
        if (prepare_count == 3'(PREPARE_CYCLES - 1)) busy_next = SEND;
      SEND:
        if (emit && final_byte) busy_next = DRAIN;

      // The reply counts as sent once the MAC has also sent its FCS and gap. A local reply
      // settles for one cycle, in which the receiver's levels catch up with its freed slot.
      DRAIN:
        if (frame_taken && kind == READOUT) busy_next = IDLE;
        else if (frame_taken)               busy_next = SETTLE;
      SETTLE:
        if (tx_idle || kind != REPLY) busy_next = IDLE;
      default:
        busy_next = IDLE;
    endcase
  end

  assign busy_ends = busy_next == IDLE;

  always_comb begin
    if (rst_host)           state_next = IDLE;
    else if (idle && start) state_next = PREPARE;
    else if (idle)          state_next = IDLE;
    else                    state_next = busy_next;
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      reply_sent <= 1'b0;
      tx_frame   <= 1'b0;
      arp_reply  <= 1'b0;
      icmp_reply <= 1'b0;
    end else begin
      reply_sent <= state == SETTLE && tx_idle && kind == REPLY;
      tx_frame   <= state == DRAIN && frame_taken;
      arp_reply  <= state == DRAIN && frame_taken && kind == ARP;
      icmp_reply <= state == DRAIN && frame_taken && kind == ECHO;
    end

    if (!rst_host && state == IDLE)         prepare_count <= '0;
    else if (!rst_host && state == PREPARE) prepare_count <= prepare_count + 3'd1;
  end

  // Idle flag, reply_started and their copies for the accept
  // A waiting reply is always the choice of an idle framer, so reply_started is set from idle
  // and not from start.
  logic idle_next;
  logic reply_started_next;

  assign idle_next          = rst_host || (idle ? !start : busy_ends);
  assign reply_started_next = !rst_host && reply_valid && (reply_started || idle);

  (* keep *) always_ff @(posedge clk_host) begin
    state                <= state_next;
    idle                 <= idle_next;
    idle_accept          <= idle_next;
    reply_started        <= reply_started_next;
    reply_started_accept <= reply_started_next;
  end

endmodule
