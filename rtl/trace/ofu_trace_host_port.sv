// Trace registers on clk_host: run handshake, buffer read and tap settings.
module ofu_trace_host_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_power,
  input  logic        trigger_reset,            // controller holds the trigger reset

  // REGISTER TARGET PORT
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [20:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done = 1'b0,
  output logic [2:0]  reg_result = '0,
  output logic [31:0] reg_read_data = '0,

  // RUN HANDSHAKE
  output logic        run_request = 1'b0,
  input  logic        acknowledge_seen,
  input  logic        done_seen,

  // BUFFER READ PORT
  output logic [10:0] read_entry,
  input  logic [86:0] read_entry_data,          // entry at read_entry of the previous cycle

  // TAP SETTINGS AND LOST SAMPLES
  output logic [31:0] host_tap = '0,
  output logic [31:0] rx_tap = '0,
  input  logic [31:0] lost_host,
  input  logic [31:0] lost_rx
);

  localparam logic [2:0] RESULT_OK      = 3'd0;
  localparam logic [2:0] RESULT_DECODE  = 3'd1;
  localparam logic [2:0] RESULT_REFUSED = 3'd2;

  localparam logic [31:0] TAP_FIELDS = 32'hFFFF_010F;

  // REGISTER INDEX
  localparam logic [2:0] TRACE_RUN          = 3'd0;
  localparam logic [2:0] TRACE_RUN_STATUS   = 3'd1;
  localparam logic [2:0] TRACE_READ_POINTER = 3'd2;
  localparam logic [2:0] TRACE_READ_DATA    = 3'd3;
  localparam logic [2:0] TRACE_HOST_TAP     = 3'd4;
  localparam logic [2:0] TRACE_RX_TAP       = 3'd5;
  localparam logic [2:0] TRACE_LOST_HOST    = 3'd6;
  localparam logic [2:0] TRACE_LOST_RX      = 3'd7;

  // RUN STATUS
  logic ended_by_reset = 1'b0;
  logic idle;

  assign idle = !run_request && !acknowledge_seen;

  // COMMAND
  // An access is answered four cycles after its request, so the entry of a pointer moved by the
  // previous access has passed the EBR and both entry registers. The port is taken into plain
  // flops and the reset gates the next stage, so the route from the host registers ends on a
  // flop with no logic before it.
  logic        request = 1'b0;
  logic        request_write;
  logic [20:0] request_address;
  logic [31:0] request_data;
  logic        decoded = 1'b0;
  logic        decoded_write;
  logic        decoded_known;
  logic [2:0]  decoded_index;
  logic [31:0] decoded_data;
  logic        command = 1'b0;
  logic        command_write;
  logic        command_known;
  logic [2:0]  command_index;
  logic [31:0] command_data;

  always_ff @(posedge clk) begin
    request         <= reg_request;
    request_write   <= reg_write;
    request_address <= reg_address;
    request_data    <= reg_write_data;

    decoded         <= request && !rst;
    decoded_write   <= request_write;
    decoded_known   <= request_address[20:5] == 16'h0038 && request_address[1:0] == 2'd0;
    decoded_index   <= request_address[4:2];
    decoded_data    <= request_data;

    command         <= decoded && !rst;
    command_write   <= decoded_write;
    command_known   <= decoded_known;
    command_index   <= decoded_index;
    command_data    <= decoded_data;
  end

  // BUFFER WORD
  // The EBR output drives a flop of its own, which can sit next to the EBR, because the EBR
  // clock-to-output time leaves little of the clk_host cycle for routing.
  logic [10:0] pointer_entry = '0;
  logic [1:0]  pointer_word = '0;
  logic [86:0] entry_read = '0;
  logic [86:0] entry = '0;
  logic [31:0] buffer_word;

  always_ff @(posedge clk) begin
    entry_read <= read_entry_data;
    entry      <= entry_read;
  end

  always_comb begin
    case (pointer_word)
      2'd0:    buffer_word = entry[31:0];
      2'd1:    buffer_word = entry[63:32];
      default: buffer_word = {entry[86], 9'd0, entry[85:64]};
    endcase
  end

  assign read_entry = pointer_entry;

  // EXECUTION
  logic        refused;
  logic [31:0] read_value;

  always_comb begin
    refused    = 1'b0;
    read_value = '0;
    case (command_index)
      TRACE_RUN:          read_value = {31'd0, run_request};
      TRACE_RUN_STATUS: begin
        read_value = {29'd0, ended_by_reset, acknowledge_seen, idle};
        refused    = command_write;
      end
      TRACE_READ_POINTER: begin
        read_value = {14'd0, pointer_word, 5'd0, pointer_entry};
        refused    = command_write && command_data[17:16] == 2'd3;
      end
      TRACE_READ_DATA: begin
        read_value = buffer_word;
        refused    = command_write || !idle;
      end
      TRACE_HOST_TAP: begin
        read_value = host_tap;
        refused    = command_write && !idle;
      end
      TRACE_RX_TAP: begin
        read_value = rx_tap;
        refused    = command_write && !idle;
      end
      TRACE_LOST_HOST: begin
        read_value = lost_host;
        refused    = command_write;
      end
      default: begin
        read_value = lost_rx;
        refused    = command_write;
      end
    endcase
  end

  logic accepted;

  assign accepted = command && !rst && command_known && !refused;

  always_ff @(posedge clk) begin
    reg_done      <= command && !rst;
    reg_result    <= !command_known ? RESULT_DECODE : refused ? RESULT_REFUSED : RESULT_OK;
    reg_read_data <= (command_known && !refused && !command_write) ? read_value : 32'd0;
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst_power) begin
      run_request    <= 1'b0;
      ended_by_reset <= 1'b0;
      pointer_entry  <= '0;
      pointer_word   <= '0;
      host_tap       <= '0;
      rx_tap         <= '0;
    end else begin
      if (accepted && command_write) begin
        case (command_index)
          TRACE_RUN: begin
            run_request <= command_data[0];
            if (command_data[0]) ended_by_reset <= 1'b0;
          end
          TRACE_READ_POINTER: begin
            pointer_entry <= command_data[10:0];
            pointer_word  <= command_data[17:16];
          end
          TRACE_HOST_TAP: host_tap <= command_data & TAP_FIELDS;
          TRACE_RX_TAP:   rx_tap   <= command_data & TAP_FIELDS;
          default: ;
        endcase
      end

      if (accepted && !command_write && command_index == TRACE_READ_DATA) begin
        pointer_word <= (pointer_word == 2'd2) ? 2'd0 : pointer_word + 2'd1;
        if (pointer_word == 2'd2) pointer_entry <= pointer_entry + 11'd1;
      end

      // Run handshake
      if (done_seen) run_request <= 1'b0;
      if (trigger_reset && run_request) begin
        run_request    <= 1'b0;
        ended_by_reset <= 1'b1;
      end
    end
  end

endmodule
