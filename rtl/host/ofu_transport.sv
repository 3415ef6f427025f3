// Register transport of the host port, with the one-entry response cache.
module ofu_transport (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        rst_power,

  // REQUEST BUFFER
  input  logic        request_valid,
  input  logic [10:0] request_length,
  input  logic [47:0] request_source_mac,
  input  logic [31:0] request_source_ip,
  input  logic [15:0] request_source_port,
  output logic [8:0]  request_read_address = '0,
  input  logic [31:0] request_read_data,
  output logic        request_done = 1'b0,

  // REPLY
  output logic        reply_valid = 1'b0,
  output logic [8:0]  reply_words = '0,
  output logic [47:0] reply_mac = '0,
  output logic [31:0] reply_ip = '0,
  output logic [15:0] reply_port = '0,
  input  logic [8:0]  reply_read_address,
  output logic [31:0] reply_read_data,
  input  logic        reply_sent,

  // REGISTER BUS
  output logic        bus_request = 1'b0,
  output logic        bus_write = 1'b0,
  output logic [31:0] bus_address = '0,
  output logic [31:0] bus_write_data = '0,
  input  logic        bus_done,
  input  logic [2:0]  bus_result,
  input  logic [31:0] bus_read_data,

  // HOST RESET AND EVENTS
  input  logic        host_reset_pending,
  output logic        transport_busy = 1'b0,
  output logic        requests_executed = 1'b0,
  output logic        requests_repeated = 1'b0,
  output logic        requests_rejected = 1'b0,
  output logic        requests_stale = 1'b0,
  output logic        reply_left = 1'b0
);

  localparam logic [7:0]  VERSION        = 8'h01;
  localparam logic [7:0]  TYPE_REQUEST   = 8'h00;
  localparam logic [7:0]  TYPE_REPLY     = 8'h01;
  localparam logic [3:0]  OPCODE_READ    = 4'd1;
  localparam logic [3:0]  OPCODE_WRITE   = 4'd2;
  localparam logic [3:0]  OPCODE_FIFO    = 4'd3;
  localparam logic [3:0]  CODE_BAD       = 4'd4;
  localparam logic [3:0]  CODE_STALE     = 4'd5;
  localparam int          FIFO_WORDS_MAX = 366;
  localparam int          REPLY_WORDS_MAX = 368;   // 1,472 bytes
  localparam logic [8:0]  SHORT_BASE     = 9'd508;

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    DECIDE,
    DISPATCH,
    SHORT_WRITE,
    NEXT_OPERATION,
    FETCH,
    ISSUE,
    WAIT,
    RESULT,
    STATUS,
    COMMIT,
    OFFER,
    SEND
  } state_t;

  typedef enum logic [1:0] {
    EXPECT_OPERATION,
    EXPECT_ADDRESS,
    EXPECT_DATA
  } parse_t;

  state_t state = IDLE;

  // KEPT THROUGH A HOST RESET
  logic [15:0] last_sequence = '0;
  logic        sequence_valid = 1'b0;
  logic [8:0]  cache_words = '0;

  // REPLY MEMORY
  // Words 0 to 367 hold the reply of the last executed request and double as the response
  // cache. Stale and rejected replies are written at SHORT_BASE, so the cache is never touched.
  (* ram_style = "block" *) logic [31:0] reply_memory [512];

  logic        memory_write = 1'b0;
  logic [8:0]  memory_write_address;
  logic [31:0] memory_write_data;
  logic        reply_short = 1'b0;
  logic [8:0]  memory_read_address;

  always_ff @(posedge clk_host) begin
    if (memory_write) reply_memory[memory_write_address] <= memory_write_data;
  end

  assign memory_read_address = reply_short ? (SHORT_BASE | {7'd0, reply_read_address[1:0]}) : reply_read_address;

  always_ff @(posedge clk_host) begin
    reply_read_data <= reply_memory[memory_read_address];
  end

  // REQUEST HEADER
  logic [8:0]  request_words;
  logic        length_bad;
  logic [15:0] sequence_number;
  logic [15:0] sequence_distance;

  always_ff @(posedge clk_host) sequence_distance <= sequence_number - last_sequence;

  // CHECK PIPELINE
  // Every word of the request is read once, one per cycle, and parsed from a register.
  logic [8:0]  issue_index;
  logic        issue_live = 1'b0;
  logic [8:0]  fetch_index;
  logic        fetch_live = 1'b0;
  logic [31:0] word;
  logic [8:0]  word_index;
  logic        word_live = 1'b0;
  parse_t      parse_state;
  logic        parse_write;
  logic        header_bad;
  logic        operation_bad;
  logic [9:0]  contribution;
  logic        contribution_live = 1'b0;
  logic [16:0] reply_total;

  logic [3:0]  word_opcode;
  logic [15:0] word_count;
  logic        word_reserved_bad;
  logic        word_count_bad;
  logic        word_malformed;

  assign word_opcode       = word[31:28];
  assign word_count        = word[15:0];
  assign word_reserved_bad = word[27:16] != 12'd0;
  assign word_count_bad    = word_opcode == OPCODE_FIFO ? word_count == 16'd0 || word_count > 16'(FIFO_WORDS_MAX)
                                                        : word_count != 16'd1;
  assign word_malformed    = word_reserved_bad || word_count_bad
                             || !(word_opcode == OPCODE_READ || word_opcode == OPCODE_WRITE || word_opcode == OPCODE_FIFO);

  always_ff @(posedge clk_host) begin
    fetch_index <= request_read_address;
    fetch_live  <= issue_live;
    word        <= request_read_data;
    word_index  <= fetch_index;
    word_live   <= fetch_live;

    contribution_live <= 1'b0;
    if (word_live) begin
      if (word_index == 9'd0) begin
        header_bad      <= word[31:24] != VERSION || word[23:16] != TYPE_REQUEST;
        sequence_number <= word[15:0];
      end else begin
        unique case (parse_state)
          EXPECT_OPERATION: begin
            if (word_malformed) operation_bad <= 1'b1;
            parse_state       <= EXPECT_ADDRESS;
            parse_write       <= word_opcode == OPCODE_WRITE;
            contribution_live <= 1'b1;
            unique case (word_opcode)
              OPCODE_READ:  contribution <= 10'd2;
              OPCODE_WRITE: contribution <= 10'd1;
              default:      contribution <= {1'b0, word_count[8:0]} + 10'd1;
            endcase
          end
          EXPECT_ADDRESS: begin
            if (parse_write) parse_state <= EXPECT_DATA;
            else parse_state <= EXPECT_OPERATION;
          end
          default: parse_state <= EXPECT_OPERATION;
        endcase
      end
    end

    if (contribution_live) reply_total <= reply_total + 17'(contribution);

    if (state == IDLE) begin
      header_bad      <= 1'b0;
      operation_bad   <= 1'b0;
      sequence_number <= '0;
      parse_state     <= EXPECT_OPERATION;
      parse_write     <= 1'b0;
      reply_total     <= 17'd1;
    end

    if (rst_host) begin
      fetch_live        <= 1'b0;
      word_live         <= 1'b0;
      contribution_live <= 1'b0;
    end
  end

  // DECISION
  logic request_bad;
  logic request_repeat;
  logic request_new;

  // EXECUTION
  logic [8:0]  operation_index;
  logic [3:0]  operation_code;
  logic [8:0]  operation_count;
  logic [2:0]  fetch_step;
  logic [2:0]  result;
  logic [8:0]  words_done;
  logic [8:0]  status_position;
  logic [8:0]  data_position;
  logic [1:0]  short_step;
  logic        reply_executed = 1'b0;

  logic operation_write;
  assign operation_write = operation_code == OPCODE_WRITE;

  // CONTROL
  always_ff @(posedge clk_host) begin
    request_done      <= 1'b0;
    bus_request       <= 1'b0;
    memory_write      <= 1'b0;
    issue_live        <= 1'b0;
    requests_executed <= 1'b0;
    requests_repeated <= 1'b0;
    requests_rejected <= 1'b0;
    requests_stale    <= 1'b0;
    reply_left        <= 1'b0;

    unique case (state)
      IDLE: begin
        if (request_valid && !host_reset_pending) begin
          state          <= CHECK;
          transport_busy <= 1'b1;
          issue_index    <= '0;
          request_words  <= request_length[10:2];
          length_bad     <= request_length[1:0] != 2'd0 || request_length[10:2] == 9'd0
                            || request_length > 11'(4 * REPLY_WORDS_MAX);
          reply_mac      <= request_source_mac;
          reply_ip       <= request_source_ip;
          reply_port     <= request_source_port;
        end
      end

      CHECK: begin
        if (issue_index != request_words) begin
          request_read_address <= issue_index;
          issue_live           <= 1'b1;
          issue_index          <= issue_index + 1'b1;
        end else if (!issue_live && !fetch_live && !word_live && !contribution_live) begin
          state <= DECIDE;
        end
      end

      DECIDE: begin
        state          <= DISPATCH;
        request_bad    <= length_bad || header_bad || operation_bad || parse_state != EXPECT_OPERATION
                          || reply_total > 17'(REPLY_WORDS_MAX);
        request_repeat <= sequence_valid && sequence_distance == 16'd0;
        request_new    <= !sequence_valid || (sequence_distance != 16'd0 && !sequence_distance[15]);
      end

      DISPATCH: begin
        short_step <= '0;
        if (request_bad) begin
          state             <= SHORT_WRITE;
          request_done      <= 1'b1;
          requests_rejected <= 1'b1;
        end else if (request_repeat) begin
          state             <= OFFER;
          request_done      <= 1'b1;
          requests_repeated <= 1'b1;
          reply_short       <= 1'b0;
          reply_words       <= cache_words;
        end else if (request_new) begin
          state                <= NEXT_OPERATION;
          memory_write         <= 1'b1;
          memory_write_address <= '0;
          memory_write_data    <= {VERSION, TYPE_REPLY, sequence_number};
          operation_index      <= 9'd1;
          status_position      <= 9'd1;
          data_position        <= 9'd2;
        end else begin
          state          <= SHORT_WRITE;
          request_done   <= 1'b1;
          requests_stale <= 1'b1;
        end
      end

      // Header, status and, for a stale request, the last number.
      SHORT_WRITE: begin
        memory_write         <= 1'b1;
        memory_write_address <= SHORT_BASE | {7'd0, short_step};
        short_step           <= short_step + 1'b1;
        unique case (short_step)
          2'd0:    memory_write_data <= {VERSION, TYPE_REPLY, sequence_number};
          2'd1:    memory_write_data <= {4'd0, request_bad ? CODE_BAD : CODE_STALE, 8'd0, 15'd0, !request_bad};
          default: memory_write_data <= {16'd0, last_sequence};
        endcase
        if (short_step == (request_bad ? 2'd1 : 2'd2)) begin
          state       <= OFFER;
          reply_short <= 1'b1;
          reply_words <= request_bad ? 9'd2 : 9'd3;
        end
      end

      NEXT_OPERATION: begin
        fetch_step <= '0;
        if (operation_index == request_words) state <= COMMIT;
        else state <= FETCH;
      end

      // Operation word, address and data, each read one cycle after its address.
      FETCH: begin
        fetch_step <= fetch_step + 1'b1;
        unique case (fetch_step)
          3'd0: request_read_address <= operation_index;
          3'd1: request_read_address <= operation_index + 9'd1;
          3'd2: begin
            request_read_address <= operation_index + 9'd2;
            operation_code       <= request_read_data[31:28];
            operation_count      <= request_read_data[8:0];
          end
          3'd3: bus_address <= request_read_data;
          default: begin
            bus_write_data <= request_read_data;
            words_done     <= '0;
            state          <= ISSUE;
          end
        endcase
      end

      ISSUE: begin
        bus_request <= 1'b1;
        bus_write   <= operation_write;
        state       <= WAIT;
      end

      WAIT: begin
        if (bus_done) begin
          result <= bus_result;
          state  <= RESULT;
          if (bus_result == 3'd0 && !operation_write) begin
            memory_write         <= 1'b1;
            memory_write_address <= data_position;
            memory_write_data    <= bus_read_data;
            data_position        <= data_position + 1'b1;
            words_done           <= words_done + 1'b1;
          end
        end
      end

      // A FIFO read repeats the access until its count is reached or an access fails.
      RESULT: begin
        if (result != 3'd0 || operation_write || words_done == operation_count) state <= STATUS;
        else state <= ISSUE;
      end

      STATUS: begin
        memory_write         <= 1'b1;
        memory_write_address <= status_position;
        memory_write_data    <= {operation_code, 1'b0, result, 8'd0, 7'd0, words_done};
        status_position      <= data_position;
        data_position        <= data_position + 1'b1;
        operation_index      <= operation_index + (operation_write ? 9'd3 : 9'd2);
        if (result != 3'd0) state <= COMMIT;
        else state <= NEXT_OPERATION;
      end

      // Last number, valid flag and reply length are stored together, after the last operation.
      COMMIT: begin
        last_sequence     <= sequence_number;
        sequence_valid    <= 1'b1;
        cache_words       <= status_position;
        reply_words       <= status_position;
        reply_short       <= 1'b0;
        reply_executed    <= 1'b1;
        request_done      <= 1'b1;
        requests_executed <= 1'b1;
        state             <= OFFER;
      end

      // One cycle after the last memory write, so every word is in place before it can be read.
      OFFER: begin
        reply_valid <= 1'b1;
        state       <= SEND;
      end

      SEND: begin
        if (reply_sent) begin
          reply_valid    <= 1'b0;
          transport_busy <= 1'b0;
          reply_left     <= reply_executed;
          reply_executed <= 1'b0;
          state          <= IDLE;
        end
      end

      default: state <= IDLE;
    endcase

    if (rst_host) begin
      state             <= IDLE;
      transport_busy    <= 1'b0;
      reply_valid       <= 1'b0;
      reply_short       <= 1'b0;
      reply_executed    <= 1'b0;
      request_done      <= 1'b0;
      bus_request       <= 1'b0;
      memory_write      <= 1'b0;
      issue_live        <= 1'b0;
      requests_executed <= 1'b0;
      requests_repeated <= 1'b0;
      requests_rejected <= 1'b0;
      requests_stale    <= 1'b0;
      reply_left        <= 1'b0;
    end

    if (rst_power) begin
      last_sequence  <= '0;
      sequence_valid <= 1'b0;
      cache_words    <= '0;
    end
  end

endmodule
