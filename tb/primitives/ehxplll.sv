// Behavioral model of the ECP5 EHXPLLL for integer multiplication with CLKOP feedback.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  timeunit 1ps;
  timeprecision 1ps;

  // Every input period is followed by CLKFB_DIV output periods that start on the input
  // edge, so the output tracks drift and stops with the input. LOCK rises after
  // lock_cycles input periods that agree within 1% and falls when the input stops
  // for two periods or RST is asserted. The lock time is shortened with
  // +pll_lock_cycles=N because the device needs milliseconds. A testbench can refuse
  // lock for whole attempts, each from an RST release to the next RST, by setting
  // refused_attempts before the release.
  int      lock_cycles;
  int      refused_attempts = 0;
  int      attempts_refused = 0;
  bit      refusing = 1'b0;
  int      stable;
  int      edges;
  realtime last_edge;
  realtime period;
  realtime clkos_delay;

  initial begin
    if (!$value$plusargs("pll_lock_cycles=%d", lock_cycles)) lock_cycles = 64;
    if (CLKI_DIV != 1 || FEEDBK_PATH != "CLKOP")
      $fatal(1, "EHXPLLL model: only CLKI_DIV 1 with CLKOP feedback is modelled");
    if (CLKOS_ENABLE == "ENABLED" && CLKOS_DIV != CLKOP_DIV)
      $fatal(1, "EHXPLLL model: CLKOS is modelled only with the divider of CLKOP");
    CLKOS     = 1'b0;
    clkos_delay = 0;
    CLKOP     = 1'b0;
    LOCK      = 1'b0;
    stable    = 0;
    edges     = 0;
    last_edge = 0;
    period    = 0;
  end

  // OUTPUT TRAIN
  task automatic emit(input realtime start, input realtime input_period);
    realtime half;
    half = input_period / (2 * CLKFB_DIV);
    for (int i = 0; i < CLKFB_DIV; i++) begin
      #(start + (2 * i) * half - $realtime);
      if (RST === 1'b1) return;
      CLKOP <= 1'b1;
      #(start + (2 * i + 1) * half - $realtime);
      CLKOP <= 1'b0;
    end
  endtask

  // LOSS WATCH
  task automatic watch(input int edge_number, input realtime timeout);
    #(timeout);
    if (edges == edge_number) begin
      LOCK   = 1'b0;
      stable = 0;
    end
  endtask

  // INPUT EDGES
  always @(posedge CLKI) begin
    realtime now;
    realtime measured;
    now      = $realtime;
    measured = now - last_edge;
    edges    = edges + 1;
    if (RST === 1'b1) begin
      stable = 0;
      LOCK   = 1'b0;
    end else if (edges > 1) begin
      if (period > 0 && measured > 0.99 * period && measured < 1.01 * period) stable = stable + 1;
      else stable = 0;
      period = measured;
      clkos_delay = measured / (CLKFB_DIV * CLKOP_DIV)
                    * ((CLKOS_CPHASE - CLKOP_CPHASE) + (CLKOS_FPHASE - CLKOP_FPHASE) / 8.0);
      if (stable >= lock_cycles && !refusing) LOCK = 1'b1;
      else if (stable == 0) LOCK = 1'b0;
      fork
        emit(now, measured);
        watch(edges, 2 * measured);
      join_none
    end
    last_edge = now;
  end

  always @(posedge RST) begin
    LOCK     = 1'b0;
    stable   = 0;
    refusing = 1'b0;
  end

  // REFUSED ATTEMPTS
  always @(negedge RST) begin
    if (refused_attempts > 0) begin
      refusing = 1'b1;
      refused_attempts--;
      attempts_refused++;
    end
  end

  // CLKOS is CLKOP shifted by its phase difference in VCO periods and eighths of one.
  always @(CLKOP) if (CLKOS_ENABLE == "ENABLED") CLKOS <= #(clkos_delay) CLKOP;

  assign CLKOS2   = 1'b0;
  assign CLKOS3   = 1'b0;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
