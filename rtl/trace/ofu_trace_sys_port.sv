// Trace settings and status on clk_sys, behind the bridge.
module ofu_trace_sys_port (
  input  logic        clk,
  input  logic        rst,

  // REGISTER TARGET PORT
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [20:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done = 1'b0,
  output logic [2:0]  reg_result = '0,
  output logic [31:0] reg_read_data = '0,

  // SETTINGS, cleared only at power-on
  output logic [7:0][5:0]  select = '0,
  output logic [3:0][71:0] compare_value = '0,
  output logic [3:0][71:0] compare_mask = '0,
  output logic [1:0][3:0]  counter_any = '0,
  output logic [1:0][3:0]  counter_states = '0,
  output logic [1:0][15:0] counter_limit = '0,
  output logic [3:0][5:0]  next_mask = '0,
  output logic [3:0]       next_all = '0,
  output logic [3:0][5:0]  restart_mask = '0,
  output logic [3:0]       restart_all = '0,
  output logic [1:0]       last_state = '0,
  output logic [5:0]       qualifier_mask = '0,
  output logic             qualifier_all = 1'b0,
  output logic             store_every = 1'b1,
  output logic [10:0]      pre_trigger = 11'd1024,

  // STATUS
  input  logic [1:0]  run_state,
  input  logic [1:0]  sequencer_state,
  input  logic [11:0] entries_stored,
  input  logic [10:0] window_oldest,
  input  logic [10:0] window_trigger
);

  localparam logic [2:0] RESULT_OK      = 3'd0;
  localparam logic [2:0] RESULT_DECODE  = 3'd1;
  localparam logic [2:0] RESULT_REFUSED = 3'd2;

  // WORD INDEX, offset from 0x0800 divided by 4
  localparam logic [5:0] TRACE_SELECT_LOW  = 6'h00;
  localparam logic [5:0] TRACE_SELECT_HIGH = 6'h01;
  localparam logic [5:0] COUNTER_CONFIG_0  = 6'h28;
  localparam logic [5:0] COUNTER_LIMIT_0   = 6'h29;
  localparam logic [5:0] COUNTER_CONFIG_1  = 6'h2A;
  localparam logic [5:0] COUNTER_LIMIT_1   = 6'h2B;
  localparam logic [5:0] SEQUENCER_STATE_0 = 6'h30;
  localparam logic [5:0] SEQUENCER_STATE_1 = 6'h31;
  localparam logic [5:0] SEQUENCER_STATE_2 = 6'h32;
  localparam logic [5:0] SEQUENCER_STATE_3 = 6'h33;
  localparam logic [5:0] SEQUENCER_CONTROL = 6'h34;
  localparam logic [5:0] QUALIFIER         = 6'h35;
  localparam logic [5:0] PRE_TRIGGER       = 6'h36;
  localparam logic [5:0] TRACE_SYS_STATUS  = 6'h38;
  localparam logic [5:0] TRACE_WINDOW      = 6'h39;

  // COMMAND
  // The port is taken into plain flops, and the reset gates the next stage, so the route from
  // the clk_sys registers ends on a flop with no logic before it.
  logic        request = 1'b0;
  logic        request_write;
  logic [20:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    request         <= reg_request;
    request_write   <= reg_write;
    request_address <= reg_address;
    request_data    <= reg_write_data;
  end

  // DECODE
  function automatic logic is_compare_word(input logic [5:0] word);
    return word >= 6'h08 && word <= 6'h25 && word[2:0] <= 3'd5;
  endfunction

  function automatic logic is_word(input logic [5:0] word);
    case (word)
      TRACE_SELECT_LOW, TRACE_SELECT_HIGH, COUNTER_CONFIG_0, COUNTER_LIMIT_0, COUNTER_CONFIG_1,
      COUNTER_LIMIT_1, SEQUENCER_STATE_0, SEQUENCER_STATE_1, SEQUENCER_STATE_2, SEQUENCER_STATE_3,
      SEQUENCER_CONTROL, QUALIFIER, PRE_TRIGGER, TRACE_SYS_STATUS, TRACE_WINDOW: return 1'b1;
      default:                                                                 return is_compare_word(word);
    endcase
  endfunction

  logic [5:0]  index;
  logic        in_block;
  logic        compare_word;
  logic        known;
  logic        read_only;

  assign index        = request_address[7:2];
  assign in_block     = request_address[20:8] == 13'h0008 && request_address[1:0] == 2'd0;
  assign compare_word = is_compare_word(index);
  assign known        = is_word(index) && in_block;
  assign read_only    = index == TRACE_SYS_STATUS || index == TRACE_WINDOW;

  logic        command = 1'b0;
  logic        command_write;
  logic        command_known;
  logic        command_read_only;
  logic        command_compare;
  logic [5:0]  command_index;
  logic [63:0] command_word;                    // one-hot write enable before the run check
  logic [31:0] command_data;

  always_ff @(posedge clk) begin
    command           <= request && !rst;
    command_write     <= request_write;
    command_known     <= known;
    command_read_only <= read_only;
    command_compare   <= compare_word;
    command_index     <= index;
    command_data      <= request_data;
    // Each enable tests its own index against a constant word list, so the decode of the
    // index does not sit in front of the 64 enables.
    for (int k = 0; k < 64; k++)
      command_word[k] <= is_word(6'(k)) && index == 6'(k) && in_block && request_write;
  end

  // COMPARATOR WORDS
  // Comparator c has its value words at indexes 8 + 8c to 10 + 8c and its mask words after them.
  // They are read back from a distributed RAM copy written with the flops, which costs far fewer
  // LUTs than a 24:1 read multiplexer over the 576 setting bits.
  (* ram_style = "distributed" *) logic [31:0] compare_copy [32];

  logic [4:0]  compare_address;
  logic [31:0] compare_read;

  initial for (int i = 0; i < 32; i++) compare_copy[i] = '0;

  assign compare_address = 5'(command_index - 6'h08);

  always_ff @(posedge clk) compare_read <= compare_copy[5'(index - 6'h08)];

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (command_index)
      TRACE_SELECT_LOW:  for (int o = 0; o < 4; o++) read_value[8*o +: 6] = select[o];
      TRACE_SELECT_HIGH: for (int o = 0; o < 4; o++) read_value[8*o +: 6] = select[4 + o];
      COUNTER_CONFIG_0:  read_value = {20'd0, counter_states[0], 4'd0, counter_any[0]};
      COUNTER_LIMIT_0:   read_value = {16'd0, counter_limit[0]};
      COUNTER_CONFIG_1:  read_value = {20'd0, counter_states[1], 4'd0, counter_any[1]};
      COUNTER_LIMIT_1:   read_value = {16'd0, counter_limit[1]};
      SEQUENCER_STATE_0, SEQUENCER_STATE_1, SEQUENCER_STATE_2, SEQUENCER_STATE_3:
        read_value = {16'd0, restart_all[command_index[1:0]], 1'b0, restart_mask[command_index[1:0]],
                      next_all[command_index[1:0]], 1'b0, next_mask[command_index[1:0]]};
      SEQUENCER_CONTROL: read_value = {30'd0, last_state};
      QUALIFIER:         read_value = {23'd0, store_every, qualifier_all, 1'b0, qualifier_mask};
      PRE_TRIGGER:       read_value = {21'd0, pre_trigger};
      TRACE_SYS_STATUS:  read_value = {4'd0, entries_stored, 10'd0, sequencer_state, 2'd0, run_state};
      TRACE_WINDOW:      read_value = {5'd0, window_trigger, 5'd0, window_oldest};
      default:           read_value = compare_read;
    endcase
  end

  // EXECUTE
  logic refused;
  logic accepted_write;

  assign refused        = command_write && (command_read_only || run_state != 2'd0);
  assign accepted_write = command && !rst && command_known && command_write && !refused;

  always_ff @(posedge clk) begin
    reg_done      <= command && !rst;
    reg_result    <= !command_known ? RESULT_DECODE : refused ? RESULT_REFUSED : RESULT_OK;
    reg_read_data <= (command_known && !command_write) ? read_value : 32'd0;
  end

  // SETTINGS
  // One write enable per word, so every setting flop loads through its clock enable.
  logic [63:0] write_word;

  assign write_word = command_word & {64{command && !rst && !refused}};

  for (genvar o = 0; o < 4; o++) begin : select_write
    always_ff @(posedge clk) begin
      if (write_word[TRACE_SELECT_LOW])  select[o]     <= command_data[8*o +: 6];
      if (write_word[TRACE_SELECT_HIGH]) select[4 + o] <= command_data[8*o +: 6];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : compare_write
    always_ff @(posedge clk) begin
      if (write_word[8 + 8*c])  compare_value[c][31:0]  <= command_data;
      if (write_word[9 + 8*c])  compare_value[c][63:32] <= command_data;
      if (write_word[10 + 8*c]) compare_value[c][71:64] <= command_data[7:0];
      if (write_word[11 + 8*c]) compare_mask[c][31:0]   <= command_data;
      if (write_word[12 + 8*c]) compare_mask[c][63:32]  <= command_data;
      if (write_word[13 + 8*c]) compare_mask[c][71:64]  <= command_data[7:0];
    end
  end

  for (genvar n = 0; n < 2; n++) begin : counter_write
    always_ff @(posedge clk) begin
      if (write_word[COUNTER_CONFIG_0 + 2*n]) begin
        counter_any[n]    <= command_data[3:0];
        counter_states[n] <= command_data[11:8];
      end
      if (write_word[COUNTER_LIMIT_0 + 2*n]) counter_limit[n] <= command_data[15:0];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : sequencer_write
    always_ff @(posedge clk) begin
      if (write_word[SEQUENCER_STATE_0 + s]) begin
        next_mask[s]    <= command_data[5:0];
        next_all[s]     <= command_data[7];
        restart_mask[s] <= command_data[13:8];
        restart_all[s]  <= command_data[15];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_word[SEQUENCER_CONTROL]) last_state <= command_data[1:0];

    if (write_word[QUALIFIER]) begin
      qualifier_mask <= command_data[5:0];
      qualifier_all  <= command_data[7];
      store_every    <= command_data[8];
    end

    if (write_word[PRE_TRIGGER]) pre_trigger <= command_data[10:0];
  end

  // Parts 2 and 5 of a comparator hold bits 71:64 only.
  always_ff @(posedge clk) begin
    if (accepted_write && command_compare)
      compare_copy[compare_address] <= (compare_address[2:0] == 3'd2 || compare_address[2:0] == 3'd5)
                                       ? {24'd0, command_data[7:0]} : command_data;
  end

endmodule
