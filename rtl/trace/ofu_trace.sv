// Trace capture: tap selection, trigger, buffer and taps from clk_host and clk_rx.
module ofu_trace (
  // CLK_SYS
  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic [413:0]     taps_sys,                  // groups 0 to 45, group g at 9g+8:9g
  input  logic [11:0]      bunch,
  input  logic [1:0]       phase,

  // CLK_HOST
  input  logic             clk_host,
  input  logic             rst_host,
  input  logic             rst_power,
  input  logic             trigger_reset_host,
  input  logic [8:0]       host_status,               // group 50, bit 8 link up to bit 0 host reset
  input  logic [15:0][7:0] host_tap_words,

  // CLK_RX
  input  logic             clk_rx,
  input  logic             rst_rx,
  input  logic [15:0][7:0] rx_tap_words,

  // HOST TARGET PORT, 0x0000_0700 to 0x0000_07FF
  input  logic             host_reg_request,
  input  logic             host_reg_write,
  input  logic [20:0]      host_reg_address,
  input  logic [31:0]      host_reg_write_data,
  output logic             host_reg_done,
  output logic [2:0]       host_reg_result,
  output logic [31:0]      host_reg_read_data,

  // SYS TARGET PORT, offsets 0x0800 to 0x08FF
  input  logic             sys_reg_request,
  input  logic             sys_reg_write,
  input  logic [20:0]      sys_reg_address,
  input  logic [31:0]      sys_reg_write_data,
  output logic             sys_reg_done,
  output logic [2:0]       sys_reg_result,
  output logic [31:0]      sys_reg_read_data
);

  // TAP WORDS
  // The top level connects these signals to the select values of TRACE_HOST_TAP and
  // TRACE_RX_TAP.
  //
  //   select  host_tap_words (clk_host)                           rx_tap_words (clk_rx)
  //   0       receive FIFO read byte (rx_data)                    received frames, bits 7:0
  //   1       rx valid, ready, last, tx valid, ready, last,       FCS errors, bits 7:0
  //           MAC idle, transmitter idle
  //   2       transmit byte into the MAC (tx_data)                dropped frames, bits 7:0
  //   3       request valid and done, reply valid and sent,       discarded frames, bits 7:0
  //           reply left, transport busy, host reset pending,
  //           sender busy
  //   4       bus request, write, done, result, bridge request    in-band link, speed, duplex,
  //           and acknowledge                                     heartbeat, rst_rx, power-on
  //   5       bus address bits 9:2                                received frames, bits 15:8
  //   6       bus address bits 17:10                              FCS errors, bits 15:8
  //   7       bus read data bits 7:0                              dropped frames, bits 15:8
  //   8       event FIFO words waiting, bits 7:0                  discarded frames, bits 15:8
  //   9       event FIFO read pointer, bits 7:0                   received frames, bits 23:16
  //   10      event release, packet and record sent, ignored,     received frames, bits 31:24
  //           frame sent, ARP and echo reply, request executed
  //   11      request repeated, rejected, stale, MDIO start and   zero
  //           busy, PHY reset command, MDC, MDIO input
  //   12      controller state, trigger, measure, receive and     zero
  //           host resets, power-on
  //   13      snapshot request number                             zero
  //   14      reply read address, bits 7:0                        zero
  //   15      request read address, bits 7:0                      zero

  // TIED TAP BITS
  // The top level ties bit 0 of group 45, and bits 1:0 of word 4 and words 11 to 15 of
  // rx_tap_words, to zero.
  localparam logic [458:0] SYS_WIRED = ~(459'(1) << (9 * 45));
  localparam logic [127:0] RX_WIRED  = {40'd0, 48'hFFFF_FFFF_FFFF, 8'hFC, 32'hFFFF_FFFF};

  // RUN LEVELS
  logic run_request;
  logic run_request_sys;
  logic run_request_rx;
  logic run_acknowledge;
  logic run_done;
  logic acknowledge_synced;
  logic done_synced;
  logic acknowledge_seen;
  logic done_seen;

  sync_level u_run_sys (.clk (clk_sys), .d (run_request), .q (run_request_sys));
  sync_level u_run_rx  (.clk (clk_rx),  .d (run_request), .q (run_request_rx));

  sync_level #(.WIDTH(2)) u_run_host (
    .clk (clk_host),
    .d   ({run_acknowledge, run_done}),
    .q   ({acknowledge_synced, done_synced})
  );

  // clk_sys is stopped while the trigger reset is held and cannot drop its levels, so they count
  // as 0 from the assertion of the trigger reset. clk_sys restarts under the reset and clears them
  // long before its release.
  assign acknowledge_seen = acknowledge_synced && !trigger_reset_host;
  assign done_seen        = done_synced && !trigger_reset_host;

  // HOST PORT
  logic [10:0] read_entry;
  logic [86:0] read_entry_data;
  logic [31:0] host_tap;
  logic [31:0] rx_tap;
  logic [31:0] lost_host;
  logic [7:0]  lost_rx_count;
  logic [31:0] lost_rx;

  ofu_trace_host_port u_host_port (
    .clk              (clk_host),
    .rst              (rst_host),
    .rst_power        (rst_power),
    .trigger_reset    (trigger_reset_host),
    .reg_request      (host_reg_request),
    .reg_write        (host_reg_write),
    .reg_address      (host_reg_address),
    .reg_write_data   (host_reg_write_data),
    .reg_done         (host_reg_done),
    .reg_result       (host_reg_result),
    .reg_read_data    (host_reg_read_data),
    .run_request      (run_request),
    .acknowledge_seen (acknowledge_seen),
    .done_seen        (done_seen),
    .read_entry       (read_entry),
    .read_entry_data  (read_entry_data),
    .host_tap         (host_tap),
    .rx_tap           (rx_tap),
    .lost_host        (lost_host),
    .lost_rx          (lost_rx)
  );

  // TAP FIFOS
  logic [8:0] host_sample_group;
  logic [8:0] host_stamp_group;
  logic [8:0] rx_sample_group;
  logic [8:0] rx_stamp_group;

  ofu_trace_tap_fifo u_host_fifo (
    .clk_source   (clk_host),
    .rst_source   (rst_host),
    .clear_lost   (rst_power),
    .run_seen     (run_request),
    .tap_words    (host_tap_words),
    .word_select  (host_tap[3:0]),
    .on_match     (host_tap[8]),
    .match_value  (host_tap[23:16]),
    .match_mask   (host_tap[31:24]),
    .lost_count   (lost_host),
    .clk_sys      (clk_sys),
    .sample_group (host_sample_group),
    .stamp_group  (host_stamp_group)
  );

  // TRACE_RX_TAP is used in clk_rx without a synchronizer. It is written only while the trace
  // is idle, and clk_rx samples only after the run request has passed its synchronizer.
  ofu_trace_tap_fifo #(.LOST_WIDTH(8), .WIRED(RX_WIRED)) u_rx_fifo (
    .clk_source   (clk_rx),
    .rst_source   (rst_rx),
    .clear_lost   (1'b0),
    .run_seen     (run_request_rx),
    .tap_words    (rx_tap_words),
    .word_select  (rx_tap[3:0]),
    .on_match     (rx_tap[8]),
    .match_value  (rx_tap[23:16]),
    .match_mask   (rx_tap[31:24]),
    .lost_count   (lost_rx_count),
    .clk_sys      (clk_sys),
    .sample_group (rx_sample_group),
    .stamp_group  (rx_stamp_group)
  );

  // LOST RX SAMPLES
  // clk_rx counts the low byte, and clk_host adds its steps to the 32-bit TRACE_LOST_RX. The
  // byte moves at most two steps per clk_host cycle, so it cannot wrap unseen.
  logic [7:0]  lost_rx_seen;
  logic [7:0]  lost_rx_last = '0;
  logic [7:0]  lost_rx_step = '0;
  logic [31:0] lost_rx_total = '0;

  gray_crossing #(.WIDTH(8)) u_lost_rx (
    .clk_source        (clk_rx),
    .source_value      (lost_rx_count),
    .clk_destination   (clk_host),
    .destination_value (lost_rx_seen)
  );

  always_ff @(posedge clk_host) begin
    lost_rx_last <= lost_rx_seen;
    lost_rx_step <= lost_rx_seen - lost_rx_last;
    if (rst_power) lost_rx_total <= '0;
    else           lost_rx_total <= lost_rx_total + {24'd0, lost_rx_step};
  end

  assign lost_rx = lost_rx_total;

  // SLOW STATUS
  logic [8:0] status_sys;

  sync_level #(.WIDTH(9)) u_status (.clk (clk_sys), .d (host_status), .q (status_sys));

  // SETTINGS
  logic [7:0][5:0]  select;
  logic [3:0][71:0] compare_value;
  logic [3:0][71:0] compare_mask;
  logic [1:0][3:0]  counter_any;
  logic [1:0][3:0]  counter_states;
  logic [1:0][15:0] counter_limit;
  logic [3:0][5:0]  next_mask;
  logic [3:0]       next_all;
  logic [3:0][5:0]  restart_mask;
  logic [3:0]       restart_all;
  logic [1:0]       last_state;
  logic [5:0]       qualifier_mask;
  logic             qualifier_all;
  logic             store_every;
  logic [10:0]      pre_trigger;
  logic [1:0]       run_state;
  logic [1:0]       sequencer_state;
  logic [11:0]      entries_stored;
  logic [10:0]      window_oldest;
  logic [10:0]      window_trigger;

  ofu_trace_sys_port u_sys_port (
    .clk             (clk_sys),
    .rst             (rst_sys),
    .reg_request     (sys_reg_request),
    .reg_write       (sys_reg_write),
    .reg_address     (sys_reg_address),
    .reg_write_data  (sys_reg_write_data),
    .reg_done        (sys_reg_done),
    .reg_result      (sys_reg_result),
    .reg_read_data   (sys_reg_read_data),
    .select          (select),
    .compare_value   (compare_value),
    .compare_mask    (compare_mask),
    .counter_any     (counter_any),
    .counter_states  (counter_states),
    .counter_limit   (counter_limit),
    .next_mask       (next_mask),
    .next_all        (next_all),
    .restart_mask    (restart_mask),
    .restart_all     (restart_all),
    .last_state      (last_state),
    .qualifier_mask  (qualifier_mask),
    .qualifier_all   (qualifier_all),
    .store_every     (store_every),
    .pre_trigger     (pre_trigger),
    .run_state       (run_state),
    .sequencer_state (sequencer_state),
    .entries_stored  (entries_stored),
    .window_oldest   (window_oldest),
    .window_trigger  (window_trigger)
  );

  // SELECTION
  logic [50:0][8:0] groups;
  logic [7:0][8:0]  selected;
  logic [11:0]      selected_bunch;
  logic [1:0]       selected_phase;

  assign groups = {status_sys, rx_stamp_group, rx_sample_group, host_stamp_group, host_sample_group,
                   taps_sys};

  ofu_trace_select #(.WIRED(SYS_WIRED)) u_select (
    .clk            (clk_sys),
    .groups         (groups),
    .bunch          (bunch),
    .phase          (phase),
    .select         (select),
    .selected       (selected),
    .selected_bunch (selected_bunch),
    .selected_phase (selected_phase)
  );

  // COMPARATORS
  logic [3:0] tap_match;

  ofu_trace_compare u_compare (
    .clk   (clk_sys),
    .taps  (selected),
    .value (compare_value),
    .mask  (compare_mask),
    .match (tap_match)
  );

  // The entry waits beside the comparators, so that it reaches the capture with its matches.
  logic [1:0][85:0] entry_delay;

  always_ff @(posedge clk_sys) entry_delay <= {entry_delay[0], selected_phase, selected_bunch, selected};

  // CAPTURE
  logic        buffer_write;
  logic [10:0] buffer_address;
  logic [86:0] buffer_data;

  ofu_trace_capture u_capture (
    .clk             (clk_sys),
    .rst             (rst_sys),
    .run_request     (run_request_sys),
    .entry           (entry_delay[1]),
    .tap_match       (tap_match),
    .counter_any     (counter_any),
    .counter_states  (counter_states),
    .counter_limit   (counter_limit),
    .next_mask       (next_mask),
    .next_all        (next_all),
    .restart_mask    (restart_mask),
    .restart_all     (restart_all),
    .last_state      (last_state),
    .qualifier_mask  (qualifier_mask),
    .qualifier_all   (qualifier_all),
    .store_every     (store_every),
    .pre_trigger     (pre_trigger),
    .run_acknowledge (run_acknowledge),
    .run_done        (run_done),
    .run_state       (run_state),
    .sequencer_state (sequencer_state),
    .entries_stored  (entries_stored),
    .window_oldest   (window_oldest),
    .window_trigger  (window_trigger),
    .buffer_write    (buffer_write),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data)
  );

  // BUFFER
  // A write taken before clk_sys stopped would land on its first edges after the restart, when
  // the host already reads the buffer. rst_sys is asserted without an edge and holds it off.
  ofu_trace_buffer u_buffer (
    .clk_write     (clk_sys),
    .write         (buffer_write && !rst_sys),
    .write_address (buffer_address),
    .write_data    (buffer_data),
    .clk_read      (clk_host),
    .read_address  (read_entry),
    .read_data     (read_entry_data)
  );

endmodule
