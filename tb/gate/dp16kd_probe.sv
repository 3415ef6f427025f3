// Block RAM shapes of the design, synthesized to check the DP16KD model against the RTL.
module dp16kd_probe (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        write,
  input  logic        write_pair,
  input  logic        read_enable,
  input  logic        read_clear,
  input  logic [10:0] write_address,
  input  logic [10:0] read_address,
  input  logic [53:0] write_data,
  output logic [35:0] weight_data,
  output logic [31:0] buffer_data,
  output logic [53:0] play_host_data,
  output logic [53:0] play_sys_data,
  output logic [53:0] spy_data,
  output logic [17:0] trace_data,
  output logic [8:0]  fifo_data
);

  // WEIGHTS
  // 128 x 36 with contents, as ofu_weight_ram
  (* ram_style = "block" *) logic [35:0] weights [128];

  initial for (int i = 0; i < 128; i++) weights[i] = 36'(64'(i) * 64'h9E37_79B9_7F4A_7C15 >> 17);

  always_ff @(posedge clk_a) begin
    if (write) weights[write_address[6:0]] <= write_data[35:0];
  end

  always_ff @(posedge clk_b) weight_data <= weights[read_address[6:0]];

  // REQUEST BUFFER
  // 512 x 32 with a read reset, as in ofu_net_receive
  (* ram_style = "block", no_rw_check *) logic [31:0] buffer [512];

  always_ff @(posedge clk_a) begin
    if (write) buffer[write_address[8:0]] <= write_data[31:0];
  end

  always_ff @(posedge clk_a) begin
    if (read_clear) buffer_data <= '0;
    else            buffer_data <= buffer[read_address[8:0]];
  end

  // PLAYBACK
  // Host port reads and writes one row, the trigger side reads, as in ofu_spy
  logic [53:0] playback [1024];

  initial for (int i = 0; i < 1024; i++) playback[i] = '0;

  always_ff @(posedge clk_a) begin
    if (write) playback[write_address[9:0]] <= write_data;
    play_host_data <= playback[write_address[9:0]];
  end

  always_ff @(posedge clk_b) play_sys_data <= playback[read_address[9:0]];

  // SPY
  // Two rows written in one cycle, as in ofu_spy
  logic [53:0] spy [1024];

  initial for (int i = 0; i < 1024; i++) spy[i] = '0;

  always_ff @(posedge clk_b) begin
    if (write_pair) begin
      spy[{write_address[8:0], 1'b0}] <= write_data;
      spy[{write_address[8:0], 1'b1}] <= ~write_data;
    end
  end

  always_ff @(posedge clk_a) spy_data <= spy[read_address[9:0]];

  // TRACE BUFFER
  // 2048 deep, nine bits per EBR, as ofu_trace_buffer
  (* ram_style = "block" *) logic [17:0] entries [2048];

  initial for (int i = 0; i < 2048; i++) entries[i] = '0;

  always_ff @(posedge clk_b) begin
    if (write) entries[write_address] <= write_data[17:0];
  end

  always_ff @(posedge clk_a) trace_data <= entries[read_address];

  // RECEIVE FIFO
  // Read with an enable, as in ofu_rx_fifo
  logic [8:0] fifo [2048];

  always_ff @(posedge clk_a) begin
    if (write) fifo[write_address] <= write_data[8:0];
  end

  always_ff @(posedge clk_b) begin
    if (read_enable) fifo_data <= fifo[read_address];
  end

endmodule
