// Clock and reset controller on clk_host: power-on reset, trigger PLL start-up, loss detection and relock.
module ofu_reset_control #(
  parameter int POWER_ON_CYCLES        = 1024,     // 8.2 us after the host PLL locks
  parameter int PLL_RESET_CYCLES       = 128,      // 1 us
  parameter int LOCK_STABLE_CYCLES     = 1024,     // 8.2 us of continuous lock
  parameter int LOCK_TIMEOUT_CYCLES    = 2097152,  // 16.8 ms, then the PLL is reset again
  parameter int GEAR_STEP_CYCLES       = 16,
  parameter int MEASURE_TIMEOUT_CYCLES = 131072,   // 1.05 ms
  parameter int HEARTBEAT_TIMEOUT      = 64,       // 512 ns without a clk_sys heartbeat edge
  parameter int RX_EDGE_GAP_CYCLES     = 16,       // 128 ns without a clk_rx heartbeat edge
  parameter int RX_PRESENT_EDGES       = 32        // 2.0 us of clk_rx heartbeat at 125 MHz
) (
  input  logic        clk_host,
  input  logic        host_locked,       // asynchronous
  input  logic        trigger_locked,    // asynchronous
  input  logic        heartbeat,         // clk_sys, toggles every 8 ticks
  input  logic        phase_done,        // clk_sys level
  input  logic        phase_lost,        // clk_sys level
  input  logic        phase_corrected,   // clk_sys level
  input  logic        rx_heartbeat,      // clk_rx, toggles every 8 cycles
  input  logic        rx_link_up,        // clk_rx level
  input  logic        host_reset_request,     // clk_host, one cycle
  input  logic        trigger_reset_request,  // clk_host, one cycle

  // RESETS
  output logic        rst_power     = 1'b1,   // clk_host, power-on only
  output logic        rst_host      = 1'b1,   // clk_host, power-on or host command
  output logic        trigger_reset = 1'b1,   // to the clk_sys reset synchronizer
  output logic        trigger_reset_spy       = 1'b1,  // copies of trigger_reset for the clk_host
  output logic        trigger_reset_trace     = 1'b1,  // gates of the spy, the trace capture and
  output logic        trigger_reset_host      = 1'b1,  // the host registers
  output logic        measure_reset = 1'b1,   // to the phase measurement reset synchronizer
  output logic        receive_reset = 1'b1,   // to the clk_rx reset synchronizer

  // TRIGGER CLOCK CONTROL
  output logic        pll_reset     = 1'b1,
  output logic        eclk_stop     = 1'b1,
  output logic        clkdiv_reset  = 1'b1,

  // STATUS
  output logic [2:0]  state,
  output logic        trigger_running,
  output logic        host_pll_locked,
  output logic        trigger_pll_locked,
  output logic        clock_present,
  output logic        heartbeat_present,
  output logic        phase_passed,
  output logic        phase_failed,
  output logic        receive_clock_present,
  output logic        receive_link_up,
  output logic [31:0] clock_loss_count,
  output logic [31:0] trigger_reset_count,
  output logic [31:0] start_failure_count,
  output logic [31:0] phase_correction_count
);

  typedef enum logic [2:0] {
    POWER_ON     = 3'd0,
    PLL_RESET    = 3'd1,
    PLL_WAIT     = 3'd2,
    DIV_RELEASE  = 3'd3,
    ECLK_START   = 3'd4,
    MEASURE      = 3'd5,
    RUN          = 3'd6
  } state_t;

  state_t current = POWER_ON;
  logic [21:0] timer;
  logic [21:0] lock_timer;

  // SYNCHRONIZERS
  logic host_locked_sync;
  logic trigger_locked_sync;
  logic heartbeat_sync;
  logic phase_done_sync;
  logic phase_lost_sync;
  logic phase_corrected_sync;
  logic rx_heartbeat_sync;
  logic rx_link_up_sync;

  sync_level #(.WIDTH(8)) u_sync (
    .clk (clk_host),
    .d   ({host_locked, trigger_locked, heartbeat, phase_done, phase_lost, phase_corrected,
           rx_heartbeat, rx_link_up}),
    .q   ({host_locked_sync, trigger_locked_sync, heartbeat_sync, phase_done_sync, phase_lost_sync,
           phase_corrected_sync, rx_heartbeat_sync, rx_link_up_sync})
  );

  // POWER-ON RESET
  logic [10:0] power_on_count = '0;
  logic        power_on_done  = 1'b0;

  always_ff @(posedge clk_host) begin
    if (!host_locked_sync && !power_on_done) begin
      power_on_count <= '0;
    end else if (!power_on_done) begin
      power_on_count <= power_on_count + 1'b1;
      if (power_on_count == 11'(POWER_ON_CYCLES - 1)) power_on_done <= 1'b1;
    end
  end

  always_ff @(posedge clk_host) begin
    rst_power <= !power_on_done;
    rst_host  <= !power_on_done || host_reset_request;
  end

  // HEARTBEAT WATCH
  logic       heartbeat_last;
  logic [6:0] heartbeat_age;
  logic       heartbeat_lost;

  always_ff @(posedge clk_host) begin
    heartbeat_last <= heartbeat_sync;
    if (heartbeat_sync != heartbeat_last || current == ECLK_START)
      heartbeat_age <= '0;
    else if (!heartbeat_lost)
      heartbeat_age <= heartbeat_age + 1'b1;
  end

  assign heartbeat_lost = heartbeat_age >= 7'(HEARTBEAT_TIMEOUT);

  logic clock_lost;
  assign clock_lost = !trigger_locked_sync || heartbeat_lost;

  // RECEIVE CLOCK WATCH
  // RXC counts as present only after RX_PRESENT_EDGES heartbeat edges in a row, each less than
  // RX_EDGE_GAP_CYCLES after the one before. An RXC of 25 or 2.5 MHz leaves a gap before every
  // edge, so the receive reset stays held while the PHY runs at 100 or 10 Mb/s.
  localparam int GAP_BITS = $clog2(RX_EDGE_GAP_CYCLES + 1);
  localparam int RUN_BITS = $clog2(RX_PRESENT_EDGES + 1);

  logic                rx_heartbeat_last;
  logic                rx_heartbeat_edge;
  logic [GAP_BITS-1:0] rx_edge_gap;
  logic [RUN_BITS-1:0] rx_edge_run;
  logic                rx_gap_seen;
  logic                rx_clock_present;

  assign rx_heartbeat_edge = rx_heartbeat_sync != rx_heartbeat_last;
  assign rx_gap_seen       = rx_edge_gap == GAP_BITS'(RX_EDGE_GAP_CYCLES);
  assign rx_clock_present  = rx_edge_run == RUN_BITS'(RX_PRESENT_EDGES);

  always_ff @(posedge clk_host) begin
    rx_heartbeat_last <= rx_heartbeat_sync;

    if (rst_power)
      rx_edge_gap <= GAP_BITS'(RX_EDGE_GAP_CYCLES);
    else if (rx_heartbeat_edge)
      rx_edge_gap <= '0;
    else if (!rx_gap_seen)
      rx_edge_gap <= rx_edge_gap + 1'b1;

    if (rst_power || rx_gap_seen)
      rx_edge_run <= '0;
    else if (rx_heartbeat_edge && !rx_clock_present)
      rx_edge_run <= rx_edge_run + 1'b1;
  end

  // RECEIVE RESET
  always_ff @(posedge clk_host) begin
    receive_reset <= rst_power || !rx_clock_present || !rx_link_up_sync;
  end

  // SEQUENCE
  always_ff @(posedge clk_host) begin
    if (rst_power) begin
      current             <= POWER_ON;
      timer               <= '0;
      lock_timer          <= '0;
      clock_loss_count       <= '0;
      trigger_reset_count    <= '0;
      start_failure_count    <= '0;
      phase_correction_count <= '0;
    end else begin
      timer <= timer + 1'b1;

      unique case (current)
        POWER_ON: begin
          current <= PLL_RESET;
          timer   <= '0;
        end

        PLL_RESET: begin
          if (timer == 22'(PLL_RESET_CYCLES - 1)) begin
            current    <= PLL_WAIT;
            timer      <= '0;
            lock_timer <= '0;
          end
        end

        // Lock must hold for LOCK_STABLE_CYCLES in a row, and the whole wait is bounded.
        PLL_WAIT: begin
          lock_timer <= lock_timer + 1'b1;
          if (!trigger_locked_sync) timer <= '0;
          if (lock_timer == 22'(LOCK_TIMEOUT_CYCLES - 1)) begin
            current             <= PLL_RESET;
            timer               <= '0;
            start_failure_count <= start_failure_count + 1'b1;
          end else if (trigger_locked_sync && timer == 22'(LOCK_STABLE_CYCLES - 1)) begin
            current <= DIV_RELEASE;
            timer   <= '0;
          end
        end

        DIV_RELEASE: begin
          if (!trigger_locked_sync) begin
            current <= PLL_RESET;
            timer   <= '0;
          end else if (timer == 22'(GEAR_STEP_CYCLES - 1)) begin
            current <= ECLK_START;
            timer   <= '0;
          end
        end

        ECLK_START: begin
          if (!trigger_locked_sync) begin
            current <= PLL_RESET;
            timer   <= '0;
          end else if (timer == 22'(GEAR_STEP_CYCLES - 1)) begin
            current <= MEASURE;
            timer   <= '0;
          end
        end

        MEASURE: begin
          if (clock_lost || timer == 22'(MEASURE_TIMEOUT_CYCLES - 1)) begin
            current             <= PLL_RESET;
            timer               <= '0;
            start_failure_count <= start_failure_count + 1'b1;
          end else if (phase_done_sync) begin
            current <= RUN;
            timer   <= '0;
            if (phase_corrected_sync) phase_correction_count <= phase_correction_count + 1'b1;
          end
        end

        // A host command runs the same restart as a clock loss.
        RUN: begin
          if (clock_lost || phase_lost_sync) begin
            current             <= PLL_RESET;
            timer               <= '0;
            clock_loss_count    <= clock_loss_count + 1'b1;
            trigger_reset_count <= trigger_reset_count + 1'b1;
          end else if (trigger_reset_request) begin
            current             <= PLL_RESET;
            timer               <= '0;
            trigger_reset_count <= trigger_reset_count + 1'b1;
          end
        end

        default: current <= PLL_RESET;
      endcase
    end
  end

  // OUTPUTS
  always_ff @(posedge clk_host) begin
    pll_reset     <= current == POWER_ON || current == PLL_RESET;
    eclk_stop     <= current == POWER_ON || current == PLL_RESET || current == PLL_WAIT || current == DIV_RELEASE;
    clkdiv_reset  <= current == POWER_ON || current == PLL_RESET || current == PLL_WAIT;
    measure_reset <= current != MEASURE && current != RUN;
  end

  // The spy, the trace capture and the host registers gate their clk_sys levels with copies of
  // their own, so that no gate net crosses the die from the controller. The copies are in a kept
  // process, because Yosys merges equal flops otherwise (flow/replicas.py checks the netlist).
  (* keep *) always_ff @(posedge clk_host) begin
    trigger_reset           <= current != RUN;
    trigger_reset_spy       <= current != RUN;
    trigger_reset_trace     <= current != RUN;
    trigger_reset_host      <= current != RUN;
  end

  assign state           = current;
  assign trigger_running = current == RUN;

  // STATUS
  assign host_pll_locked       = host_locked_sync;
  assign trigger_pll_locked    = trigger_locked_sync;
  assign clock_present         = !clock_lost;
  assign heartbeat_present     = !heartbeat_lost;
  assign phase_passed          = phase_done_sync;
  assign phase_failed          = phase_lost_sync;
  assign receive_clock_present = rx_clock_present;
  assign receive_link_up       = rx_link_up_sync;

endmodule
