// RGMII transmit pins: DDR data and control on clk_host, TXC from the 90-degree host clock.
module ofu_rgmii_tx (
  input  logic       clk_host,
  input  logic       clk_host_90,

  input  logic       tx_enable,
  input  logic       tx_error,
  input  logic [7:0] tx_byte,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // DATA AND CONTROL
  // TX_CTL carries TX_EN on the rising edge and TX_EN xor TX_ER on the falling edge.
  ODDRX1F #(.GSR("DISABLED")) u_tx_ctl_flop (
    .SCLK (clk_host),
    .RST  (1'b0),
    .D0   (tx_enable),
    .D1   (tx_enable ^ tx_error),
    .Q    (rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F #(.GSR("DISABLED")) u_txd_flop (
      .SCLK (clk_host),
      .RST  (1'b0),
      .D0   (tx_byte[i]),
      .D1   (tx_byte[i+4]),
      .Q    (rgmii_txd[i])
    );
  end

  // CLOCK
  // The clock leaves 2.0 ns after the data, so the PHY's own transmit delay stays off.
  ODDRX1F #(.GSR("DISABLED")) u_txc_flop (
    .SCLK (clk_host_90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
