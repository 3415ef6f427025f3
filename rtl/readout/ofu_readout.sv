// Readout: ring of recent crossings, accept queue, event builder, event FIFO writer and registers.
module ofu_readout #(
  parameter int ORBIT = 3564
) (
  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic             rst_power_sys,

  // TIMING
  input  logic [11:0]      bunch,
  input  logic             timing_valid,
  input  logic             l1_accept,
  input  logic             ev_reset,
  input  logic             snapshot_sys,

  // TRIGGER PATH TAPS
  input  logic             match_strobe_in,
  input  logic [3:0][83:0] match_frame,
  input  logic [3:0]       match_frame_ok,
  input  logic [11:0]      match_bunch,
  input  logic             match_played,
  input  logic             out_frame_strobe,
  input  logic [143:0]     out_frame,
  input  logic [11:0]      out_frame_bunch,

  // REGISTER PORT, SYS 0x0300-0x03FF
  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [20:0]      reg_address,
  input  logic [31:0]      reg_write_data,
  output logic             reg_done,
  output logic [2:0]       reg_result,
  output logic [31:0]      reg_read_data,

  // EVENT COUNTER
  output logic [23:0]      event_number,
  output logic             event_synchronized,

  // EVENT FIFO READ SIDE, CLK_HOST
  input  logic             clk_host,
  input  logic             rst_power,
  output logic [9:0]       event_words_waiting,
  output logic [8:0]       event_read_pointer,
  input  logic [8:0]       event_read_address,
  output logic [143:0]     event_word,
  input  logic             event_release
);

  localparam int          IN_BITS      = 4 * 84 + 4 + 1;      // frames, frame_ok, played
  localparam logic [8:0]  ORBIT_SLOTS  = 9'(ORBIT % 512);
  localparam logic [8:0]  LATENCY_MIN  = 9'd18;
  localparam logic [8:0]  LATENCY_MAX  = 9'd447;
  localparam logic [3:0]  TYPE_EVENT     = 4'd1;
  localparam logic [3:0]  TYPE_TRUNCATED = 4'd2;
  localparam logic [3:0]  TYPE_GAP       = 4'd3;

  // Compare with a bound bit by bit from the least significant end. With a constant bound
  // this maps to a few lookup tables, where a relational operator becomes a carry chain.
  function automatic logic at_least(input logic [10:0] value, input logic [10:0] bound);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 11; i++) result = bound[i] ? (value[i] && result) : (value[i] || result);
    return result;
  endfunction

  function automatic logic [143:0] header_word(
    input logic [3:0]  kind,
    input logic        synchronized,
    input logic        incomplete,
    input logic        played,
    input logic [23:0] number,
    input logic [11:0] triggered,
    input logic [11:0] accepted,
    input logic [11:0] frames_ok,
    input logic [23:0] gap_count,
    input logic [3:0]  occupancy
  );
    return {kind, synchronized, incomplete, played, 1'b0, number, triggered, accepted,
            frames_ok, gap_count, occupancy, 48'b0};
  endfunction

  // SETTINGS
  logic       readout_enable;
  logic [8:0] accept_latency;

  // EVENT COUNTER
  logic [23:0] event_number_next;

  always_comb begin
    event_number_next = event_number;
    if (ev_reset)  event_number_next = '0;
    if (l1_accept) event_number_next = event_number_next + 1'b1;
  end

  always_ff @(posedge clk_sys) begin
    if (rst_power_sys)  event_number <= '0;
    else if (!rst_sys)  event_number <= event_number_next;

    if (rst_power_sys || rst_sys) event_synchronized <= 1'b0;
    else if (ev_reset)            event_synchronized <= 1'b1;
  end

  // RING, INPUT FRAMES
  // Input crossings take consecutive slots, so slot N mod 512 holds crossing N whatever
  // the orbit length. The last slot and its bunch number place every other crossing.
  logic [8:0]         input_slot;
  logic [8:0]         last_input_slot;
  logic [11:0]        last_input_bunch;
  logic [9:0]         inputs_written;        // since the trigger reset, saturating at 512
  logic               ring_in_write;
  logic [8:0]         ring_in_write_slot;
  logic [IN_BITS-1:0] ring_in_write_data;

  always_ff @(posedge clk_sys) begin
    if (match_strobe_in) begin
      ring_in_write_data <= {match_played, match_frame_ok, match_frame};
      ring_in_write_slot <= input_slot;
    end

    if (rst_power_sys) begin
      input_slot       <= '0;
      last_input_slot  <= '0;
      last_input_bunch <= '0;
    end else if (match_strobe_in && !rst_sys) begin
      input_slot       <= input_slot + 1'b1;
      last_input_slot  <= input_slot;
      last_input_bunch <= match_bunch;
    end

    if (rst_power_sys || rst_sys) begin
      ring_in_write  <= 1'b0;
      inputs_written <= '0;
    end else begin
      ring_in_write <= match_strobe_in;
      if (match_strobe_in && !inputs_written[9]) inputs_written <= inputs_written + 1'b1;
    end
  end

  // RING, OUTPUT FRAMES
  // The output of a crossing arrives about twelve crossings after its input. Its slot is
  // the last input slot less the bunch distance, which takes two ticks. The frame register
  // holds until the next strobe, three ticks later.
  logic              out_stage;
  logic              ring_out_write;
  logic [143:0]      ring_out_write_data;
  logic [12:0]       out_distance;           // last input bunch less output bunch
  logic [8:0]        out_slot_base;
  logic [8:0]        ring_out_write_slot;

  always_ff @(posedge clk_sys) begin
    if (out_frame_strobe) begin
      ring_out_write_data <= out_frame;
      out_distance        <= {1'b0, last_input_bunch} - {1'b0, out_frame_bunch};
      out_slot_base       <= last_input_slot;
    end

    ring_out_write_slot <= out_distance[12] ? out_slot_base - out_distance[8:0] - ORBIT_SLOTS
                                            : out_slot_base - out_distance[8:0];

    // Frames before the first input crossing after a reset have no slot of their own.
    if (rst_power_sys || rst_sys) begin
      out_stage      <= 1'b0;
      ring_out_write <= 1'b0;
    end else begin
      out_stage      <= out_frame_strobe && inputs_written != '0;
      ring_out_write <= out_stage;
    end
  end

  // RING MEMORIES
  // The builder reads slots at least 14 crossings behind the newest write, so a read never
  // meets a write to the same slot and the read-during-write bypass is left out.
  (* no_rw_check *) logic [IN_BITS-1:0] ring_in  [512];
  (* no_rw_check *) logic [143:0]       ring_out [512];
  logic [8:0]         ring_in_address;
  logic [8:0]         ring_out_address;
  logic [IN_BITS-1:0] in_data;
  logic [143:0]       out_data;

  always_ff @(posedge clk_sys) begin
    if (ring_in_write) ring_in[ring_in_write_slot] <= ring_in_write_data;
    in_data <= ring_in[ring_in_address];
  end

  always_ff @(posedge clk_sys) begin
    if (ring_out_write) ring_out[ring_out_write_slot] <= ring_out_write_data;
    out_data <= ring_out[ring_out_address];
  end

  // ACCEPTS
  logic        accept_ignored;
  logic        accept_stage1;
  logic [11:0] accept_bunch1;
  logic [23:0] accept_number1;
  logic        accept_synchronized1;

  assign accept_ignored = l1_accept && !rst_sys && !(readout_enable && timing_valid);

  always_ff @(posedge clk_sys) begin
    accept_stage1        <= l1_accept && !rst_sys && readout_enable && timing_valid;
    accept_bunch1        <= bunch;
    accept_number1       <= event_number_next;
    accept_synchronized1 <= event_synchronized || ev_reset;
  end

  // Triggered bunch, and the distance of the accept crossing ahead of the last input.
  logic [11:0] latency_bunches;              // latency modulo ORBIT
  logic [12:0] triggered_difference;
  logic [12:0] ahead_difference;
  logic        accept_stage2;
  logic [11:0] accept_bunch2;
  logic [23:0] accept_number2;
  logic        accept_synchronized2;
  logic [11:0] triggered_bunch2;
  logic [11:0] ahead2;
  logic [8:0]  slot_base2;
  logic [9:0]  written2;

  if (ORBIT > 447) begin : g_long_orbit
    assign latency_bunches = 12'(accept_latency);
  end else begin : g_short_orbit
    assign latency_bunches = 12'(accept_latency % 9'(ORBIT));
  end

  assign triggered_difference = {1'b0, accept_bunch1} - {1'b0, latency_bunches};
  assign ahead_difference     = {1'b0, accept_bunch1} - {1'b0, last_input_bunch};

  always_ff @(posedge clk_sys) begin
    accept_stage2        <= accept_stage1 && !rst_sys;
    accept_bunch2        <= accept_bunch1;
    accept_number2       <= accept_number1;
    accept_synchronized2 <= accept_synchronized1;
    triggered_bunch2     <= triggered_difference[12] ? triggered_difference[11:0] + 12'(ORBIT)
                                                     : triggered_difference[11:0];
    ahead2               <= ahead_difference[12] ? ahead_difference[11:0] + 12'(ORBIT)
                                                 : ahead_difference[11:0];
    slot_base2           <= last_input_slot;
    written2             <= inputs_written;
  end

  // The event starts at slot T - 1. The ring is complete when T + 1 is already written and
  // T - 1 was written after the last trigger reset.
  logic        accept_stage3;
  logic        accept_stage4;
  logic [23:0] accept_number3;
  logic        accept_synchronized3;
  logic [11:0] accept_bunch3;
  logic [11:0] triggered_bunch3;
  logic [8:0]  accept_slot3;                 // slot of the accept crossing A
  logic [12:0] oldest_distance3;             // crossings from T - 1 to the last input
  logic        next_written3;                // T + 1 is written
  logic [9:0]  written3;
  logic [58:0] accept_entry4;

  always_ff @(posedge clk_sys) begin
    accept_stage3        <= accept_stage2 && !rst_sys;
    accept_number3       <= accept_number2;
    accept_synchronized3 <= accept_synchronized2;
    accept_bunch3        <= accept_bunch2;
    triggered_bunch3     <= triggered_bunch2;
    accept_slot3         <= slot_base2 + ahead2[8:0];
    oldest_distance3     <= 13'(accept_latency) + 13'd1 - {1'b0, ahead2};
    next_written3        <= {1'b0, ahead2} < 13'(accept_latency);
    written3             <= written2;

    accept_stage4 <= accept_stage3 && !rst_sys;
    accept_entry4 <= {accept_synchronized3, !(next_written3 && oldest_distance3 < 13'(written3)),
                      accept_number3, triggered_bunch3, accept_bunch3,
                      accept_slot3 - accept_latency - 9'd1};
  end

  // ACCEPT QUEUE
  // Entry: synchronized, incomplete, event number, triggered bunch, accept bunch, first slot.
  logic [58:0] queue [16];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        queue_empty;
  logic        queue_small;                  // at most 12 entries behind the head
  logic [58:0] head;
  logic        head_synchronized;
  logic        head_incomplete;
  logic [23:0] head_number;
  logic [11:0] head_triggered;
  logic [11:0] head_accepted;
  logic [8:0]  head_slot;
  logic        queue_pop;

  always_ff @(posedge clk_sys) begin
    if (accept_stage4) queue[queue_tail] <= accept_entry4;
  end

  assign head = queue[queue_head];
  assign {head_synchronized, head_incomplete, head_number, head_triggered, head_accepted, head_slot} = head;

  always_ff @(posedge clk_sys) begin
    if (rst_power_sys || rst_sys) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      queue_empty <= 1'b1;
      queue_small <= 1'b1;
    end else begin
      if (accept_stage4) queue_tail <= queue_tail + 1'b1;
      if (queue_pop)     queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 5'(accept_stage4) - 5'(queue_pop);
      case ({accept_stage4, queue_pop})
        2'b10:   begin queue_empty <= 1'b0;              queue_small <= !at_least(11'(queue_count), 11'd13); end
        2'b01:   begin queue_empty <= queue_count == 5'd1; queue_small <= !at_least(11'(queue_count), 11'd15); end
        default: begin queue_empty <= queue_count == 5'd0; queue_small <= !at_least(11'(queue_count), 11'd14); end
      endcase
    end
  end

  // EVENT FIFO SPACE
  // used_words is registered one tick behind the allocation, so the room flags for the
  // next tick add the words of the last decision and of this one. Each flag is chosen
  // from comparisons made ahead for every possible sum (0, 1, 2, 11 or 12 words), which
  // keeps the subtraction out of the decision path. Consecutive one-word records
  // therefore cannot eat into the reserved word.
  logic [9:0] allocate_pointer;
  logic [9:0] published_pointer;
  logic [9:0] read_pointer_sys;
  logic [9:0] used_words;
  logic       last_one;                      // the last decision took one word
  logic       last_event;                    // the last decision took eleven words
  logic       room_event;                    // free >= 12
  logic       room_two;                      // free >= 2
  logic       room_one;                      // free >= 1
  logic [9:0] free_words;

  // BUILDER DECISION
  // The builder and queue states that the decision needs are kept as registered flags.
  logic       builder_free;
  logic [3:0] busy_ticks;
  logic       gap_pending;
  logic       decide_gap;
  logic       decide_event;
  logic       decide_truncated;
  logic       decide_join;
  logic       decide_one;                    // gap or truncated record

  always_comb begin
    decide_gap       = 1'b0;
    decide_event     = 1'b0;
    decide_truncated = 1'b0;
    decide_join      = 1'b0;
    if (builder_free && !rst_sys) begin
      if (gap_pending && (room_two || (queue_empty && room_one))) decide_gap       = 1'b1;
      else if (!queue_empty && room_event && queue_small)          decide_event     = 1'b1;
      else if (!queue_empty && room_two)                           decide_truncated = 1'b1;
      else if (!queue_empty)                                       decide_join      = 1'b1;
    end
  end

  assign decide_one = decide_gap || decide_truncated;
  assign queue_pop  = decide_event || decide_truncated || decide_join;

  localparam int ROOM_SUMS = 5;

  function automatic logic [9:0] room_sum(input int index);
    case (index)
      0:       return 10'd0;
      1:       return 10'd1;
      2:       return 10'd2;
      3:       return 10'd11;
      default: return 10'd12;
    endcase
  endfunction

  logic [ROOM_SUMS-1:0] event_fits;
  logic [ROOM_SUMS-1:0] two_fit;
  logic [ROOM_SUMS-1:0] one_fits;
  logic [2:0]           sum_index;           // words taken: 0, 1, 2, 11 or 12

  always_comb begin
    for (int i = 0; i < ROOM_SUMS; i++) begin
      event_fits[i] = !at_least(11'(used_words), 11'd501 - 11'(room_sum(i)));
      two_fit[i]    = !at_least(11'(used_words), 11'd511 - 11'(room_sum(i)));
      one_fits[i]   = !at_least(11'(used_words), 11'd512 - 11'(room_sum(i)));
    end
  end

  always_comb begin
    if (decide_event)    sum_index = last_one ? 3'd4 : 3'd3;
    else if (decide_one) sum_index = last_event ? 3'd4 : last_one ? 3'd2 : 3'd1;
    else                 sum_index = last_event ? 3'd3 : last_one ? 3'd1 : 3'd0;
  end

  always_ff @(posedge clk_sys) begin
    used_words <= allocate_pointer - read_pointer_sys;
    free_words <= 10'd512 - used_words;
    if (rst_power_sys || rst_sys) begin
      last_one   <= 1'b0;
      last_event <= 1'b0;
    end else begin
      last_one   <= decide_one;
      last_event <= decide_event;
    end
    room_event <= event_fits[sum_index];
    room_two   <= two_fit[sum_index];
    room_one   <= one_fits[sum_index];
  end

  always_ff @(posedge clk_sys) begin
    if (rst_power_sys) begin
      allocate_pointer <= '0;
    end else if (rst_sys) begin
      allocate_pointer <= published_pointer;
    end else begin
      if (decide_event)    allocate_pointer <= allocate_pointer + 10'd11;
      else if (decide_one) allocate_pointer <= allocate_pointer + 10'd1;
    end

    if (rst_power_sys || rst_sys) begin
      busy_ticks   <= '0;
      builder_free <= 1'b1;
    end else begin
      if (decide_event)       busy_ticks <= 4'd10;
      else if (!builder_free) busy_ticks <= busy_ticks - 1'b1;
      builder_free <= !decide_event && (builder_free || busy_ticks == 4'd1);
    end
  end

  // GAP STATE
  logic        gap_synchronized;
  logic [23:0] gap_number;
  logic [11:0] gap_triggered;
  logic [11:0] gap_accepted;
  logic [23:0] gap_count;

  // The status register reads a copy of gap_pending, so that the decision's own flop has no load
  // at the register port. Both are in one kept process, since Yosys merges equal flops otherwise.
  logic gap_pending_status;

  (* keep *) always_ff @(posedge clk_sys) begin
    if (rst_power_sys || rst_sys) begin
      gap_pending        <= 1'b0;
      gap_pending_status <= 1'b0;
    end else if (decide_gap) begin
      gap_pending        <= 1'b0;
      gap_pending_status <= 1'b0;
    end else if (decide_join) begin
      gap_pending        <= 1'b1;
      gap_pending_status <= 1'b1;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (decide_join && !gap_pending) begin
      gap_synchronized <= head_synchronized;
      gap_number       <= head_number;
      gap_triggered    <= head_triggered;
      gap_accepted     <= head_accepted;
      gap_count        <= 24'd1;
    end else if (decide_join) begin
      gap_count <= gap_count + 1'b1;
    end
  end

  // ONE-WORD RECORDS
  // Truncated and gap records reach the FIFO five ticks after the decision, like the first
  // word of an event, so records leave in the order of their decisions.
  logic [3:0]        queue_occupancy;
  logic [3:0]        waiting_occupancy;     // entries behind the head
  logic [4:1]        single_valid;
  logic [143:0]      gap_header;
  logic [143:0]      truncated_header;
  logic              gap_decided;
  logic [3:2][143:0] single_header;
  logic [4:1][8:0]   single_address;

  assign queue_occupancy   = at_least(11'(queue_count), 11'd16) ? 4'd15 : 4'(queue_count);
  assign waiting_occupancy = 4'(queue_count - 5'd1);

  // Both headers are registered on every tick and chosen a tick later, so the decision does not
  // reach the 144 header flops through logic in its own tick.
  always_ff @(posedge clk_sys) begin
    gap_header       <= header_word(TYPE_GAP, gap_synchronized, 1'b0, 1'b0, gap_number, gap_triggered,
                                    gap_accepted, 12'b0, gap_count, queue_occupancy);
    truncated_header <= header_word(TYPE_TRUNCATED, head_synchronized, 1'b0, 1'b0, head_number,
                                    head_triggered, head_accepted, 12'b0, 24'b0, waiting_occupancy);
    gap_decided      <= decide_gap;
    single_header[2] <= gap_decided ? gap_header : truncated_header;
    single_header[3] <= single_header[2];
    single_address   <= {single_address[3:1], allocate_pointer[8:0]};

    if (rst_power_sys || rst_sys) single_valid <= '0;
    else                          single_valid <= {single_valid[3:1], decide_one};
  end

  // EVENT SEQUENCE
  // Bit s - 1 of event_step is set in step s after the decision. Two events can overlap by
  // four steps, so the header fields move from the decision register to header_hold in
  // step 9, before the next decision overwrites them.
  logic [13:0]  event_step;
  logic         event_synchronized_field;
  logic         event_incomplete;
  logic [23:0]  event_number_field;
  logic [11:0]  event_triggered;
  logic [11:0]  event_accepted;
  logic [3:0]   event_occupancy;
  logic [8:0]   event_slot;
  logic [8:0]   event_base;
  logic [3:0]   frames_ok0;
  logic [3:0]   frames_ok1;
  logic         played0;
  logic         played1;
  logic [143:0] header_hold;
  logic [8:0]   header_address;
  logic [8:0]   event_address;

  always_ff @(posedge clk_sys) begin
    if (rst_power_sys || rst_sys) event_step <= '0;
    else                          event_step <= {event_step[12:0], decide_event};

    if (decide_event) begin
      event_synchronized_field <= head_synchronized;
      event_incomplete         <= head_incomplete;
      event_number_field       <= head_number;
      event_triggered          <= head_triggered;
      event_accepted           <= head_accepted;
      event_occupancy          <= waiting_occupancy;
      event_slot               <= head_slot;
      event_base               <= allocate_pointer[8:0];
    end

    // Ring reads: inputs of T - 1, T, T + 1 in steps 2, 5, 8 and outputs in steps 2, 6, 10,
    // seen in in_data and out_data a step later. The EBR outputs feed the lane registers
    // without a register of their own.
    if (event_step[0])      ring_in_address <= event_slot;
    else if (event_step[3]) ring_in_address <= event_slot + 9'd1;
    else if (event_step[6]) ring_in_address <= event_slot + 9'd2;

    if (event_step[0])      ring_out_address <= event_slot;
    else if (event_step[4]) ring_out_address <= event_slot + 9'd1;
    else if (event_step[8]) ring_out_address <= event_slot + 9'd2;

    if (event_step[2]) begin
      frames_ok0 <= in_data[339:336];
      played0    <= in_data[340];
    end
    if (event_step[5]) begin
      frames_ok1 <= in_data[339:336];
      played1    <= in_data[340];
    end
    if (event_step[8]) begin
      header_hold <= header_word(TYPE_EVENT, event_synchronized_field, event_incomplete,
                                 played0 || played1 || in_data[340], event_number_field,
                                 event_triggered, event_accepted,
                                 {in_data[339:336], frames_ok1, frames_ok0}, 24'b0, event_occupancy);
      header_address <= event_base;
    end

    if (event_step[2])          event_address <= event_base + 9'd1;
    else if (|event_step[12:3]) event_address <= event_address + 9'd1;
  end

  // WORD ASSEMBLY
  // A crossing is ten units of 48 bits, seven of input frames and three of the output frame.
  // Data words 1 to 9 hold units 0 to 8 of the three crossings, three words each, so lane l
  // of a word always takes unit l, l + 3 or l + 6. Word 10 holds unit 9 of crossing T - 1 in
  // lane 0, of T in lane 1 and of T + 1 in lane 2, each kept from the step in which its
  // crossing is read. A unit register holds its unit in its step and is cleared in every
  // other step through the synchronous reset of its flop, and the word is an OR of registers.
  logic [9:0][47:0]  units;
  logic [2:0][47:0]  lane_word;
  logic [143:0]      header_gated;

  for (genvar u = 0; u < 7; u++) begin : g_input_unit
    assign units[u] = in_data[48 * u +: 48];
  end

  for (genvar u = 7; u < 10; u++) begin : g_output_unit
    assign units[u] = out_data[48 * (u - 7) +: 48];
  end

  // Word w is gated in step w + 2, while event_step[w + 1] is set.
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [2:0][47:0] gated;
    logic [47:0]      last_unit;             // unit 9 of crossing T - 1 + lane
    logic [47:0]      last_gated;

    always_ff @(posedge clk_sys) begin
      for (int k = 0; k < 3; k++)
        gated[k] <= (event_step[k + 2] || event_step[k + 5] || event_step[k + 8]) ? units[3 * k + lane] : '0;
      if (event_step[3 * lane + 4]) last_unit <= units[9];
      last_gated <= event_step[11] ? last_unit : '0;
    end

    assign lane_word[lane] = gated[0] | gated[1] | gated[2] | last_gated;
  end

  always_ff @(posedge clk_sys) begin
    if (single_valid[3])     header_gated <= single_header[3];
    else if (event_step[12]) header_gated <= header_hold;
    else                     header_gated <= '0;
  end

  // FIFO WRITE
  // A header is always the last word written of its record, so its write publishes.
  logic         fifo_write;
  logic         fifo_header;
  logic [8:0]   fifo_address;
  logic [143:0] fifo_data;
  logic         publish;
  logic [3:0]   publish_type;

  always_ff @(posedge clk_sys) begin
    fifo_data <= {lane_word[2], lane_word[1], lane_word[0]} | header_gated;

    if (|event_step[12:3])   fifo_address <= event_address;
    else if (event_step[13]) fifo_address <= header_address;
    else                     fifo_address <= single_address[4];

    if (rst_power_sys || rst_sys) begin
      fifo_write  <= 1'b0;
      fifo_header <= 1'b0;
    end else begin
      fifo_write  <= |event_step[13:3] || single_valid[4];
      fifo_header <= event_step[13] || single_valid[4];
    end
  end

  assign publish      = fifo_write && fifo_header && !rst_sys;
  assign publish_type = fifo_data[143:140];

  always_ff @(posedge clk_sys) begin
    if (rst_power_sys) published_pointer <= '0;
    else if (publish)  published_pointer <= published_pointer + ((publish_type == TYPE_EVENT) ? 10'd11 : 10'd1);
  end

  ofu_event_fifo u_event_fifo (
    .clk_sys             (clk_sys),
    .write               (fifo_write && !rst_sys),
    .write_address       (fifo_address),
    .write_data          (fifo_data),
    .published_pointer   (published_pointer),
    .read_pointer_sys    (read_pointer_sys),
    .clk_host            (clk_host),
    .rst_power           (rst_power),
    .event_words_waiting (event_words_waiting),
    .event_read_pointer  (event_read_pointer),
    .event_read_address  (event_read_address),
    .event_word          (event_word),
    .event_release       (event_release)
  );

  // COUNTERS
  logic [23:0]      publish_gap_count;
  logic [24:0]      recorded_step;
  logic [6:0][31:0] counter_value;

  assign publish_gap_count = (publish && publish_type == TYPE_GAP) ? fifo_data[75:52] : 24'd0;
  assign recorded_step     = (publish && publish_type != TYPE_GAP) ? 25'd1 : 25'(publish_gap_count);

  ofu_readout_counter #(.STEP_BITS(25)) u_accepts_recorded (
    .clk (clk_sys), .rst_power (rst_power_sys), .snapshot (snapshot_sys),
    .step (recorded_step), .latched (counter_value[0])
  );

  ofu_readout_counter u_accepts_ignored (
    .clk (clk_sys), .rst_power (rst_power_sys), .snapshot (snapshot_sys),
    .step (accept_ignored), .latched (counter_value[1])
  );

  ofu_readout_counter u_full_records (
    .clk (clk_sys), .rst_power (rst_power_sys), .snapshot (snapshot_sys),
    .step (publish && publish_type == TYPE_EVENT), .latched (counter_value[2])
  );

  ofu_readout_counter u_truncated_records (
    .clk (clk_sys), .rst_power (rst_power_sys), .snapshot (snapshot_sys),
    .step (publish && publish_type == TYPE_TRUNCATED), .latched (counter_value[3])
  );

  ofu_readout_counter u_gap_records (
    .clk (clk_sys), .rst_power (rst_power_sys), .snapshot (snapshot_sys),
    .step (publish && publish_type == TYPE_GAP), .latched (counter_value[4])
  );

  ofu_readout_counter #(.STEP_BITS(24)) u_gap_accepts (
    .clk (clk_sys), .rst_power (rst_power_sys), .snapshot (snapshot_sys),
    .step (publish_gap_count), .latched (counter_value[5])
  );

  // Up to three records can be allocated and not yet published (an event being written, a
  // truncated record and the next event), and a trigger reset discards all of them at once.
  logic [1:0] records_pending;
  logic       reset_seen;

  always_ff @(posedge clk_sys) begin
    reset_seen <= rst_sys;
    if (rst_power_sys || rst_sys) records_pending <= '0;
    else records_pending <= records_pending + 2'(decide_event || decide_one) - 2'(publish);
  end

  ofu_readout_counter #(.STEP_BITS(2)) u_rollbacks (
    .clk (clk_sys), .rst_power (rst_power_sys), .snapshot (snapshot_sys),
    .step ((rst_sys && !reset_seen) ? records_pending : 2'd0), .latched (counter_value[6])
  );

  // REGISTERS
  // Offsets 0x300 to 0x328. The request is taken into plain flops of the readout first, so
  // the route from the clk_sys registers carries no logic. The access is decoded in the next
  // tick, executed one tick later, and reg_done follows on the tick after that.
  localparam logic [5:0] INDEX_CONTROL = 6'h00;
  localparam logic [5:0] INDEX_LATENCY = 6'h01;
  localparam logic [5:0] INDEX_STATUS  = 6'h02;
  localparam logic [5:0] INDEX_COUNTER = 6'h04;   // 0x310, the first of seven counters

  logic        hop_request = 1'b0;
  logic        hop_write;
  logic [20:0] hop_address;
  logic [8:0]  hop_data;

  always_ff @(posedge clk_sys) begin
    hop_request <= reg_request;
    hop_write   <= reg_write;
    hop_address <= reg_address;
    hop_data    <= reg_write_data[8:0];
  end

  logic        access;
  logic        access_write;
  logic        access_decoded;
  logic [5:0]  access_index;
  logic [8:0]  access_data;

  always_ff @(posedge clk_sys) begin
    access_write   <= hop_write;
    access_index   <= hop_address[7:2];
    access_data    <= hop_data;
    access_decoded <= hop_address[20:8] == 13'h003 && hop_address[1:0] == 2'b00 &&
                      (!at_least(11'(hop_address[7:2]), 11'h03) ||
                       (at_least(11'(hop_address[7:2]), 11'h04) && !at_least(11'(hop_address[7:2]), 11'h0B)));
    if (rst_sys) access <= 1'b0;
    else         access <= hop_request;
  end

  logic [8:0] latency_value;
  logic       latency_refused;

  assign latency_value   = access_data[8:0];
  assign latency_refused = readout_enable || !at_least(11'(latency_value), 11'(LATENCY_MIN)) ||
                           at_least(11'(latency_value), 11'(LATENCY_MAX) + 11'd1);

  always_ff @(posedge clk_sys) begin
    if (rst_power_sys) begin
      readout_enable <= 1'b0;
      accept_latency <= 9'd100;
    end else if (access && access_decoded && access_write && !rst_sys) begin
      if (access_index == INDEX_CONTROL)                     readout_enable <= access_data[0];
      if (access_index == INDEX_LATENCY && !latency_refused) accept_latency <= latency_value;
    end
  end

  always_ff @(posedge clk_sys) begin
    reg_read_data <= '0;
    reg_result    <= 3'd0;
    if (!access_decoded) begin
      reg_result <= 3'd1;
    end else if (access_write) begin
      if (access_index == INDEX_LATENCY && latency_refused) reg_result <= 3'd2;
      else if (at_least(11'(access_index), 11'(INDEX_STATUS))) reg_result <= 3'd2;
    end else begin
      case (access_index)
        INDEX_CONTROL: reg_read_data <= {31'b0, readout_enable};
        INDEX_LATENCY: reg_read_data <= {23'b0, accept_latency};
        INDEX_STATUS:  reg_read_data <= {6'b0, free_words, 7'b0, gap_pending_status, 3'b0, queue_count};
        default:       reg_read_data <= counter_value[3'(access_index - INDEX_COUNTER)];
      endcase
    end

    if (rst_sys) reg_done <= 1'b0;
    else         reg_done <= access;
  end

endmodule
