// RGMII receive pins to bytes on clk_rx, with the in-band link status.
module ofu_rgmii_rx (
  input  logic       clk_rx,              // RXC from its primary clock pin
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  output logic       rx_enable   = 1'b0,  // RX_DV
  output logic       rx_error    = 1'b0,  // RX_ER
  output logic [7:0] rx_byte     = '0,

  output logic       rx_link_up     = 1'b0,
  output logic       rx_speed_1000  = 1'b0,
  output logic       rx_full_duplex = 1'b0,
  output logic       rx_heartbeat   = 1'b0
);

  // INPUT DELAY AND DDR FLOPS
  // The delay is USER_DEFINED with the 59 taps of SCLK_ZEROHOLD, which matches the data path to
  // the SCLK insertion delay from a primary clock pin and so keeps the window that the PHY centres
  // on RXC. The mode name alone is not used because nextpnr then takes the DEL_VALUE of 0 that
  // synthesis writes for every DELAYG and sets no delay.
  localparam int INPUT_DELAY_TAPS = 59;

  logic [4:0] pad;
  logic [4:0] delayed;
  logic [4:0] rising;
  logic [4:0] falling;

  assign pad = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_pin
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (INPUT_DELAY_TAPS)
    ) u_delay (
      .A (pad[i]),
      .Z (delayed[i])
    );

    IDDRX1F #(.GSR("DISABLED")) u_flop (
      .D    (delayed[i]),
      .SCLK (clk_rx),
      .RST  (1'b0),
      .Q0   (rising[i]),
      .Q1   (falling[i])
    );
  end

  // BYTES
  // RX_CTL carries RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge.
  always_ff @(posedge clk_rx) begin
    rx_enable <= rising[4];
    rx_error  <= rising[4] ^ falling[4];
    rx_byte   <= {falling[3:0], rising[3:0]};
  end

  // IN-BAND STATUS
  // Taken only from idle cycles whose two nibbles agree.
  always_ff @(posedge clk_rx) begin
    if (!rx_enable && !rx_error && rx_byte[7:4] == rx_byte[3:0]) begin
      rx_link_up     <= rx_byte[0];
      rx_speed_1000  <= rx_byte[2:1] == 2'b10;
      rx_full_duplex <= rx_byte[3];
    end
  end

  // HEARTBEAT
  logic [2:0] beat_count = '0;

  always_ff @(posedge clk_rx) begin
    beat_count <= beat_count + 1'b1;
    if (beat_count == 3'd7) rx_heartbeat <= !rx_heartbeat;
  end

endmodule
