// clk_sys registers behind the bridge, with their counters and the snapshot receiver.
module ofu_sys_registers (
  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic             rst_power_sys,       // power-on reset brought into clk_sys

  // BRIDGE
  input  logic             bridge_request,      // clk_host level
  input  logic             bridge_write,
  input  logic [15:0]      bridge_address,
  input  logic [31:0]      bridge_write_data,
  output logic             bridge_acknowledge,
  output logic [1:0]       bridge_result,
  output logic [31:0]      bridge_read_data,

  // FORWARDED BLOCKS
  output logic             readout_reg_request = 1'b0,
  output logic             readout_reg_write,
  output logic [20:0]      readout_reg_address,
  output logic [31:0]      readout_reg_write_data,
  input  logic             readout_reg_done,
  input  logic [2:0]       readout_reg_result,
  input  logic [31:0]      readout_reg_read_data,
  output logic             spy_reg_request = 1'b0,
  output logic             spy_reg_write,
  output logic [20:0]      spy_reg_address,
  output logic [31:0]      spy_reg_write_data,
  input  logic             spy_reg_done,
  input  logic [2:0]       spy_reg_result,
  input  logic [31:0]      spy_reg_read_data,
  output logic             trace_reg_request = 1'b0,
  output logic             trace_reg_write,
  output logic [20:0]      trace_reg_address,
  output logic [31:0]      trace_reg_write_data,
  input  logic             trace_reg_done,
  input  logic [2:0]       trace_reg_result,
  input  logic [31:0]      trace_reg_read_data,

  // SNAPSHOT
  input  logic             clk_host,
  input  logic [7:0]       snapshot_request,    // clk_host, binary, moves by one
  output logic             snapshot_sys = 1'b0,

  // TIMING
  input  logic [11:0]      bunch,
  input  logic [1:0]       phase,
  input  logic             timing_valid,
  input  logic             event_synchronized,
  input  logic [23:0]      event_number,
  input  logic             bc_reset,
  input  logic             ev_reset,
  input  logic             l1_accept,
  input  logic             orbit_error,
  output logic [1:0]       timing_config = 2'd1,

  // LINKS
  input  logic [3:0]       link_locked,
  input  logic [3:0]       link_masked,
  input  logic [3:0][6:0]  lane_locked,
  input  logic [3:0][7:0]  link_margin,
  input  logic [3:0]       crc_error,
  input  logic [3:0]       bunch_error,
  input  logic [3:0]       missing_frame,
  output logic [3:0]       link_mask = '0,
  output logic [3:0][15:0] link_threshold = {4{16'd16}},

  // MATCHING AND ENGINES
  output logic [6:0]       phi_window = 7'd8,
  output logic [4:0]       eta_window = 5'd6,
  input  logic [3:0]       engine_strobe,
  input  logic [3:0]       engine_valid,
  input  logic [3:0][8:0]  engine_pt,

  // UNPAIRED PT TABLES
  output logic             table_write = 1'b0,
  output logic             table_endcap = 1'b0,
  output logic [6:0]       table_index = '0,
  output logic [8:0]       table_data = '0
);

  localparam logic [2:0] OK           = 3'd0;
  localparam logic [2:0] DECODE_ERROR = 3'd1;
  localparam logic [2:0] REFUSED      = 3'd2;

  // Register codes, eight to a read group. Link k has codes 8 + 8k to 15 + 8k, by offset / 4.
  localparam logic [5:0] TIMING_STATUS     = 6'd0;
  localparam logic [5:0] TIMING_CONFIG     = 6'd1;
  localparam logic [5:0] SNAPSHOT_DONE_SYS = 6'd2;
  localparam logic [5:0] EVENT_NUMBER      = 6'd3;
  localparam logic [5:0] BC_RESETS         = 6'd4;    // to ORBIT_ERRORS at 7, in address order
  localparam logic [5:0] MATCH_WINDOWS     = 6'd40;
  localparam logic [5:0] ENGINE_FIRST      = 6'd48;   // pairs of engine k at 48 + 2k, saturations at 49 + 2k

  localparam logic [2:0] LINK_CONTROL   = 3'd0;
  localparam logic [2:0] LINK_THRESHOLD = 3'd1;
  localparam logic [2:0] LINK_STATUS    = 3'd2;

  typedef enum logic [1:0] {
    READOUT = 2'd0,
    SPY     = 2'd1,
    TRACE   = 2'd2
  } forward_t;

  // BRIDGE
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        done = 1'b0;
  logic [2:0]  result = OK;
  logic [31:0] read_data = '0;

  ofu_bridge_sys u_bridge (
    .clk_sys            (clk_sys),
    .rst_sys            (rst_sys),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_result      (bridge_result),
    .bridge_read_data   (bridge_read_data),
    .reg_request        (request),
    .reg_write          (request_write),
    .reg_address        (request_address),
    .reg_write_data     (request_data),
    .reg_done           (done),
    .reg_result         (result),
    .reg_read_data      (read_data)
  );

  // DECODE
  // Only range matches are registered first. The one-hot select and the refusal follow from
  // them and the low address bits in the next tick.
  logic aligned;

  assign aligned = request_address[1:0] == 2'b00;

  logic        lookup = 1'b0;
  logic        lookup_timing = 1'b0;
  logic        lookup_link = 1'b0;
  logic        lookup_match = 1'b0;
  logic        lookup_engine = 1'b0;
  logic        lookup_table = 1'b0;
  logic        lookup_readout = 1'b0;
  logic        lookup_spy = 1'b0;
  logic        lookup_trace = 1'b0;
  logic        lookup_write = 1'b0;
  logic [15:0] lookup_address = '0;
  logic [31:0] lookup_data = '0;

  always_ff @(posedge clk_sys) begin
    lookup <= request && !rst_sys;
    if (request) begin
      lookup_timing  <= aligned && request_address[15:5] == '0;
      lookup_link    <= aligned && request_address[15:8] == 8'h01 && !request_address[5] && request_address[4:2] != 3'd3;
      lookup_match   <= aligned && request_address[15:2] == 14'(16'h0200 >> 2);
      lookup_engine  <= aligned && request_address[15:5] == 11'(16'h0280 >> 5);
      lookup_table   <= aligned && request_address[15:10] == 6'b000100;
      lookup_readout <= aligned && request_address[15:8] == 8'h03;
      lookup_spy     <= aligned && request_address[15:8] == 8'h04;
      lookup_trace   <= aligned && request_address[15:8] == 8'h08;
      lookup_write   <= request_write;
      lookup_address <= request_address;
      lookup_data    <= request_data;
    end
  end

  // SELECT
  logic [63:0] select;
  logic        writable;

  always_comb begin
    select = '0;
    for (int i = 0; i < 8; i++) begin
      select[i]      = lookup_timing && lookup_address[4:2] == 3'(i);
      select[48 + i] = lookup_engine && lookup_address[4:2] == 3'(i);
      for (int k = 0; k < 4; k++)
        select[8 + 8*k + i] = lookup_link && lookup_address[7:6] == 2'(k) && lookup_address[4:2] == 3'(i);
    end
    select[MATCH_WINDOWS] = lookup_match;

    writable = select[TIMING_CONFIG] || select[MATCH_WINDOWS];
    for (int k = 0; k < 4; k++)
      writable = writable || select[8 + 8*k + int'(LINK_CONTROL)] || select[8 + 8*k + int'(LINK_THRESHOLD)];
  end

  logic        decoded = 1'b0;
  logic        decoded_known = 1'b0;
  logic        decoded_table = 1'b0;
  logic        decoded_forwarded = 1'b0;
  logic [63:0] decoded_select = '0;          // one-hot register code, own registers and writes only
  logic [63:0] decoded_read_select = '0;     // the same for reads
  logic        decoded_refused = 1'b0;
  logic        decoded_write = 1'b0;
  logic [15:0] decoded_address = '0;
  logic [31:0] decoded_data = '0;

  always_ff @(posedge clk_sys) begin
    decoded <= lookup && !rst_sys;
    if (lookup) begin
      decoded_known       <= lookup_timing || lookup_link || lookup_match || lookup_engine || lookup_table;
      decoded_table       <= lookup_table;
      decoded_forwarded   <= lookup_readout || lookup_spy || lookup_trace;
      decoded_select      <= lookup_write ? select : '0;
      decoded_read_select <= lookup_write ? '0 : select;
      decoded_refused     <= lookup_write ? !writable && !lookup_table : lookup_table;
      decoded_write       <= lookup_write;
      decoded_address     <= lookup_address;
      decoded_data        <= lookup_data;
    end
  end

  function automatic logic write_to(input logic [5:0] register_code);
    return decoded && !decoded_refused && decoded_select[register_code];
  endfunction

  // SNAPSHOT RECEIVER
  // Follows the request number without latching while clk_sys is in reset, so a reset can
  // neither create nor lose a latch.
  logic [7:0] snapshot_seen;
  logic [7:0] snapshot_number = '0;
  logic [7:0] snapshot_last = '0;
  logic [7:0] snapshot_done = '0;

  gray_crossing #(.WIDTH(8)) u_snapshot_crossing (
    .clk_source        (clk_host),
    .source_value      (snapshot_request),
    .clk_destination   (clk_sys),
    .destination_value (snapshot_seen)
  );

  always_ff @(posedge clk_sys) begin
    snapshot_number <= snapshot_seen;
    snapshot_sys    <= 1'b0;
    if (rst_sys) begin
      snapshot_last <= snapshot_number;
    end else if (snapshot_number != snapshot_last) begin
      snapshot_last <= snapshot_number;
      snapshot_sys  <= 1'b1;
    end

    if (rst_power_sys)     snapshot_done <= '0;
    else if (snapshot_sys) snapshot_done <= snapshot_last;
  end

  // COUNTERS
  logic [3:0]  link_was_locked = '0;
  logic [3:0]  link_locked_last = '0;
  logic [3:0]  relock;
  logic [3:0]  pair;
  logic [3:0]  saturation;

  always_ff @(posedge clk_sys) begin
    link_locked_last <= link_locked;
    if (rst_power_sys) link_was_locked <= '0;
    else               link_was_locked <= link_was_locked | link_locked;
  end

  assign relock = link_locked & ~link_locked_last & link_was_locked;

  for (genvar k = 0; k < 4; k++) begin : g_engine_event
    assign pair[k]       = engine_strobe[k] && engine_valid[k];
    assign saturation[k] = engine_strobe[k] && engine_valid[k] && engine_pt[k] == 9'd511;
  end

  // Counter order: four per link in address order, the pairs and saturations of each engine,
  // then the four timing counters. The index is then a few address bits.
  logic [27:0] count_event;
  logic [4:0]  count_index;
  logic        count_lookup;
  logic [27:0] count_select;
  logic [31:0] count_read;

  for (genvar k = 0; k < 4; k++) begin : g_event
    assign count_event[4*k +: 4]  = {relock[k], missing_frame[k], bunch_error[k], crc_error[k]};
    assign count_event[16 + 2*k]  = pair[k];
    assign count_event[17 + 2*k]  = saturation[k];
    assign count_select[4*k +: 4] = decoded_read_select[8 + 8*k + 4 +: 4];
  end

  assign count_event[27:24]  = {orbit_error, l1_accept, ev_reset, bc_reset};
  assign count_select[23:16] = decoded_read_select[ENGINE_FIRST +: 8];
  assign count_select[27:24] = decoded_read_select[BC_RESETS +: 4];

  assign count_index = request_address[9] ? {2'b10, request_address[4:2]} :
                       request_address[8] ? {1'b0, request_address[7:6], request_address[3:2]} :
                                            {3'b110, request_address[3:2]};

  // Timing and link counters sit at offsets 0x10 to 0x1C of their block.
  assign count_lookup = lookup && !lookup_write &&
                        (((lookup_timing || lookup_link) && lookup_address[4]) || lookup_engine);

  ofu_snapshot_counters #(.COUNTERS (28)) u_counters (
    .clk         (clk_sys),
    .clear       (rst_power_sys),
    .count       (count_event),
    .snapshot    (snapshot_sys),
    .read_index  (count_index),
    .read_lookup (count_lookup),
    .read_select (count_select),
    .read_value  (count_read)
  );

  // LIVE STATUS
  logic [31:0]      timing_status = '0;
  logic [23:0]      event_number_seen = '0;
  logic [3:0][31:0] link_status = '0;

  always_ff @(posedge clk_sys) begin
    timing_status     <= {14'd0, event_synchronized, timing_valid, 2'd0, phase, bunch};
    event_number_seen <= event_number;
    for (int k = 0; k < 4; k++)
      link_status[k] <= {8'd0, link_margin[k], 1'b0, lane_locked[k], 6'd0, link_masked[k], link_locked[k]};
  end

  // READ SOURCES
  logic [63:0][31:0] read_source;

  always_comb begin
    read_source = '0;
    read_source[TIMING_STATUS]     = timing_status;
    read_source[TIMING_CONFIG]     = {30'd0, timing_config};
    read_source[SNAPSHOT_DONE_SYS] = {24'd0, snapshot_done};
    read_source[EVENT_NUMBER]      = {8'd0, event_number_seen};
    for (int k = 0; k < 4; k++) begin
      read_source[8 + 8*k + int'(LINK_CONTROL)]   = {31'd0, link_mask[k]};
      read_source[8 + 8*k + int'(LINK_THRESHOLD)] = {16'd0, link_threshold[k]};
      read_source[8 + 8*k + int'(LINK_STATUS)]    = link_status[k];
    end
    read_source[MATCH_WINDOWS] = {19'd0, eta_window, 1'b0, phi_window};
  end

  // READ MULTIPLEXER
  // The select is one-hot, so an AND-OR tree picks the register, and every group but the
  // selected one reads as zero.
  logic [7:0][31:0] read_merged;

  always_comb begin
    read_merged = '0;
    for (int g = 0; g < 8; g++)
      for (int i = 0; i < 8; i++)
        read_merged[g] = read_merged[g] | (read_source[8*g + i] & {32{decoded_read_select[8*g + i]}});
  end

  // RETURN HOPS
  // The answers of the forwarded blocks are taken into plain flops here before they are
  // combined, so the routes back from the other regions carry no logic.
  logic        readout_done = 1'b0;
  logic [2:0]  readout_result = OK;
  logic [31:0] readout_read_data = '0;
  logic        spy_done = 1'b0;
  logic [2:0]  spy_result = OK;
  logic [31:0] spy_read_data = '0;
  logic        trace_done = 1'b0;
  logic [2:0]  trace_result = OK;
  logic [31:0] trace_read_data = '0;

  always_ff @(posedge clk_sys) begin
    readout_done      <= readout_reg_done;
    readout_result    <= readout_reg_result;
    readout_read_data <= readout_reg_read_data;
    spy_done          <= spy_reg_done;
    spy_result        <= spy_reg_result;
    spy_read_data     <= spy_reg_read_data;
    trace_done        <= trace_reg_done;
    trace_result      <= trace_reg_result;
    trace_read_data   <= trace_reg_read_data;
  end

  // EXECUTE
  // Own registers answer two ticks after the select: the check and the first half of the read
  // multiplexer, then the second half.
  logic             answer = 1'b0;
  logic [2:0]       answer_result = OK;
  logic [7:0][31:0] read_group = '0;
  logic             forwarding = 1'b0;
  forward_t         forward_target = READOUT;
  logic             readout_write = 1'b0;
  logic [15:0]      readout_address = '0;
  logic [31:0]      readout_write_data = '0;
  logic             spy_write = 1'b0;
  logic [15:0]      spy_address = '0;
  logic [31:0]      spy_write_data = '0;
  logic             trace_write = 1'b0;
  logic [15:0]      trace_address = '0;
  logic [31:0]      trace_write_data = '0;

  always_ff @(posedge clk_sys) begin
    answer              <= 1'b0;
    readout_reg_request <= 1'b0;
    spy_reg_request     <= 1'b0;
    trace_reg_request   <= 1'b0;

    read_group <= read_merged;

    if (decoded && !rst_sys && !decoded_forwarded) begin
      answer        <= 1'b1;
      answer_result <= !decoded_known ? DECODE_ERROR : decoded_refused ? REFUSED : OK;
    end

    // Forwarded blocks get their request straight from the lookup. Each block has its own
    // copy of the access, loaded only for its own requests, so that synthesis keeps the copies
    // apart and no flop drives two regions.
    if (rst_sys) begin
      forwarding <= 1'b0;
    end else if (lookup) begin
      forwarding <= lookup_readout || lookup_spy || lookup_trace;
      if (lookup_readout)  forward_target <= READOUT;
      else if (lookup_spy) forward_target <= SPY;
      else                 forward_target <= TRACE;

      readout_reg_request <= lookup_readout;
      spy_reg_request     <= lookup_spy;
      trace_reg_request   <= lookup_trace;
      if (lookup_readout) begin
        readout_write      <= lookup_write;
        readout_address    <= lookup_address;
        readout_write_data <= lookup_data;
      end
      if (lookup_spy) begin
        spy_write      <= lookup_write;
        spy_address    <= lookup_address;
        spy_write_data <= lookup_data;
      end
      if (lookup_trace) begin
        trace_write      <= lookup_write;
        trace_address    <= lookup_address;
        trace_write_data <= lookup_data;
      end
    end else if (forwarding && (readout_done || spy_done || trace_done)) begin
      forwarding <= 1'b0;
    end
  end

  assign readout_reg_write      = readout_write;
  assign readout_reg_address    = {5'd0, readout_address};
  assign readout_reg_write_data = readout_write_data;
  assign spy_reg_write          = spy_write;
  assign spy_reg_address        = {5'd0, spy_address};
  assign spy_reg_write_data     = spy_write_data;
  assign trace_reg_write        = trace_write;
  assign trace_reg_address      = {5'd0, trace_address};
  assign trace_reg_write_data   = trace_write_data;

  // SETTINGS
  always_ff @(posedge clk_sys) begin
    if (rst_power_sys) begin
      timing_config  <= 2'd1;
      link_mask      <= '0;
      link_threshold <= {4{16'd16}};
      phi_window     <= 7'd8;
      eta_window     <= 5'd6;
    end else begin
      if (write_to(TIMING_CONFIG)) timing_config <= decoded_data[1:0];
      if (write_to(MATCH_WINDOWS)) begin
        phi_window <= decoded_data[6:0];
        eta_window <= decoded_data[12:8];
      end
      for (int k = 0; k < 4; k++) begin
        if (write_to(6'(8 + 8*k + int'(LINK_CONTROL))))   link_mask[k]      <= decoded_data[0];
        if (write_to(6'(8 + 8*k + int'(LINK_THRESHOLD)))) link_threshold[k] <= decoded_data[15:0];
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    table_write  <= decoded && decoded_write && decoded_table && !rst_sys;
    table_endcap <= decoded_address[9];
    table_index  <= decoded_address[8:2];
    table_data   <= decoded_data[8:0];
  end

  // ANSWER
  always_ff @(posedge clk_sys) begin
    done <= 1'b0;
    if (rst_sys) begin
      done <= 1'b0;
    end else if (answer) begin
      done      <= 1'b1;
      result    <= answer_result;
      read_data <= read_group[0] | read_group[1] | read_group[2] | read_group[3] |
                   read_group[4] | read_group[5] | read_group[6] | read_group[7] | count_read;
    end else if (forwarding) begin
      unique case (forward_target)
        READOUT: begin
          done      <= readout_done;
          result    <= readout_result;
          read_data <= readout_read_data;
        end
        SPY: begin
          done      <= spy_done;
          result    <= spy_result;
          read_data <= spy_read_data;
        end
        default: begin
          done      <= trace_done;
          result    <= trace_result;
          read_data <= trace_read_data;
        end
      endcase
    end
  end

endmodule
