// Host network layer: receive checks and request buffer, transmit framer and readout sender.
module ofu_host_net (
  input  logic          clk_host,
  input  logic          rst_host,
  input  logic          rst_power,

  // UNIT ADDRESSES AND HOST RESET
  input  logic [47:0]   unit_mac,
  input  logic [31:0]   unit_ip,
  input  logic          host_reset_pending,
  output logic          transmit_idle = 1'b0,

  // RECEIVE FIFO
  input  logic          rx_valid,
  input  logic [7:0]    rx_data,
  input  logic          rx_last,
  output logic          rx_ready,

  // MAC TRANSMIT
  output logic          tx_valid,
  output logic [7:0]    tx_data,
  output logic          tx_last,
  input  logic          tx_ready,
  input  logic          tx_idle,

  // TRANSPORT REQUEST
  output logic          request_valid,
  output logic [10:0]   request_length,
  output logic [47:0]   request_source_mac,
  output logic [31:0]   request_source_ip,
  output logic [15:0]   request_source_port,
  input  logic [8:0]    request_read_address,
  output logic [31:0]   request_read_data,
  input  logic          request_done,

  // TRANSPORT REPLY
  input  logic          reply_valid,
  input  logic [8:0]    reply_words,
  input  logic [47:0]   reply_mac,
  input  logic [31:0]   reply_ip,
  input  logic [15:0]   reply_port,
  output logic [8:0]    reply_read_address,
  input  logic [31:0]   reply_read_data,
  output logic          reply_sent,

  // EVENT FIFO
  input  logic [9:0]    event_words_waiting,
  input  logic [8:0]    event_read_pointer,
  output logic [8:0]    event_read_address,
  input  logic [143:0]  event_word,
  output logic          event_release,

  // SENDER SETTINGS AND STATUS
  input  logic          sender_enable,
  input  logic [47:0]   destination_mac,
  input  logic [31:0]   destination_ip,
  input  logic [15:0]   destination_port,
  input  logic [15:0]   source_port,
  output logic          sender_busy,
  output logic [31:0]   packet_counter,
  output logic          packet_sent,
  output logic          record_sent,

  // EVENTS
  output logic          rx_ignored,
  output logic          tx_frame,
  output logic          arp_reply,
  output logic          icmp_reply
);

  logic         arp_pending, arp_done, echo_pending, echo_done;
  logic [47:0]  arp_peer_mac, echo_peer_mac;
  logic [31:0]  arp_peer_ip, echo_peer_ip;
  logic [31:0]  echo_identifier_sequence;
  logic [15:0]  echo_checksum;
  logic [10:0]  echo_data_length;
  logic [31:0]  echo_read_data;
  logic         receive_active, reply_due;
  logic         packet_ready, readout_open, word_take;
  logic [6:0]   packet_words;
  logic [10:0]  packet_bytes;
  logic         framer_idle;

  // RECEIVE
  ofu_net_receive u_receive (
    .clk_host                 (clk_host),
    .rst_host                 (rst_host),
    .rst_power                (rst_power),
    .unit_mac                 (unit_mac),
    .unit_ip                  (unit_ip),
    .host_reset_pending       (host_reset_pending),
    .rx_valid                 (rx_valid),
    .rx_data                  (rx_data),
    .rx_last                  (rx_last),
    .rx_ready                 (rx_ready),
    .request_valid            (request_valid),
    .request_length           (request_length),
    .request_source_mac       (request_source_mac),
    .request_source_ip        (request_source_ip),
    .request_source_port      (request_source_port),
    .request_read_address     (request_read_address),
    .request_read_data        (request_read_data),
    .request_done             (request_done),
    .reply_valid              (reply_valid),
    .arp_pending              (arp_pending),
    .arp_peer_mac             (arp_peer_mac),
    .arp_peer_ip              (arp_peer_ip),
    .arp_done                 (arp_done),
    .echo_pending             (echo_pending),
    .echo_peer_mac            (echo_peer_mac),
    .echo_peer_ip             (echo_peer_ip),
    .echo_identifier_sequence (echo_identifier_sequence),
    .echo_checksum            (echo_checksum),
    .echo_data_length         (echo_data_length),
    .echo_read_address        (reply_read_address),
    .echo_read_data           (echo_read_data),
    .echo_done                (echo_done),
    .receive_active           (receive_active),
    .reply_due                (reply_due),
    .rx_ignored               (rx_ignored)
  );

  // TRANSMIT
  // ARP and echo replies go to the source addresses held in their slots on the receive side,
  // and the echo data is read from the echo buffer with the reply word address.
  ofu_net_transmit u_transmit (
    .clk_host                 (clk_host),
    .rst_host                 (rst_host),
    .unit_mac                 (unit_mac),
    .unit_ip                  (unit_ip),
    .host_reset_pending       (host_reset_pending),
    .tx_valid                 (tx_valid),
    .tx_data                  (tx_data),
    .tx_last                  (tx_last),
    .tx_ready                 (tx_ready),
    .tx_idle                  (tx_idle),
    .reply_valid              (reply_valid),
    .reply_words              (reply_words),
    .reply_mac                (reply_mac),
    .reply_ip                 (reply_ip),
    .reply_port               (reply_port),
    .reply_read_address       (reply_read_address),
    .reply_read_data          (reply_read_data),
    .reply_sent               (reply_sent),
    .arp_pending              (arp_pending),
    .arp_peer_mac             (arp_peer_mac),
    .arp_peer_ip              (arp_peer_ip),
    .arp_done                 (arp_done),
    .echo_pending             (echo_pending),
    .echo_peer_mac            (echo_peer_mac),
    .echo_peer_ip             (echo_peer_ip),
    .echo_identifier_sequence (echo_identifier_sequence),
    .echo_checksum            (echo_checksum),
    .echo_data_length         (echo_data_length),
    .echo_read_data           (echo_read_data),
    .echo_done                (echo_done),
    .receive_active           (receive_active),
    .reply_due                (reply_due),
    .packet_ready             (packet_ready),
    .readout_open             (readout_open),
    .packet_words             (packet_words),
    .packet_bytes             (packet_bytes),
    .packet_counter           (packet_counter),
    .destination_mac          (destination_mac),
    .destination_ip           (destination_ip),
    .destination_port         (destination_port),
    .source_port              (source_port),
    .word_take                (word_take),
    .event_word               (event_word),
    .framer_idle              (framer_idle),
    .tx_frame                 (tx_frame),
    .arp_reply                (arp_reply),
    .icmp_reply               (icmp_reply)
  );

  // READOUT SENDER
  ofu_readout_sender u_sender (
    .clk_host            (clk_host),
    .rst_host            (rst_host),
    .rst_power           (rst_power),
    .sender_enable       (sender_enable),
    .host_reset_pending  (host_reset_pending),
    .event_words_waiting (event_words_waiting),
    .event_read_pointer  (event_read_pointer),
    .event_read_address  (event_read_address),
    .event_word          (event_word),
    .event_release       (event_release),
    .packet_ready        (packet_ready),
    .packet_words        (packet_words),
    .packet_bytes        (packet_bytes),
    .readout_open        (readout_open),
    .word_take           (word_take),
    .sender_busy         (sender_busy),
    .packet_counter      (packet_counter),
    .packet_sent         (packet_sent),
    .record_sent         (record_sent)
  );

  // TRANSMIT IDLE
  // Nothing queued or in progress here or in the MAC, and the sender between packets.
  always_ff @(posedge clk_host) begin
    if (rst_host) transmit_idle <= 1'b0;
    else          transmit_idle <= framer_idle && tx_idle && !reply_valid && !arp_pending && !echo_pending
                                   && !sender_busy;
  end

endmodule
