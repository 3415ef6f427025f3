// clk_host side of the register bridge to clk_sys.
module ofu_bridge_host #(
  parameter int TIMEOUT_CYCLES = 256,
  parameter int RELEASE_CYCLES = 16
) (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        trigger_reset,        // clk_host level of the controller

  // TARGET PORT
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,          // offset inside 0x0002_xxxx
  input  logic [31:0] reg_write_data,
  output logic        reg_done = 1'b0,
  output logic [2:0]  reg_result = '0,
  output logic [31:0] reg_read_data = '0,

  // CROSSING
  output logic        bridge_request = 1'b0,
  output logic        bridge_write = 1'b0,
  output logic [15:0] bridge_address = '0,
  output logic [31:0] bridge_write_data = '0,
  input  logic        bridge_acknowledge,   // clk_sys level
  input  logic [1:0]  bridge_result,        // clk_sys, held with the acknowledge
  input  logic [31:0] bridge_read_data,

  output logic        sys_blocked = 1'b1,   // accesses end in code 3 without a request
  output logic        acknowledge_seen      // bridge_acknowledge synchronized to clk_host
);

  localparam logic [2:0] CLK_SYS_ABSENT = 3'd3;

  // RELEASE DELAY
  // A request raised in the first cycle after the trigger reset drops would reach clk_sys
  // while its reset synchronizer still holds the bridge there, and be ignored. Accesses go on
  // ending in code 3 for RELEASE_CYCLES after the drop, well beyond the three-flop release.
  logic [4:0] release_count = '0;

  always_ff @(posedge clk_host) begin
    if (trigger_reset)
      release_count <= '0;
    else if (release_count != 5'(RELEASE_CYCLES - 1))
      release_count <= release_count + 1'b1;

    sys_blocked <= trigger_reset || release_count != 5'(RELEASE_CYCLES - 1);
  end

  // HANDSHAKE
  sync_level u_acknowledge_sync (.clk (clk_host), .d (bridge_acknowledge), .q (acknowledge_seen));

  // The read data and result are copied into plain flops on every cycle, so the crossing ends
  // on flops with no logic before them. An access ends a cycle after its acknowledge is seen, so
  // the copy that it uses is taken on the edge that sampled the bus directly before.
  logic        acknowledge_late = 1'b0;
  logic [1:0]  result_copy = '0;
  logic [31:0] read_data_copy = '0;

  always_ff @(posedge clk_host) begin
    acknowledge_late <= acknowledge_seen;
    result_copy      <= bridge_result;
    read_data_copy   <= bridge_read_data;
  end

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ISSUE = 2'd1,          // waits for the acknowledge of an earlier access to drop
    WAIT  = 2'd2
  } state_t;

  // The timeout is compared a cycle ahead, so the end of an access does not wait for the
  // timer's compare. timed_out is set exactly while the timer holds TIMEOUT_CYCLES - 2.
  state_t     state = IDLE;
  logic [8:0] timer = '0;
  logic       timed_out = 1'b0;

  always_ff @(posedge clk_host) begin
    reg_done <= 1'b0;

    if (rst_host) begin
      state          <= IDLE;
      bridge_request <= 1'b0;
    end else begin
      unique case (state)
        // The address, write flag and data change only here, while the request level is low.
        IDLE: begin
          timer     <= '0;
          timed_out <= 1'b0;
          if (reg_request) begin
            bridge_write      <= reg_write;
            bridge_address    <= reg_address;
            bridge_write_data <= reg_write_data;
            if (sys_blocked) begin
              reg_done      <= 1'b1;
              reg_result    <= CLK_SYS_ABSENT;
              reg_read_data <= '0;
            end else if (!acknowledge_seen) begin
              bridge_request <= 1'b1;
              state          <= WAIT;
            end else begin
              state <= ISSUE;
            end
          end
        end

        ISSUE: begin
          timer     <= timer + 1'b1;
          timed_out <= timer == 9'(TIMEOUT_CYCLES - 3);
          if (timed_out) begin
            reg_done      <= 1'b1;
            reg_result    <= CLK_SYS_ABSENT;
            reg_read_data <= '0;
            state         <= IDLE;
          end else if (!acknowledge_seen) begin
            bridge_request <= 1'b1;
            state          <= WAIT;
          end
        end

        // The acknowledge seen on the timeout cycle still ends the access with its own result.
        WAIT: begin
          timer     <= timer + 1'b1;
          timed_out <= timer == 9'(TIMEOUT_CYCLES - 3);
          if (acknowledge_late) begin
            reg_done       <= 1'b1;
            reg_result     <= {1'b0, result_copy};
            reg_read_data  <= read_data_copy;
            bridge_request <= 1'b0;
            state          <= IDLE;
          end else if (timed_out && !acknowledge_seen) begin
            reg_done       <= 1'b1;
            reg_result     <= CLK_SYS_ABSENT;
            reg_read_data  <= '0;
            bridge_request <= 1'b0;
            state          <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
