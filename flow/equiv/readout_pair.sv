// Old and new readout side by side on the same random stimulus, every output compared.
module readout_pair;

  localparam int ORBIT = 60;

  logic clk_sys = 1'b0;
  logic clk_host = 1'b0;

  always #4167 clk_sys = ~clk_sys;
  always #4000 clk_host = ~clk_host;

  // STIMULUS
  logic             rst_sys = 1'b1;
  logic             rst_power_sys = 1'b1;
  logic             rst_power = 1'b1;
  logic [11:0]      bunch = '0;
  logic             timing_valid = 1'b0;
  logic             l1_accept = 1'b0;
  logic             ev_reset = 1'b0;
  logic             snapshot_sys = 1'b0;
  logic             match_strobe_in = 1'b0;
  logic [3:0][83:0] match_frame = '0;
  logic [3:0]       match_frame_ok = '0;
  logic [11:0]      match_bunch = '0;
  logic             match_played = 1'b0;
  logic             out_frame_strobe = 1'b0;
  logic [143:0]     out_frame = '0;
  logic [11:0]      out_frame_bunch = '0;
  logic             reg_request = 1'b0;
  logic             reg_write = 1'b0;
  logic [20:0]      reg_address = '0;
  logic [31:0]      reg_write_data = '0;
  logic [8:0]       event_read_address = '0;
  logic             event_release = 1'b0;

  // OUTPUTS
  typedef struct packed {
    logic         reg_done;
    logic [2:0]   reg_result;
    logic [31:0]  reg_read_data;
    logic [23:0]  event_number;
    logic         event_synchronized;
  } sys_outputs_t;

  typedef struct packed {
    logic [9:0]   event_words_waiting;
    logic [8:0]   event_read_pointer;
    logic [143:0] event_word;
  } host_outputs_t;

  sys_outputs_t  sys_old, sys_new;
  host_outputs_t host_old, host_new;

  ofu_readout_reference #(.ORBIT(ORBIT)) u_old (
    .clk_sys, .rst_sys, .rst_power_sys, .bunch, .timing_valid, .l1_accept, .ev_reset, .snapshot_sys,
    .match_strobe_in, .match_frame, .match_frame_ok, .match_bunch, .match_played, .out_frame_strobe,
    .out_frame, .out_frame_bunch, .reg_request, .reg_write, .reg_address, .reg_write_data,
    .reg_done (sys_old.reg_done), .reg_result (sys_old.reg_result), .reg_read_data (sys_old.reg_read_data),
    .event_number (sys_old.event_number), .event_synchronized (sys_old.event_synchronized),
    .clk_host, .rst_power, .event_words_waiting (host_old.event_words_waiting),
    .event_read_pointer (host_old.event_read_pointer), .event_read_address,
    .event_word (host_old.event_word), .event_release
  );

  ofu_readout #(.ORBIT(ORBIT)) u_new (
    .clk_sys, .rst_sys, .rst_power_sys, .bunch, .timing_valid, .l1_accept, .ev_reset, .snapshot_sys,
    .match_strobe_in, .match_frame, .match_frame_ok, .match_bunch, .match_played, .out_frame_strobe,
    .out_frame, .out_frame_bunch, .reg_request, .reg_write, .reg_address, .reg_write_data,
    .reg_done (sys_new.reg_done), .reg_result (sys_new.reg_result), .reg_read_data (sys_new.reg_read_data),
    .event_number (sys_new.event_number), .event_synchronized (sys_new.event_synchronized),
    .clk_host, .rst_power, .event_words_waiting (host_new.event_words_waiting),
    .event_read_pointer (host_new.event_read_pointer), .event_read_address,
    .event_word (host_new.event_word), .event_release
  );

  // COMPARISON
  int  mismatches = 0;
  int  gap_records = 0;
  int  truncated_records = 0;
  int  status_reads = 0;
  bit  compare = 1'b0;

  always @(posedge clk_sys) if (compare) begin
    if (sys_old !== sys_new) begin
      mismatches++;
      if (mismatches <= 5) $display("MISMATCH clk_sys at %0t ns: old %h new %h", $time / 1000, sys_old, sys_new);
    end
    if (u_new.decide_gap) gap_records++;
    if (u_new.decide_truncated) truncated_records++;
  end

  always @(posedge clk_host) if (compare) begin
    if (host_old !== host_new) begin
      mismatches++;
      if (mismatches <= 5) $display("MISMATCH clk_host at %0t ns: old %h new %h", $time / 1000, host_old, host_new);
    end
  end

  // DRIVERS
  // Inputs change 1 ns after an edge of their clock. Accepts come in bursts and the host releases
  // the event FIFO in bursts, so the FIFO runs full and the builder writes truncated and gap records.
  int ticks_left;
  int accept_percent = 30;
  int release_percent = 2;
  int seed = 1;

  task automatic sys_tick();
    @(posedge clk_sys);
    #1000;
  endtask

  task automatic register_access(input bit write, input logic [7:0] offset, input logic [31:0] data);
    reg_request    <= 1'b1;
    reg_write      <= write;
    reg_address    <= {13'h003, offset};
    reg_write_data <= data;
    sys_tick();
    reg_request <= 1'b0;
  endtask

  initial begin
    int phase = 0;
    int crossings = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("ticks=%d", ticks_left)) ticks_left = 200000;

    repeat (20) sys_tick();
    rst_power_sys <= 1'b0;
    rst_power     <= 1'b0;
    repeat (5) sys_tick();
    rst_sys <= 1'b0;
    compare <= 1'b1;
    repeat (5) sys_tick();
    register_access(1'b1, 8'h00, 32'd1);
    timing_valid <= 1'b1;

    while (ticks_left > 0) begin
      sys_tick();
      ticks_left--;

      // Crossing pattern
      phase = (phase + 1) % 3;
      match_strobe_in  <= phase == 0;
      out_frame_strobe <= phase == 1;
      if (phase == 0) begin
        crossings++;
        bunch       <= (bunch + 1) % ORBIT;
        match_bunch <= bunch;
        for (int k = 0; k < 4; k++) match_frame[k] <= {$urandom, $urandom, $urandom};
        match_frame_ok <= 4'($urandom);
        match_played   <= $urandom_range(0, 9) == 0;
      end
      if (phase == 1) begin
        out_frame       <= {$urandom, $urandom, $urandom, $urandom, $urandom};
        out_frame_bunch <= bunch;
      end
      l1_accept <= phase == 2 && $urandom_range(0, 99) < accept_percent;

      // Rates change now and then
      if ($urandom_range(0, 2999) == 0) accept_percent = $urandom_range(0, 90);
      if ($urandom_range(0, 2999) == 0) release_percent = $urandom_range(0, 60);

      ev_reset     <= $urandom_range(0, 19999) == 0;
      snapshot_sys <= $urandom_range(0, 4999) == 0;
      timing_valid <= $urandom_range(0, 49999) != 0;

      if ($urandom_range(0, 29999) == 0) begin
        rst_sys <= 1'b1;
        repeat ($urandom_range(3, 40)) sys_tick();
        rst_sys <= 1'b0;
      end

      if (!reg_request && $urandom_range(0, 199) == 0) begin
        status_reads++;
        reg_request <= 1'b1;
        reg_write   <= $urandom_range(0, 9) == 0;
        reg_address <= {13'h003, 6'($urandom_range(0, 11)), 2'b00};
        reg_write_data <= ($urandom_range(0, 1) == 0) ? 32'd1 : 32'($urandom_range(0, 511));
      end else begin
        reg_request <= 1'b0;
      end
    end

    compare <= 1'b0;
    if (mismatches == 0 && gap_records > 0 && truncated_records > 0)
      $display("PASS readout pair: %0d crossings, %0d gap and %0d truncated records, %0d register accesses",
               crossings, gap_records, truncated_records, status_reads);
    else
      $display("FAIL readout pair: %0d mismatches, %0d gap and %0d truncated records",
               mismatches, gap_records, truncated_records);
    $finish;
  end

  always @(posedge clk_host) begin
    #1000;
    event_release      <= $urandom_range(0, 99) < release_percent;
    event_read_address <= 9'($urandom);
  end

endmodule
