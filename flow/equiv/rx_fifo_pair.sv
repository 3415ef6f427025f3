// Old and new receive FIFO side by side on the same random stimulus, every output compared.
module rx_fifo_pair;

  logic clk_rx = 1'b0;
  logic clk_host = 1'b0;

  always #4000 clk_rx = ~clk_rx;
  always #4003 clk_host = ~clk_host;

  // STIMULUS
  logic       rst_rx = 1'b1;
  logic       rst_power_rx = 1'b1;
  logic       write_enable = 1'b0;
  logic [7:0] write_data = '0;
  logic       write_last = 1'b0;
  logic       frame_commit = 1'b0;
  logic       frame_abort = 1'b0;
  logic       rst_host = 1'b1;
  logic       rst_power = 1'b1;
  logic       rx_ready = 1'b0;

  // OUTPUTS
  typedef struct packed {
    logic       rx_valid;
    logic [7:0] rx_data;
    logic       rx_last;
  } host_outputs_t;

  logic          overflow_old, overflow_new;
  host_outputs_t host_old, host_new;

  ofu_rx_fifo_reference u_old (
    .clk_rx, .rst_rx, .rst_power_rx, .write_enable, .write_data, .write_last, .frame_commit,
    .frame_abort, .frame_overflow (overflow_old), .clk_host, .rst_host, .rst_power,
    .rx_valid (host_old.rx_valid), .rx_data (host_old.rx_data), .rx_last (host_old.rx_last), .rx_ready
  );

  ofu_rx_fifo u_new (
    .clk_rx, .rst_rx, .rst_power_rx, .write_enable, .write_data, .write_last, .frame_commit,
    .frame_abort, .frame_overflow (overflow_new), .clk_host, .rst_host, .rst_power,
    .rx_valid (host_new.rx_valid), .rx_data (host_new.rx_data), .rx_last (host_new.rx_last), .rx_ready
  );

  // COMPARISON
  int mismatches = 0;
  int frames_read = 0;
  int overflows = 0;
  int host_resets = 0;

  always @(posedge clk_host) begin
    if (host_old !== host_new) begin
      mismatches++;
      if (mismatches <= 5) $display("MISMATCH clk_host at %0t ns: old %h new %h", $time / 1000, host_old, host_new);
    end
    if (host_new.rx_valid && rx_ready && host_new.rx_last) frames_read++;
  end

  always @(posedge clk_rx) begin
    if (overflow_old !== overflow_new) begin
      mismatches++;
      if (mismatches <= 5) $display("MISMATCH clk_rx at %0t ns: overflow old %b new %b", $time / 1000, overflow_old, overflow_new);
    end
    if (overflow_new) overflows++;
  end

  // WRITE SIDE
  // Frames of random length with random gaps, each committed or aborted after its last byte.
  // Reading slows down now and then, so the FIFO fills and frames overflow.
  int seed = 1;
  int frames;
  int ready_percent = 90;

  task automatic rx_tick();
    @(posedge clk_rx);
    #1000;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("frames=%d", frames)) frames = 3000;

    repeat (10) rx_tick();
    rst_power_rx <= 1'b0;
    rst_rx       <= 1'b0;

    for (int f = 0; f < frames; f++) begin
      int length;

      length = $urandom_range(0, 3) == 0 ? $urandom_range(1000, 1600) : $urandom_range(1, 80);

      for (int i = 0; i < length; i++) begin
        write_enable <= 1'b1;
        write_data   <= 8'($urandom);
        write_last   <= i == length - 1;
        rx_tick();
      end
      write_enable <= 1'b0;
      write_last   <= 1'b0;
      frame_commit <= $urandom_range(0, 9) != 0;
      frame_abort  <= 1'b0;
      rx_tick();
      if (!frame_commit) frame_abort <= 1'b1;
      frame_commit <= 1'b0;
      rx_tick();
      frame_abort <= 1'b0;
      if ($urandom_range(0, 99) == 0) begin
        rst_rx <= 1'b1;
        rx_tick();
        rst_rx <= 1'b0;
      end
      repeat ($urandom_range(0, 20)) rx_tick();
      if (f % 100 == 99) ready_percent = (ready_percent > 50) ? $urandom_range(1, 10) : $urandom_range(60, 100);
    end

    repeat (20000) rx_tick();
    if (mismatches == 0 && frames_read > frames / 5 && overflows > 0 && host_resets > 0)
      $display("PASS rx_fifo pair: %0d frames written, %0d read, %0d overflow cycles, %0d host resets",
               frames, frames_read, overflows, host_resets);
    else
      $display("FAIL rx_fifo pair: %0d mismatches, %0d frames read, %0d overflow cycles, %0d host resets",
               mismatches, frames_read, overflows, host_resets);
    $finish;
  end

  // READ SIDE
  initial begin
    repeat (12) @(posedge clk_host);
    #1000;
    rst_power <= 1'b0;
    rst_host  <= 1'b0;
    forever begin
      @(posedge clk_host);
      #1000;
      rx_ready <= $urandom_range(0, 99) < ready_percent;
      rst_host <= $urandom_range(0, 19999) == 0;
      if (rst_host) host_resets++;
    end
  end

endmodule
