// Transmit side of an RGMII PHY with its delay off: decodes both TXC edges and checks every frame.
module tb_eth_tx_phy
  import tb_eth_pkg::*;
(
  input logic       rgmii_txc,
  input logic       rgmii_tx_ctl,
  input logic [3:0] rgmii_txd
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int SETUP_HOLD_PS = 1000;    // RGMII 2.0 receiver at the PHY
  localparam int HALF_PS       = 4000;
  localparam int MINIMUM_GAP   = 12;

  // STATUS
  int     frames = 0;
  int     gap = 1000;                      // TXC cycles since TX_EN fell
  bit     in_frame = 1'b0;
  int     shortest_gap = 1000;

  // SETUP AND HOLD
  longint last_data_change = 0;
  longint last_clock_edge = 0;

  always @(rgmii_tx_ctl or rgmii_txd) begin
    if ($time - last_clock_edge < longint'(SETUP_HOLD_PS) && last_clock_edge > 0)
      fail($sformatf("TXD or TX_CTL changed %0d ps after a TXC edge", $time - last_clock_edge));
    last_data_change = $time;
  end

  always @(rgmii_txc) begin
    if ($time - last_data_change < longint'(SETUP_HOLD_PS) && last_data_change > 0)
      fail($sformatf("TXD or TX_CTL changed %0d ps before a TXC edge", $time - last_data_change));
    // A running TXC must keep exactly 125 MHz, so only restarts may show other intervals.
    if (last_clock_edge > 0 && $time - last_clock_edge < longint'(3 * HALF_PS) &&
        $time - last_clock_edge != longint'(HALF_PS))
      fail($sformatf("TXC half period of %0d ps", $time - last_clock_edge));
    last_clock_edge = $time;
  end

  // DECODING
  logic       rising_ctl = 1'b0;
  logic [3:0] rising_nibble = '0;
  bytes_t     received;

  always @(posedge rgmii_txc) begin
    rising_ctl    = rgmii_tx_ctl;
    rising_nibble = rgmii_txd;
  end

  always @(negedge rgmii_txc) begin
    logic       enable;
    logic       error;
    logic [7:0] value;
    enable = rising_ctl;
    error  = rising_ctl ^ rgmii_tx_ctl;
    value  = {rgmii_txd, rising_nibble};
    if (error) fail($sformatf("TX_ER asserted with TX_EN %0d", enable));

    if (enable) begin
      if (!in_frame) begin
        if (gap < MINIMUM_GAP) fail($sformatf("gap of %0d bytes before a frame", gap));
        if (frames > 0 && gap < shortest_gap) shortest_gap = gap;
        in_frame = 1'b1;
        received.delete();
      end
      received.push_back(value);
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        check_frame();
        gap = 0;
      end
      if (gap < 1000) gap++;
    end
  end

  // FRAME CHECK
  // Preamble and SFD, the host bytes, zero padding to 60 bytes and the FCS over all of them.
  function automatic void check_frame();
    bytes_t expected;
    bytes_t body;
    int     length;
    logic [31:0] fcs;
    logic [31:0] sent_fcs;
    frames++;
    if (received.size() < 8 + 60 + 4) begin
      fail($sformatf("frame of %0d bytes on the pins, below the 72 of a minimum frame", received.size()));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (received[i] != 8'h55) fail($sformatf("preamble byte %0d is 0x%02x", i, received[i]));
    if (received[7] != 8'hD5) fail($sformatf("SFD is 0x%02x", received[7]));

    length = received.size() - 12;
    for (int i = 0; i < length; i++) body.push_back(received[8 + i]);
    for (int i = 0; i < 4; i++) sent_fcs[8 * i +: 8] = received[8 + length + i];
    fcs = frame_fcs(body, length);
    if (sent_fcs != fcs) fail($sformatf("FCS 0x%08x, expected 0x%08x", sent_fcs, fcs));

    if (transmit_expected.size() == 0) begin
      fail($sformatf("frame of %0d bytes that the host side never gave", length));
      return;
    end
    expected = transmit_expected.pop_front();
    transmit_checked++;
    if (length != (expected.size() < 60 ? 60 : expected.size())) begin
      fail($sformatf("frame of %0d bytes before the FCS for %0d host bytes", length, expected.size()));
      return;
    end
    foreach (expected[i])
      if (body[i] != expected[i]) begin
        fail($sformatf("byte %0d of a %0d-byte frame is 0x%02x, expected 0x%02x", i, length, body[i],
                       expected[i]));
        return;
      end
    for (int i = expected.size(); i < length; i++)
      if (body[i] != 8'h00) begin
        fail($sformatf("padding byte %0d is 0x%02x", i, body[i]));
        return;
      end
  endfunction

endmodule
