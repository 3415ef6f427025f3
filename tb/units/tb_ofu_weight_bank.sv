// Testbench of the weight bank swap with resets of each side in mid-traffic.
module tb_ofu_weight_bank;
  import ofu_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SYS_PERIOD  = 8334;
  localparam int HOST_PERIOD = 8000;

  logic clk_sys = 1'b0;
  logic clk_host = 1'b0;
  bit sys_running = 1'b1;               // 0 stops clk_sys low, as in a crossing-clock loss

  always #(SYS_PERIOD / 2) clk_sys = sys_running ? ~clk_sys : 1'b0;
  always #(HOST_PERIOD / 2) clk_host = ~clk_host;

  // DUT
  logic rst_host, rst_sys;
  logic requested_bank;
  logic active_bank_host, armed;
  logic bunch_zero;
  logic active_bank;
  logic [3:0] active_bank_engine;

  ofu_weight_bank dut (.*);

  int errors = 0;
  int swaps = 0;
  int returns = 0;

  task automatic fail(input string message);
    $display("FAIL at %0t ps: %s", $time, message);
    errors++;
    if (errors > 20) $fatal(1, "FAIL too many errors");
  endtask

  // EXPECTED ACTIVE BANK
  // The requested level must be stable for six ticks before a bunch_zero
  // tick to be certain of the swap (two clk_host delay registers and the
  // synchronizer). The testbench marks the expectation unknown if it is not.
  logic    expected_active = 1'b0;
  bit      expected_known = 1'b1;
  realtime requested_changed = 0;
  realtime active_changed = 0;
  logic    active_seen = 1'b0;

  always @(posedge clk_sys) begin
    if (bunch_zero === 1'b1 && rst_sys === 1'b0) begin
      expected_active <= requested_bank;
      expected_known  <= ($realtime - requested_changed) >= 6 * SYS_PERIOD;
    end
  end

  always @(negedge clk_sys) begin
    if (active_bank_engine !== {4{active_bank}})
      fail($sformatf("engine copies %b differ from active_bank %b", active_bank_engine, active_bank));
    if (active_bank !== 1'b0 && active_bank !== 1'b1) fail("active_bank unknown");
    else if (expected_known && active_bank !== expected_active)
      fail($sformatf("active_bank %b, expected %b", active_bank, expected_active));
    if (active_bank !== active_seen) begin
      active_changed = $realtime - SYS_PERIOD / 2;
      active_seen = active_bank;
      swaps++;
    end
  end

  // DRAIN POINT
  // The returned bank must enter the host synchronizer exactly when the last
  // old-bank pair leaves the engines, ENGINE_LATENCY - 1 ticks after the swap.
  // Checked at the synchronizer input, because the host-side delay of one to
  // two host cycles would hide a line that is a tick short.
  int ticks_since_swap = 0;
  logic drain_seen = 1'b0;
  logic active_last = 1'b0;

  always @(negedge clk_sys) begin
    if (active_bank !== active_last) ticks_since_swap = 0;
    else ticks_since_swap++;
    active_last = active_bank;
    if (dut.sync_active.d !== drain_seen) begin
      if (ticks_since_swap != ENGINE_LATENCY - 1)
        fail($sformatf("returned bank entered the host synchronizer %0d ticks after the swap, expected %0d",
                       ticks_since_swap, ENGINE_LATENCY - 1));
      drain_seen = dut.sync_active.d;
    end
  end

  // RETURNED BANK
  // The host may write the old bank as soon as it sees the new one, so the
  // return must wait until the last pair that read the old bank has left the
  // engines. That pair has its strobe on the bunch_zero tick at the latest and
  // its result registered 19 edges after the swap edge. The host sees the
  // bank two or three host cycles after the engines drain.
  localparam realtime RETURN_MIN = (ENGINE_LATENCY - 1) * SYS_PERIOD;
  localparam realtime RETURN_MAX = ENGINE_LATENCY * SYS_PERIOD + 4 * HOST_PERIOD;
  logic host_seen = 1'b0;

  always @(negedge clk_host) begin
    if (armed !== (requested_bank != active_bank_host))
      fail($sformatf("armed %b with requested %b and returned active %b", armed, requested_bank, active_bank_host));
    if (active_bank_host !== host_seen) begin
      realtime elapsed;
      elapsed = $realtime - active_changed;
      returns++;
      if (active_bank_host !== active_bank)
        fail($sformatf("active_bank_host %b differs from active_bank %b", active_bank_host, active_bank));
      else if (elapsed < RETURN_MIN || elapsed > RETURN_MAX)
        fail($sformatf("active bank returned %0.1f ns after the swap, expected %0.1f to %0.1f ns",
                       elapsed / 1000.0, RETURN_MIN / 1000.0, RETURN_MAX / 1000.0));
      host_seen = active_bank_host;
    end
  end

  // STIMULUS
  task automatic sys_ticks(input int count);
    repeat (count) @(negedge clk_sys);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(negedge clk_host);
  endtask

  task automatic pulse_bunch_zero();
    @(negedge clk_sys);
    bunch_zero = 1'b1;
    @(negedge clk_sys);
    bunch_zero = 1'b0;
  endtask

  task automatic set_request(input logic value);
    requested_bank    = value;
    requested_changed = $realtime;
  endtask

  task automatic request(input logic value);
    @(negedge clk_host);
    set_request(value);
  endtask

  task automatic expect_state(input string step, input logic active, input logic host_active);
    if (active_bank !== active || active_bank_host !== host_active)
      fail($sformatf("%s: active %b host %b, expected %b %b", step, active_bank, active_bank_host,
                     active, host_active));
  endtask

  // A swap is complete once the host side has seen it.
  task automatic settle();
    sys_ticks(ENGINE_LATENCY + 10);
  endtask

  // SEQUENCE
  initial begin
    rst_sys        = 1'b1;
    rst_host       = 1'b1;
    requested_bank = 1'b0;
    bunch_zero     = 1'b0;
    sys_ticks(10);
    rst_sys = 1'b0;
    host_cycles(3);
    rst_host = 1'b0;
    settle();
    expect_state("power-on", 1'b0, 1'b0);

    // Swap only at bunch_zero
    request(1'b1);
    sys_ticks(100);
    expect_state("requested, no bunch_zero", 1'b0, 1'b0);
    if (armed !== 1'b1) fail("not armed while the swap waits");
    pulse_bunch_zero();
    settle();
    expect_state("swap to 1", 1'b1, 1'b1);
    if (armed !== 1'b0) fail("armed after the swap completed");
    pulse_bunch_zero();
    settle();
    expect_state("bunch_zero without request", 1'b1, 1'b1);

    // Trigger reset while armed, bunch_zero ignored in reset, then a bunch_zero on the first tick after it
    request(1'b0);
    sys_ticks(10);
    @(negedge clk_sys);
    rst_sys = 1'b1;
    sys_ticks(5);
    pulse_bunch_zero();
    sys_ticks(5);
    expect_state("bunch_zero in trigger reset", 1'b1, 1'b1);
    if (armed !== 1'b1) fail("not armed during the trigger reset");
    @(negedge clk_sys);
    rst_sys    = 1'b0;
    bunch_zero = 1'b1;
    @(negedge clk_sys);
    bunch_zero = 1'b0;
    settle();
    expect_state("bunch_zero in the first tick after trigger reset", 1'b0, 1'b0);

    // Trigger reset without a swap
    @(negedge clk_sys);
    rst_sys = 1'b1;
    sys_ticks(20);
    rst_sys = 1'b0;
    settle();
    expect_state("trigger reset alone", 1'b0, 1'b0);

    // Host reset while armed, then the swap completes
    request(1'b1);
    host_cycles(10);
    rst_host = 1'b1;
    host_cycles(10);
    expect_state("in host reset", 1'b0, 1'b0);
    rst_host = 1'b0;
    host_cycles(1);
    if (armed !== 1'b1) fail("swap lost by the host reset");
    pulse_bunch_zero();
    settle();
    expect_state("swap after host reset", 1'b1, 1'b1);

    // Host reset during the return, and a request in the first host cycle after it
    pulse_bunch_zero();
    sys_ticks(3);
    request(1'b0);
    sys_ticks(10);
    pulse_bunch_zero();
    sys_ticks(5);
    @(negedge clk_host);
    rst_host = 1'b1;
    host_cycles(4);
    rst_host = 1'b0;
    settle();
    expect_state("host reset during the return", 1'b0, 1'b0);
    @(negedge clk_host);
    rst_host = 1'b1;
    host_cycles(6);
    rst_host = 1'b0;
    set_request(1'b1);
    @(negedge clk_host);
    if (armed !== 1'b1) fail("request in the first host cycle after reset not armed");
    sys_ticks(10);
    pulse_bunch_zero();
    settle();
    expect_state("request in the first host cycle after reset", 1'b1, 1'b1);

    // Both resets together, the active bank survives
    @(negedge clk_host);
    rst_host = 1'b1;
    rst_sys  = 1'b1;
    sys_ticks(30);
    rst_host = 1'b0;
    rst_sys  = 1'b0;
    settle();
    expect_state("both resets", 1'b1, 1'b1);

    // Swap on a bunch_zero every crossing of a short orbit
    request(1'b0);
    for (int crossing = 0; crossing < 180; crossing++) begin
      if (crossing % 60 == 0) pulse_bunch_zero();
      else sys_ticks(3);
    end
    settle();
    expect_state("orbit of 60 crossings", 1'b0, 1'b0);

    // Armed, then clk_sys lost before the bunch-counter reset. The trigger
    // reset covers the loss, and the swap completes at the first bunch_zero
    // after the path restarts.
    request(1'b1);
    sys_ticks(10);
    @(negedge clk_sys);
    rst_sys = 1'b1;
    sys_ticks(2);
    sys_running = 1'b0;
    host_cycles(400);
    if (armed !== 1'b1) fail("swap lost during the clock loss");
    sys_running = 1'b1;
    sys_ticks(20);
    expect_state("clock loss while armed", 1'b0, 1'b0);
    rst_sys = 1'b0;
    pulse_bunch_zero();
    settle();
    expect_state("swap after the clock loss", 1'b1, 1'b1);
    if (armed !== 1'b0) fail("armed after the swap that followed the clock loss");

    if (swaps != 7 || returns != 7) fail($sformatf("%0d swaps and %0d returns, expected 7 each", swaps, returns));
    if (errors != 0) begin
      $display("FAIL tb_ofu_weight_bank: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_ofu_weight_bank: %0d swaps", swaps);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL time-out");
  end

endmodule
