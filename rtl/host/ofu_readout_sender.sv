// Readout sender: packs whole records from the event FIFO into readout packets.
module ofu_readout_sender (
  input  logic          clk_host,
  input  logic          rst_host,
  input  logic          rst_power,
  input  logic          sender_enable,
  input  logic          host_reset_pending,

  // EVENT FIFO
  input  logic [9:0]    event_words_waiting,
  input  logic [8:0]    event_read_pointer,
  output logic [8:0]    event_read_address = '0,
  input  logic [143:0]  event_word,
  output logic          event_release = 1'b0,

  // FRAMER
  (* keep *)
  output logic          packet_ready,
  output logic [6:0]    packet_words,
  output logic [10:0]   packet_bytes,
  input  logic          readout_open,
  input  logic          word_take,

  // STATUS
  output logic          sender_busy    = 1'b0,
  output logic [31:0]   packet_counter = '0,
  output logic          packet_sent    = 1'b0,
  output logic          record_sent    = 1'b0
);

  localparam logic [6:0] MAX_WORDS = 7'd81;

  typedef enum logic [3:0] {
    IDLE         = 4'd0,
    SCAN_ADDRESS = 4'd1,
    SCAN_WAIT    = 4'd2,
    SCAN_HOLD    = 4'd3,
    SCAN_DATA    = 4'd4,
    SIZE         = 4'd5,
    READY        = 4'd6,
    SEND         = 4'd7,
    SETTLE       = 4'd8
  } state_t;

  state_t state = IDLE;

  logic [6:0] room;           // words still free in the packet
  logic [8:0] first_address;
  logic [3:0] record_type;
  logic       event_record;

  // The type is registered straight from the EBR output, which sits away from this logic, and
  // then once more beside it, so it belongs to the address of three cycles before.
  logic [3:0] record_type_early;

  always_ff @(posedge clk_host) begin
    record_type_early <= event_word[143:140];
    record_type       <= record_type_early;
  end

  assign event_record = record_type == 4'd1;

  // SCAN
  // The packet size must be in the headers before the first record goes out, so the records
  // are walked header by header ahead of the read pointer, four cycles each.
  logic [3:0] record_words;
  logic       record_fits;
  logic       record_fills;

  assign record_words = event_record ? 4'd11 : 4'd1;
  assign record_fits  = event_record ? room[6:4] != 3'd0 || room[3:0] >= 4'd11 : room != 7'd0;
  assign record_fills = room == 7'(record_words);

  // OFFER
  // A packet whose preparation saw sender_enable low is offered only while the sender stays
  // disabled. At a re-enable it is given up and prepared again from its first record.
  logic packet_offered = 1'b0;
  logic enable_dropped = 1'b0;   // sender_enable low since this packet's scan began
  logic give_up;

  assign give_up = host_reset_pending || (enable_dropped && sender_enable);

  // The accept is a kept net over readout_open, the offer and the READY decode, so that it is
  // not merged into the logic of its loads.
  (* keep *) logic offer_open;
  (* keep *) logic in_ready;
  (* keep *) logic packet_take;       // the framer accepts the offered packet

  assign offer_open  = packet_offered && !(enable_dropped && sender_enable);
  assign in_ready    = state == READY;
  assign packet_take = in_ready && readout_open && offer_open && !host_reset_pending;

  // The framer starts a frame on packet_ready, so the offer has kept copies beside the framer.
  logic packet_offered_framer = 1'b0;
  logic enable_dropped_framer = 1'b0;
  logic packet_offered_next;
  logic enable_dropped_next;

  assign packet_ready = packet_offered_framer && !(enable_dropped_framer && sender_enable);

  always_comb begin
    enable_dropped_next = enable_dropped;
    if (rst_host || state == IDLE || state == SEND || state == SETTLE) enable_dropped_next = 1'b0;
    else if (!sender_enable)                                           enable_dropped_next = 1'b1;

    packet_offered_next = packet_offered;
    if (rst_host)                                  packet_offered_next = 1'b0;
    else if (state == SIZE)                        packet_offered_next = packet_words != 7'd0;
    else if (packet_take || (in_ready && give_up)) packet_offered_next = 1'b0;
  end

  (* keep *) always_ff @(posedge clk_host) begin
    packet_offered        <= packet_offered_next;
    enable_dropped        <= enable_dropped_next;
    packet_offered_framer <= packet_offered_next;
    enable_dropped_framer <= enable_dropped_next;
  end

  // SEND
  logic [6:0] words_left;
  logic [3:0] record_left;
  logic [1:0] settle_count;

  always_ff @(posedge clk_host) begin
    if (rst_power) packet_counter <= '0;
    else if (!rst_host && packet_take) packet_counter <= packet_counter + 32'd1;
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      state          <= IDLE;
      event_release  <= 1'b0;
      sender_busy    <= 1'b0;
      packet_sent    <= 1'b0;
      record_sent    <= 1'b0;
    end else begin
      event_release <= 1'b0;
      packet_sent   <= 1'b0;
      record_sent   <= 1'b0;

      case (state)
        IDLE:
          if (sender_enable && !host_reset_pending && event_words_waiting != 10'd0) begin
            room               <= event_words_waiting > 10'(MAX_WORDS) ? MAX_WORDS : event_words_waiting[6:0];
            event_read_address <= event_read_pointer;
            first_address      <= event_read_pointer;
            packet_words       <= '0;
            sender_busy        <= 1'b1;
            state              <= SCAN_ADDRESS;
          end

        SCAN_ADDRESS:
          state <= SCAN_WAIT;

        SCAN_WAIT:
          state <= SCAN_HOLD;

        SCAN_HOLD:
          state <= SCAN_DATA;

        SCAN_DATA:
          if (record_fits) begin
            room               <= room - 7'(record_words);
            packet_words       <= packet_words + 7'(record_words);
            event_read_address <= event_read_address + 9'(record_words);
            if (record_fills) state <= SIZE;
            else              state <= SCAN_ADDRESS;
          end else begin
            state <= SIZE;
          end

        // Nothing fits only if the FIFO view is wrong, and then the scan starts again.
        SIZE: begin
          event_read_address <= first_address;
          packet_bytes       <= {packet_words, 4'd0} + {3'd0, packet_words, 1'b0};
          sender_busy        <= packet_words != 7'd0;
          if (packet_words != 7'd0) state <= READY;
          else                      state <= IDLE;
        end

        // A packet that has not started yet is given up when a host reset is pending, so the
        // reset never waits for it, and when the sender is enabled again after a clear. Its
        // records stay in the FIFO.
        READY:
          if (packet_take) begin
            words_left  <= packet_words;
            record_left <= '0;
            state       <= SEND;
          end else if (give_up) begin
            sender_busy <= 1'b0;
            state       <= IDLE;
          end

        SEND:
          if (word_take) begin
            event_release      <= 1'b1;
            event_read_address <= event_read_address + 9'd1;
            words_left         <= words_left - 7'd1;
            if (record_left == 4'd0) begin
              record_left <= event_record ? 4'd10 : 4'd0;
              record_sent <= !event_record;
            end else begin
              record_left <= record_left - 4'd1;
              record_sent <= record_left == 4'd1;
            end
            if (words_left == 7'd1) begin
              packet_sent  <= 1'b1;
              settle_count <= '0;
              state        <= SETTLE;
            end
          end

        // The FIFO view of the read pointer and of the waiting words lags the releases. The next
        // scan waits until the pointer has caught up and then two more cycles for the count.
        SETTLE:
          if (event_read_pointer == event_read_address) begin
            settle_count <= settle_count + 2'd1;
            if (settle_count == 2'd2) begin
              sender_busy <= 1'b0;
              state       <= IDLE;
            end
          end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
