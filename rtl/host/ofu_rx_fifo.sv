// Receive FIFO of 4,096 bytes in packet mode, written on clk_rx and read on clk_host.
module ofu_rx_fifo (
  // WRITE SIDE, CLK_RX
  input  logic       clk_rx,
  input  logic       rst_rx,
  input  logic       rst_power_rx,
  input  logic       write_enable,
  input  logic [7:0] write_data,
  input  logic       write_last,
  input  logic       frame_commit,
  input  logic       frame_abort,
  output logic       frame_overflow = 1'b0,    // a write of this frame found the FIFO full

  // READ SIDE, CLK_HOST
  input  logic       clk_host,
  input  logic       rst_host,
  input  logic       rst_power,
  output logic       rx_valid = 1'b0,
  output logic [7:0] rx_data  = '0,
  output logic       rx_last  = 1'b0,
  input  logic       rx_ready
);

  localparam int BANK_BITS    = 11;             // 2,048 x 9 per EBR
  localparam int ADDRESS_BITS = BANK_BITS + 1;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // The two EBR are kept as separate arrays so that each read port gets its own fabric register
  // and no multiplexer sits behind the slow EBR output.
  logic [8:0] memory_low  [0:(1 << BANK_BITS) - 1];
  logic [8:0] memory_high [0:(1 << BANK_BITS) - 1];

  // WRITE POINTERS
  logic [POINTER_BITS-1:0] write_pointer     = '0;
  logic [POINTER_BITS-1:0] published_pointer = '0;
  logic [POINTER_BITS-1:0] release_pointer_rx;
  logic [POINTER_BITS-1:0] release_pointer_seen = '0;
  logic [POINTER_BITS-1:0] used;
  logic                    full;
  logic                    write_accepted;

  assign used           = write_pointer - release_pointer_seen;
  assign full           = used[ADDRESS_BITS];
  assign write_accepted = write_enable && !full && !frame_overflow && !rst_rx;

  always_ff @(posedge clk_rx) begin
    if (write_accepted && !write_pointer[BANK_BITS])
      memory_low[write_pointer[BANK_BITS-1:0]] <= {write_last, write_data};
    if (write_accepted && write_pointer[BANK_BITS])
      memory_high[write_pointer[BANK_BITS-1:0]] <= {write_last, write_data};
  end

  // A commit wins over a receive reset in the same cycle, because the MAC has already counted
  // the frame as received.
  always_ff @(posedge clk_rx) begin
    release_pointer_seen <= release_pointer_rx;

    if (rst_power_rx) begin
      write_pointer     <= '0;
      published_pointer <= '0;
      frame_overflow    <= 1'b0;
    end else begin
      if (write_accepted) write_pointer <= write_pointer + 1'b1;
      if (write_enable && full) frame_overflow <= 1'b1;

      if (frame_commit) begin
        published_pointer <= write_pointer;
        frame_overflow    <= 1'b0;
      end else if (frame_abort || rst_rx) begin
        write_pointer  <= published_pointer;
        frame_overflow <= 1'b0;
      end
    end
  end

  // POINTER CROSSINGS
  logic [POINTER_BITS-1:0] published_pointer_host;
  logic [POINTER_BITS-1:0] release_pointer = '0;

  held_crossing #(.WIDTH(POINTER_BITS)) u_published_crossing (
    .clk_source        (clk_rx),
    .source_value      (published_pointer),
    .clk_destination   (clk_host),
    .destination_value (published_pointer_host)
  );

  gray_crossing #(.WIDTH(POINTER_BITS)) u_release_crossing (
    .clk_source        (clk_host),
    .source_value      (release_pointer),
    .clk_destination   (clk_rx),
    .destination_value (release_pointer_rx)
  );

  // READ POINTERS
  // Memory is released only behind whole frames, one byte per cycle so that the Gray crossing
  // sees single steps. A host reset rewinds the fetch to the first byte of the frame being read,
  // so a frame that the reader had begun before the reset is delivered again from its start.
  logic [POINTER_BITS-1:0] fetch_pointer        = '0;
  logic [POINTER_BITS-1:0] consume_pointer      = '0;
  logic [POINTER_BITS-1:0] frame_start_pointer  = '0;
  logic [POINTER_BITS-1:0] release_next_pointer = POINTER_BITS'(1);
  logic                    release_due          = 1'b0;   // release_pointer != frame_start_pointer
  logic                    fetch;
  logic                    pop;

  always_ff @(posedge clk_host) begin
    if (rst_power) begin
      fetch_pointer       <= '0;
      consume_pointer     <= '0;
      frame_start_pointer <= '0;
    end else if (rst_host) begin
      fetch_pointer   <= frame_start_pointer;
      consume_pointer <= frame_start_pointer;
    end else begin
      if (fetch) fetch_pointer <= fetch_pointer + 1'b1;
      if (pop) begin
        consume_pointer <= consume_pointer + 1'b1;
        if (rx_last) frame_start_pointer <= consume_pointer + 1'b1;
      end
    end
  end

  // RELEASE
  // release_due is kept equal to release_pointer != frame_start_pointer without comparing the
  // two in the tick that steps them. A frame end puts frame_start_pointer past a byte that is not
  // yet released, so the release is due after it. Otherwise a due release ends when the next
  // pointer reaches frame_start_pointer.
  always_ff @(posedge clk_host) begin
    if (rst_power) begin
      release_pointer      <= '0;
      release_next_pointer <= POINTER_BITS'(1);
      release_due          <= 1'b0;
    end else begin
      if (release_due) begin
        release_pointer      <= release_next_pointer;
        release_next_pointer <= release_next_pointer + 1'b1;
      end

      if (!rst_host && pop && rx_last) release_due <= 1'b1;
      else if (release_due)            release_due <= release_next_pointer != frame_start_pointer;
    end
  end

  // READ PIPELINE
  // A fetch reaches the output three cycles later: EBR read, fabric register, output buffer.
  logic [8:0] read_low;
  logic [8:0] read_high;
  logic [8:0] landed_low;
  logic [8:0] landed_high;
  logic [8:0] landed_word;
  logic       read_bank;
  logic       landed_bank;
  logic       read_pending   = 1'b0;
  logic       landed_pending = 1'b0;

  always_ff @(posedge clk_host) begin
    if (fetch) begin
      read_low  <= memory_low[fetch_pointer[BANK_BITS-1:0]];
      read_high <= memory_high[fetch_pointer[BANK_BITS-1:0]];
      read_bank <= fetch_pointer[BANK_BITS];
    end
  end

  always_ff @(posedge clk_host) begin
    landed_low     <= read_low;
    landed_high    <= read_high;
    landed_bank    <= read_bank;
    read_pending   <= fetch;
    landed_pending <= read_pending;
    if (rst_host) begin
      read_pending   <= 1'b0;
      landed_pending <= 1'b0;
    end
  end

  assign landed_word = landed_bank ? landed_high : landed_low;

  // OUTPUT BUFFER
  // The output register and two spare entries, filled in order. Three places cover the three
  // cycles of fetch latency, so a reader that is always ready gets one byte per cycle.
  logic [8:0] spare_first  = '0;
  logic [8:0] spare_second = '0;
  logic       spare_first_valid  = 1'b0;
  logic       spare_second_valid = 1'b0;
  logic [2:0] occupancy;

  assign pop       = rx_valid && rx_ready;
  assign occupancy = 3'(rx_valid) + 3'(spare_first_valid) + 3'(spare_second_valid) + 3'(read_pending)
                     + 3'(landed_pending) - 3'(pop);
  assign fetch     = !rst_host && fetch_pointer != published_pointer_host && occupancy < 3'd3;

  always_ff @(posedge clk_host) begin
    if (pop || !rx_valid) begin
      if (spare_first_valid) {rx_last, rx_data} <= spare_first;
      else if (landed_pending) {rx_last, rx_data} <= landed_word;
      rx_valid <= spare_first_valid || landed_pending;

      if (spare_second_valid) spare_first <= spare_second;
      else if (landed_pending) spare_first <= landed_word;
      spare_first_valid <= spare_first_valid && (spare_second_valid || landed_pending);

      if (landed_pending) spare_second <= landed_word;
      spare_second_valid <= spare_second_valid && landed_pending;
    end else begin
      if (!spare_first_valid && landed_pending) spare_first <= landed_word;
      spare_first_valid <= spare_first_valid || landed_pending;

      if (!spare_second_valid && spare_first_valid && landed_pending) spare_second <= landed_word;
      spare_second_valid <= spare_second_valid || (spare_first_valid && landed_pending);
    end

    if (rst_host) begin
      rx_valid           <= 1'b0;
      spare_first_valid  <= 1'b0;
      spare_second_valid <= 1'b0;
    end
  end

endmodule
