// Trigger and host clock generation: PLLs, edge clocks and the gearing clock divider.
module ofu_clocking (
  // PINS
  input  logic crossing_clk,            // 40 MHz, ULC GPLL input pair
  input  logic osc_clk,                 // 25 MHz local oscillator

  // CONTROL, ASYNCHRONOUS TO THE EDGE CLOCKS
  input  logic pll_reset,
  input  logic eclk_stop,
  input  logic clkdiv_reset,
  input  logic clkdiv_align,            // one clk_sys tick, slips clk_sys by one clk_edge cycle

  // CLOCKS
  output logic clk_edge_left,           // banks 6 and 7
  output logic clk_edge_right,          // banks 2 and 3
  output logic clk_sys,                 // gearing SCLK of both sides and all trigger logic
  output logic clk_host,
  output logic clk_host_90,             // clk_host 2.0 ns later, RGMII TXC only

  // STATUS
  output logic trigger_locked,
  output logic host_locked
);

  logic trigger_pll_out;
  logic host_pll_out;
  logic bridge_out;

  // TRIGGER PLL, 40 MHZ TO 240 MHZ
  (* FREQUENCY_PIN_CLKI = "40.000000", FREQUENCY_PIN_CLKOP = "240.000000", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (6),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOP_ENABLE    ("ENABLED"),
    .FEEDBK_PATH     ("CLKOP"),
    .PLL_LOCK_MODE   (0)
  ) u_trigger_pll (
    .CLKI         (crossing_clk),
    .CLKFB        (trigger_pll_out),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_reset),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (trigger_pll_out),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (trigger_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // EDGE CLOCKS
  ECLKSYNCB u_eclk_left (
    .ECLKI (trigger_pll_out),
    .STOP  (eclk_stop),
    .ECLKO (clk_edge_left)
  );

  // Only CLK0 is connected because a tied CLK1 cannot be reached by dedicated edge clock routing.
  ECLKBRIDGECS u_eclk_bridge (
    .CLK0   (trigger_pll_out),
    .SEL    (1'b0),
    .ECSOUT (bridge_out)
  );

  ECLKSYNCB u_eclk_right (
    .ECLKI (bridge_out),
    .STOP  (eclk_stop),
    .ECLKO (clk_edge_right)
  );

  // GEARING CLOCK
  // One divider serves the gearing of both sides, so every bank sees the same divided phase.
  CLKDIVF #(
    .GSR ("DISABLED"),
    .DIV ("2.0")
  ) u_clkdiv_left (
    .CLKI    (clk_edge_left),
    .RST     (clkdiv_reset),
    .ALIGNWD (clkdiv_align),
    .CDIVX   (clk_sys)
  );

  // HOST PLL, 25 MHZ TO 125 MHZ
  // CLKOS is delayed by one VCO period and two eighths, 1.6 + 0.4 ns, against CLKOP.
  (* FREQUENCY_PIN_CLKI = "25.000000", FREQUENCY_PIN_CLKOP = "125.000000", FREQUENCY_PIN_CLKOS = "125.000000", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (5),
    .CLKOS_CPHASE    (5),
    .CLKOS_FPHASE    (2),
    .CLKOS_ENABLE    ("ENABLED"),
    .FEEDBK_PATH     ("CLKOP"),
    .PLL_LOCK_MODE   (0)
  ) u_host_pll (
    .CLKI         (osc_clk),
    .CLKFB        (host_pll_out),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (host_pll_out),
    .CLKOS        (clk_host_90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (host_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  assign clk_host = host_pll_out;

endmodule
