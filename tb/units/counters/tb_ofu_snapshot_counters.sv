// Testbench of the counter bank against a plain model, with every counter started close to its wrap.
module tb_ofu_snapshot_counters #(
  parameter int COUNTERS = 28
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int INDEX_WIDTH = $clog2(COUNTERS);

  logic                         clk = 1'b0;
  logic                         clear = 1'b0;
  logic [COUNTERS-1:0]          count = '0;
  logic                         snapshot = 1'b0;
  logic [INDEX_WIDTH-1:0]       read_index = '0;
  logic                         read_lookup = 1'b0;
  logic [COUNTERS-1:0]          read_select = '0;
  logic [31:0]                  read_value;

  ofu_snapshot_counters #(.COUNTERS (COUNTERS)) u_bank (
    .clk         (clk),
    .clear       (clear),
    .count       (count),
    .snapshot    (snapshot),
    .read_index  (read_index),
    .read_lookup (read_lookup),
    .read_select (read_select),
    .read_value  (read_value)
  );

  always #4000 clk = !clk;

  // MODEL
  // Events and snapshots are registered once, as in the bank.
  logic [COUNTERS-1:0][31:0] running = '0;
  logic [COUNTERS-1:0][31:0] latched = '0;
  logic [COUNTERS-1:0]       count_registered = '0;
  logic                      snapshot_registered = 1'b0;

  always @(posedge clk) begin
    if (clear) begin
      running <= '0;
      latched <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (count_registered[c])  running[c] <= running[c] + 1'b1;
        if (snapshot_registered)  latched[c] <= running[c];
      end
    end
    count_registered    <= count;
    snapshot_registered <= snapshot;
  end

  // START STATE
  // Counters start a few thousand events below 2**32 so that every one wraps in the run. The
  // bank is loaded in its own encoding while the ring is at rotation zero.
  function automatic logic [INDEX_WIDTH-1:0] low_state(input int events);
    logic [INDEX_WIDTH-1:0] state = '0;
    for (int i = 0; i < events; i++) state = u_bank.low_step(state);
    return state;
  endfunction

  task automatic load_start();
    logic [31:0] start;
    for (int c = 0; c < COUNTERS; c++) begin
      start = 32'hFFFF_FFFF - 32'(c * 997) - 32'($urandom % 5000);
      running[c]        = start;
      u_bank.high[c]    = start[31:INDEX_WIDTH];
      u_bank.low[c]     = low_state(int'(start[INDEX_WIDTH-1:0]));
    end
  endtask

  // STIMULUS AND CHECK
  // A read gives its index one tick, its lookup the next and its one-hot select the tick after,
  // and the value is due one tick later. It must equal the model's latched count of the select
  // tick.
  int          errors = 0;
  int          checks = 0;
  int          wrapped = 0;
  int          rate = 100;
  int          ticks = 200000;
  bit          index_valid = 1'b0;
  logic [INDEX_WIDTH-1:0] lookup_index = '0;
  bit          due_select = 1'b0;
  bit          due_value = 1'b0;
  logic [31:0] expected_select = '0;
  logic [31:0] expected_value = '0;

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ticks=%d", ticks));
    void'($urandom(seed));

    #100;
    if (u_bank.rotation != '0) begin
      $display("FAIL counters: bank not at rotation zero at the start");
      $finish;
    end
    load_start();

    for (int t = 0; t < ticks; t++) begin
      @(posedge clk);
      #1;
      due_value      = due_select;
      expected_value = expected_select;
      due_select     = read_lookup;
      read_select    = '0;
      if (read_lookup) begin
        read_select[lookup_index] = 1'b1;
        expected_select           = latched[lookup_index];
      end else if ($urandom % 2) begin
        read_select = COUNTERS'({$urandom, $urandom});
      end
      read_lookup  = index_valid;
      lookup_index = read_index;

      if (due_value) begin
        checks++;
        if (expected_value < 32'h0001_0000 && expected_value != '0) wrapped++;
        if (read_value !== expected_value) begin
          errors++;
          if (errors <= 10) $display("FAIL counters: tick %0d read %08h, expected %08h", t, read_value, expected_value);
        end
      end

      if (t % 5000 == 0) rate = ($urandom % 3 == 0) ? int'($urandom % 100) : 100;
      for (int c = 0; c < COUNTERS; c++) count[c] = ($urandom % 100) < rate;
      snapshot    = ($urandom % 10 == 0) || (snapshot && $urandom % 2 == 1);
      clear       = t > ticks / 2 && $urandom % 40000 == 0;
      index_valid = $urandom % 4 != 0;
      read_index  = INDEX_WIDTH'($urandom % COUNTERS);
    end

    $display("%0d counters, %0d reads checked, %0d of them after the wrap", COUNTERS, checks, wrapped);
    if (errors == 0 && wrapped > 1000) $display("PASS counters %0d", COUNTERS);
    else $display("FAIL counters %0d: %0d mismatches", COUNTERS, errors);
    $finish;
  end

endmodule
