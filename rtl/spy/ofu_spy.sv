// Spy and playback memories of the four input links and the output link, with their run control.
module ofu_spy #(
  parameter int ORBIT = 3564
) (
  // CLK_SYS
  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic             bunch_zero,
  input  logic             link_strobe,
  input  logic [11:0]      link_bunch,
  output logic [3:0]       playback_enable,
  output logic [3:0]       playback_disable,   // complement of playback_enable
  output logic [3:0][83:0] playback_frame,
  input  logic             match_strobe_in,
  input  logic [3:0][83:0] match_frame,
  input  logic [3:0]       match_frame_ok,
  input  logic [11:0]      match_bunch,
  input  logic             out_frame_strobe,
  input  logic [143:0]     out_frame,
  input  logic [11:0]      out_frame_bunch,

  // SYS REGISTER PORT, 0x0400-0x04FF
  input  logic             sys_reg_request,
  input  logic             sys_reg_write,
  input  logic [20:0]      sys_reg_address,
  input  logic [31:0]      sys_reg_write_data,
  output logic             sys_reg_done,
  output logic [2:0]       sys_reg_result,
  output logic [31:0]      sys_reg_read_data,

  // CLK_HOST
  input  logic             clk_host,
  input  logic             rst_host,
  input  logic             rst_power,
  input  logic             trigger_reset_host,

  // HOST REGISTER PORT, 0x0600-0x06FF AND 0x0010_0000-0x0011_FFFF
  input  logic             host_reg_request,
  input  logic             host_reg_write,
  input  logic [20:0]      host_reg_address,
  input  logic [31:0]      host_reg_write_data,
  output logic             host_reg_done,
  output logic [2:0]       host_reg_result,
  output logic [31:0]      host_reg_read_data
);

  localparam logic [2:0] STATE_IDLE       = 3'd0;
  localparam logic [2:0] STATE_WAIT_RESET = 3'd1;
  localparam logic [2:0] STATE_WAIT_START = 3'd2;
  localparam logic [2:0] STATE_RUNNING    = 3'd3;
  localparam logic [2:0] STATE_DONE       = 3'd4;

  // A link entry of 84 bits (85 with frame_ok) is kept as two rows of a 1024-deep memory.
  // Row 0 holds frame bits 31:0 and 83:64 with frame_ok above them, row 1 holds bits 63:32,
  // so each host word is one read. The playback memories need a read and write port on
  // clk_host beside the clk_sys read port, which limits an EBR to 18 bits per port, and
  // two rows of 54 bits fit the three EBR of the specification.
  function automatic logic [53:0] row_low(input logic [84:0] entry);
    return {1'b0, entry[84:64], entry[31:0]};
  endfunction

  function automatic logic [53:0] row_high(input logic [84:0] entry);
    return {22'b0, entry[63:32]};
  endfunction

  // Host word 0 and 1 are bits 31:0 of rows 0 and 1, word 2 is frame_ok and bits 83:64 from
  // row 0, and word 3 reads zero.
  function automatic logic [31:0] link_word(input logic [53:0] row, input logic [2:0] word);
    case (word)
      3'd0, 3'd1: return row[31:0];
      3'd2:       return {row[52], 11'b0, row[51:32]};
      default:    return '0;
    endcase
  endfunction

  // SETTINGS
  logic [11:0] start_bunch   = '0;
  logic [3:0]  playback_mask = '0;

  // RUN HANDSHAKE, CLK_SYS
  // The last value follows the request during a trigger reset, so a request that was
  // already high then never starts a run.
  logic       run_request_host;
  logic       run_request;
  logic       run_request_last;
  logic       run_start;
  logic       run_acknowledge;
  logic       run_done;
  logic [2:0] state;

  sync_level u_request_sync (.clk (clk_sys), .d (run_request_host), .q (run_request));

  always_ff @(posedge clk_sys) run_request_last <= run_request;

  assign run_start = run_request && !run_request_last;

  // RUN STATE
  logic [11:0] next_link_bunch;
  logic        start_next;
  logic        play_pending;
  logic [9:0]  play_index;                  // bit 9 set once all 512 entries are done
  logic [9:0]  spy_index;
  logic [9:0]  output_index;
  logic        running;
  logic        spy_started;
  logic        output_started;
  logic        spy_capture;
  logic        output_capture;

  // CAPTURE REGISTERS
  // The frames are registered on their strobe with the result of the start-bunch compare,
  // and the capture is decided on the next tick. They hold until the next strobe.
  logic             match_seen;
  logic             match_at_start;
  logic [3:0][84:0] match_held;
  logic             output_seen;
  logic             output_at_start;
  logic [143:0]     output_held;

  always_ff @(posedge clk_sys) begin
    match_seen  <= match_strobe_in && !rst_sys;
    output_seen <= out_frame_strobe && !rst_sys;
    if (match_strobe_in) begin
      match_at_start <= match_bunch == start_bunch;
      for (int k = 0; k < 4; k++) match_held[k] <= {match_frame_ok[k], match_frame[k]};
    end
    if (out_frame_strobe) begin
      output_at_start <= out_frame_bunch == start_bunch;
      output_held     <= out_frame;
    end
  end

  assign spy_capture    = match_seen && running && !spy_index[9] && (spy_started || match_at_start);
  assign output_capture = output_seen && running && spy_started && !output_index[9] &&
                          (output_started || output_at_start);

  // PLAYBACK PREDICTION
  // A played frame must be ready on the link strobe itself, so the bunch of the next strobe
  // is predicted from the last one. link_strobe comes every three ticks.
  always_ff @(posedge clk_sys) begin
    if (link_strobe) next_link_bunch <= (link_bunch == 12'(ORBIT - 1)) ? '0 : link_bunch + 1'b1;
    start_next <= next_link_bunch == start_bunch;
  end

  // Playback runs from the start bunch until all 512 entries are played
  logic play_next;

  assign play_next = (state == STATE_WAIT_START && start_next) || (running && !play_index[9]);

  always_ff @(posedge clk_sys) begin
    if (rst_sys || !run_request) begin
      state            <= STATE_IDLE;
      running          <= 1'b0;
      run_acknowledge  <= 1'b0;
      run_done         <= 1'b0;
      play_pending     <= 1'b0;
      playback_enable  <= '0;
      playback_disable <= '1;
      play_index       <= '0;
      spy_index        <= '0;
      output_index     <= '0;
      spy_started      <= 1'b0;
      output_started   <= 1'b0;
    end else begin
      play_pending     <= play_next;
      playback_enable  <= play_next ? playback_mask : 4'b0;
      playback_disable <= play_next ? ~playback_mask : 4'b1111;

      if (run_start) begin
        state           <= STATE_WAIT_RESET;
        run_acknowledge <= 1'b1;
      end else begin
        case (state)
          STATE_WAIT_RESET: if (bunch_zero) state <= STATE_WAIT_START;
          STATE_WAIT_START: begin
            if (link_strobe && play_pending) begin
              state   <= STATE_RUNNING;
              running <= 1'b1;
            end
          end
          // Done on the edge of the 512th output capture, so that SPY_SYS_STATUS never
          // shows the running state with 512 crossings captured.
          STATE_RUNNING: begin
            if (output_capture && output_index[8:0] == 9'd511) begin
              state    <= STATE_DONE;
              running  <= 1'b0;
              run_done <= 1'b1;
            end
          end
          default: ;
        endcase
      end

      if (link_strobe && play_pending) play_index   <= play_index + 1'b1;
      if (spy_capture)                 spy_index    <= spy_index + 1'b1;
      if (output_capture)              output_index <= output_index + 1'b1;
      if (spy_capture)                 spy_started    <= 1'b1;
      if (output_capture)              output_started <= 1'b1;
    end
  end

  // PLAYBACK READ
  // Row 0 is read one tick after the strobe and held, row 1 two ticks after and used
  // straight from the EBR on the next strobe.
  logic        strobe_delay1;
  logic        strobe_delay2;
  logic [9:0]  play_row_address;

  always_ff @(posedge clk_sys) begin
    strobe_delay1 <= link_strobe && !rst_sys;
    strobe_delay2 <= strobe_delay1 && !rst_sys;
  end

  assign play_row_address = {play_index[8:0], strobe_delay2};

  // MEMORY WRITES
  logic       spy_write;
  logic [8:0] spy_write_address;
  logic       output_write;
  logic [8:0] output_write_address;

  always_ff @(posedge clk_sys) begin
    spy_write            <= spy_capture && !rst_sys;
    output_write         <= output_capture && !rst_sys;
    spy_write_address    <= spy_index[8:0];
    output_write_address <= output_index[8:0];
  end

  // HOST ACCESS DECODE
  // The request from the host registers is taken into plain flops of the spy, so that route
  // carries no logic. It is then decoded on its way into a second set of flops, so the refusal
  // and the run control below start from flops next to them.
  logic        host_hop_request = 1'b0;
  logic        host_hop_write;
  logic [20:0] host_hop_address;
  logic [31:0] host_hop_data;

  always_ff @(posedge clk_host) begin
    host_hop_request <= host_reg_request;
    host_hop_write   <= host_reg_write;
    host_hop_address <= host_reg_address;
    host_hop_data    <= host_reg_write_data;
  end

  localparam logic [2:0] KIND_CONTROL  = 3'd0;
  localparam logic [2:0] KIND_PLAYBACK = 3'd1;
  localparam logic [2:0] KIND_SPY      = 3'd2;
  localparam logic [2:0] KIND_OUTPUT   = 3'd3;

  logic [2:0]  decode_kind;
  logic        decode_decoded;
  logic        decode_reserved;
  logic        decode_read_only;
  logic [1:0]  decode_link;
  logic [8:0]  decode_entry;
  logic [2:0]  decode_word;

  always_comb begin
    decode_kind      = KIND_CONTROL;
    decode_link      = host_hop_address[14:13];
    decode_entry     = host_hop_address[12:4];
    decode_word      = {1'b0, host_hop_address[3:2]};
    decode_decoded   = host_hop_address[1:0] == 2'b00;
    decode_reserved  = 1'b0;
    decode_read_only = 1'b0;
    if (host_hop_address[20:8] == 13'h006) begin
      decode_decoded   = decode_decoded && host_hop_address[7:3] == '0;
      decode_read_only = host_hop_address[2];
    end else if (host_hop_address[20:15] == 6'b100000) begin
      decode_kind      = KIND_PLAYBACK;
      decode_reserved  = host_hop_address[3:2] == 2'd3;
    end else if (host_hop_address[20:15] == 6'b100001) begin
      decode_kind      = KIND_SPY;
      decode_reserved  = host_hop_address[3:2] == 2'd3;
      decode_read_only = 1'b1;
    end else if (host_hop_address[20:14] == 7'b1000100) begin
      decode_kind      = KIND_OUTPUT;
      decode_entry     = host_hop_address[13:5];
      decode_word      = host_hop_address[4:2];
      decode_reserved  = host_hop_address[4:2] > 3'd4;
      decode_read_only = 1'b1;
    end else begin
      decode_decoded   = 1'b0;
    end
  end

  logic        spy_run;
  logic        run_ended_by_reset;
  logic        acknowledge_seen;
  logic        done_seen;
  logic        host_idle;
  logic        host_request;
  logic        host_write;
  logic [31:0] host_write_data;
  logic [2:0]  request_kind;
  logic        request_memory;      // a memory access, refused unless the host side is idle
  logic        request_control;     // a write of SPY_RUN
  logic [2:0]  request_result;      // the result unless the memory access is refused
  logic [1:0]  request_link;
  logic [8:0]  request_entry;
  logic [2:0]  request_word;

  (* keep *) always_ff @(posedge clk_host) begin
    host_request    <= host_hop_request && !rst_host;
    host_write      <= host_hop_write;
    host_write_data <= host_hop_data;
    request_kind    <= decode_kind;
    request_memory  <= decode_decoded && decode_kind != KIND_CONTROL;
    request_control <= decode_decoded && decode_kind == KIND_CONTROL && !host_hop_address[2] && host_hop_write;
    request_result  <= !decode_decoded ? 3'd1 :
                       (host_hop_write && (decode_read_only || decode_reserved)) ? 3'd2 : 3'd0;
    request_link    <= decode_link;
    request_entry   <= decode_entry;
    request_word    <= decode_word;
  end

  assign host_idle = !spy_run && !acknowledge_seen;

  // HOST ACCESS
  // Cycle 1 holds the raw request, cycle 2 holds it with its decode, cycle 3 refuses,
  // cycle 4 reads the EBR (and writes row 0 of a playback entry), cycle 5 registers the EBR
  // outputs next to the EBR (and writes row 1), cycle 6 selects the word and gates it, cycle 7
  // merges the memories and cycle 8 chooses between them and the control words. reg_done
  // follows in cycle 9.
  logic        host_access;
  logic        host_access_read;
  logic [2:0]  host_result;
  logic [2:0]  host_kind;
  logic [2:0]  host_word;
  logic [9:0]  host_row_address;
  logic [8:0]  host_entry;
  logic [3:0]  play_write;
  logic [53:0] play_write_row;
  logic        play_second_row;
  logic [31:0] holding_word0;
  logic [31:0] holding_word1;
  logic [3:0]  play_read_select;
  logic [3:0]  spy_read_select;
  logic        output_read_select;
  logic [4:1]  host_stage;
  logic [2:0]  host_result_next;
  logic        host_ok;
  logic        host_memory_write;

  // Decode error first, then a memory access while the host side is not idle, then a write of
  // a read-only or reserved word.
  assign host_result_next = (request_memory && !host_idle) ? 3'd2 : request_result;

  assign host_ok           = host_request && !rst_host && host_result_next == 3'd0;
  assign host_memory_write = host_ok && host_write && request_kind == KIND_PLAYBACK;

  always_ff @(posedge clk_host) begin
    if (host_request) begin
      host_result      <= host_result_next;
      host_kind        <= request_kind;
      host_word        <= request_word;
      host_access_read <= !host_write;
      host_row_address <= {request_entry, request_kind != KIND_OUTPUT && request_word == 3'd1};
      host_entry       <= request_entry;
      play_write_row   <= row_low({1'b0, host_write_data[19:0], holding_word1, holding_word0});
    end

    for (int k = 0; k < 4; k++) begin
      play_read_select[k] <= host_ok && !host_write && request_kind == KIND_PLAYBACK && request_link == 2'(k);
      spy_read_select[k]  <= host_ok && !host_write && request_kind == KIND_SPY && request_link == 2'(k);
    end
    output_read_select <= host_ok && !host_write && request_kind == KIND_OUTPUT;

    if (rst_host) begin
      host_access     <= 1'b0;
      host_stage      <= '0;
      play_write      <= '0;
      play_second_row <= 1'b0;
      holding_word0   <= '0;
      holding_word1   <= '0;
    end else begin
      host_access     <= host_request;
      host_stage      <= {host_stage[3:1], host_access};
      play_write      <= '0;
      play_second_row <= 1'b0;
      if (host_memory_write && request_word == 3'd0) holding_word0 <= host_write_data;
      if (host_memory_write && request_word == 3'd1) holding_word1 <= host_write_data;
      if (host_memory_write && request_word == 3'd2) begin
        play_write[request_link] <= 1'b1;
        play_second_row          <= 1'b1;
      end
      if (play_second_row) begin
        play_write       <= play_write;
        host_row_address <= {host_entry, 1'b1};
        play_write_row   <= row_high({21'b0, holding_word1, 32'b0});
      end
    end
  end

  // RUN REQUEST, CLK_HOST
  always_ff @(posedge clk_host) begin
    if (rst_power) begin
      spy_run            <= 1'b0;
      run_ended_by_reset <= 1'b0;
    end else if (trigger_reset_host && spy_run) begin
      spy_run            <= 1'b0;
      run_ended_by_reset <= 1'b1;
    end else if (done_seen) begin
      spy_run            <= 1'b0;
    end else if (host_ok && request_control) begin
      spy_run <= host_write_data[0];
      if (host_write_data[0] && !spy_run) run_ended_by_reset <= 1'b0;
    end
  end

  assign run_request_host = spy_run;

  // clk_sys is stopped while the trigger reset is held and cannot drop its levels, so they count
  // as 0 from the assertion of the trigger reset. clk_sys restarts under the reset and clears them
  // long before its release.
  logic acknowledge_synced;
  logic done_synced;

  sync_level #(.WIDTH(2)) u_level_sync (
    .clk (clk_host),
    .d   ({run_acknowledge, run_done}),
    .q   ({acknowledge_synced, done_synced})
  );

  assign acknowledge_seen = acknowledge_synced && !trigger_reset_host;
  assign done_seen        = done_synced && !trigger_reset_host;

  // MEMORIES
  // The DP16KD takes over 4 ns from clock to output, so each host read output goes to a
  // plain register first. The next register picks the host word next to its memory and
  // holds zero when that memory is not selected, so the read data is an OR of 32-bit words.
  logic [3:0][31:0] play_host_data;
  logic [3:0][31:0] spy_host_data;
  logic [31:0]      output_host_data;
  logic [3:0]       play_read_wait;
  logic [3:0]       spy_read_wait;
  logic             output_read_wait;
  logic [3:0]       play_read_held;
  logic [3:0]       spy_read_held;
  logic             output_read_held;

  always_ff @(posedge clk_host) begin
    play_read_wait   <= play_read_select;
    spy_read_wait    <= spy_read_select;
    output_read_wait <= output_read_select;
    play_read_held   <= play_read_wait;
    spy_read_held    <= spy_read_wait;
    output_read_held <= output_read_wait;
  end

  for (genvar k = 0; k < 4; k++) begin : g_link
    logic [53:0] playback [1024];
    logic [53:0] spy      [1024];
    logic [53:0] play_host_read;
    logic [53:0] play_host_word;
    logic [31:0] play_host_row;
    logic [53:0] play_sys_row;
    logic [51:0] play_row0 = '0;
    logic [53:0] spy_host_read;
    logic [53:0] spy_host_word;
    logic [31:0] spy_host_row;

    initial begin
      for (int i = 0; i < 1024; i++) begin
        playback[i] = '0;
        spy[i]      = '0;
      end
    end

    always_ff @(posedge clk_host) begin
      if (play_write[k]) playback[host_row_address] <= play_write_row;
      play_host_read <= playback[host_row_address];
    end

    always_ff @(posedge clk_host) begin
      play_host_word <= play_host_read;
      play_host_row  <= play_read_held[k] ? link_word(play_host_word, host_word) : '0;
    end

    always_ff @(posedge clk_sys) play_sys_row <= playback[play_row_address];

    // A write taken before clk_sys stopped would land on its first edge after the restart, when
    // the host already reads the memory. rst_sys is asserted without an edge and holds it off.
    always_ff @(posedge clk_sys) begin
      if (spy_write && !rst_sys) begin
        spy[{spy_write_address, 1'b0}] <= row_low(match_held[k]);
        spy[{spy_write_address, 1'b1}] <= row_high(match_held[k]);
      end
    end

    always_ff @(posedge clk_host) spy_host_read <= spy[host_row_address];

    always_ff @(posedge clk_host) begin
      spy_host_word <= spy_host_read;
      spy_host_row  <= spy_read_held[k] ? link_word(spy_host_word, host_word) : '0;
    end

    // Played frame: row 0 from the holding register, row 1 live from the EBR.
    always_ff @(posedge clk_sys) begin
      if (strobe_delay2) play_row0 <= play_sys_row[51:0];
    end

    assign playback_frame[k] = {play_row0[51:32], play_sys_row[31:0], play_row0[31:0]};
    assign play_host_data[k] = play_host_row;
    assign spy_host_data[k]  = spy_host_row;
  end

  logic [143:0] output_spy [512];

  initial for (int i = 0; i < 512; i++) output_spy[i] = '0;

  always_ff @(posedge clk_sys) begin
    if (output_write && !rst_sys) output_spy[output_write_address] <= output_held;
  end

  logic [143:0] output_host_read;
  logic [143:0] output_host_plain;

  always_ff @(posedge clk_host) output_host_read <= output_spy[host_entry];

  always_ff @(posedge clk_host) begin
    output_host_plain <= output_host_read;
    output_host_data  <= '0;
    if (output_read_held) begin
      case (host_word)
        3'd0, 3'd1, 3'd2, 3'd3: output_host_data <= output_host_plain[32 * host_word[1:0] +: 32];
        3'd4:                   output_host_data <= {16'b0, output_host_plain[143:128]};
        default:                ;
      endcase
    end
  end

  // HOST READ DATA
  logic [31:0] memory_host_merge;
  logic [31:0] memory_host_data;

  always_comb begin
    memory_host_merge = output_host_data;
    for (int k = 0; k < 4; k++) memory_host_merge = memory_host_merge | play_host_data[k] | spy_host_data[k];
  end

  always_ff @(posedge clk_host) memory_host_data <= memory_host_merge;

  always_ff @(posedge clk_host) begin
    host_reg_read_data <= '0;
    if (host_access_read && host_result == 3'd0) begin
      case (host_kind)
        KIND_CONTROL: host_reg_read_data <= host_word[0] ? {29'b0, run_ended_by_reset, acknowledge_seen, host_idle}
                                                         : {31'b0, spy_run};
        default:      host_reg_read_data <= memory_host_data;
      endcase
    end
    host_reg_result <= host_stage[4] ? host_result : 3'd0;
    if (rst_host) host_reg_done <= 1'b0;
    else          host_reg_done <= host_stage[4];
  end

  // SYS REGISTERS
  // SPY_CONFIG at 0x400, SPY_SYS_STATUS at 0x404. The request is taken into plain flops of the
  // spy before it is decoded, so the route from the clk_sys registers carries no logic.
  logic        sys_hop_request = 1'b0;
  logic        sys_hop_write;
  logic [20:0] sys_hop_address;
  logic [19:0] sys_hop_data;

  always_ff @(posedge clk_sys) begin
    sys_hop_request <= sys_reg_request;
    sys_hop_write   <= sys_reg_write;
    sys_hop_address <= sys_reg_address;
    sys_hop_data    <= sys_reg_write_data[19:0];
  end

  logic        sys_access;
  logic        sys_write;
  logic        sys_decoded;
  logic        sys_status;
  logic [19:0] sys_data;

  always_ff @(posedge clk_sys) begin
    sys_write   <= sys_hop_write;
    sys_status  <= sys_hop_address[2];
    sys_data    <= sys_hop_data;
    sys_decoded <= sys_hop_address[20:8] == 13'h004 && sys_hop_address[7:3] == '0 && sys_hop_address[1:0] == 2'b00;
    if (rst_sys) sys_access <= 1'b0;
    else         sys_access <= sys_hop_request;
  end

  always_ff @(posedge clk_sys) begin
    if (sys_access && sys_decoded && sys_write && !sys_status && state == STATE_IDLE && !rst_sys) begin
      start_bunch   <= sys_data[11:0];
      playback_mask <= sys_data[19:16];
    end

    sys_reg_read_data <= '0;
    sys_reg_result    <= 3'd0;
    if (!sys_decoded)                                          sys_reg_result    <= 3'd1;
    else if (sys_write && (sys_status || state != STATE_IDLE)) sys_reg_result    <= 3'd2;
    else if (!sys_write && sys_status)                         sys_reg_read_data <= {6'b0, output_index, 13'b0, state};
    else if (!sys_write)                                       sys_reg_read_data <= {12'b0, playback_mask, 4'b0, start_bunch};

    if (rst_sys) sys_reg_done <= 1'b0;
    else         sys_reg_done <= sys_access;
  end

endmodule
