# RGMII CELL STAND-INS
# The DDR and delay cells must sit on top-level pins, which an out-of-context run does not have,
# so they are replaced by fabric flops on the same clock edges.
cat > "$out/eth_link_io.sv" <<'EOF_IO'
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input logic A, output logic Z);
  assign Z = A;
endmodule

module IDDRX1F #(parameter GSR = "ENABLED") (input logic D, input logic SCLK, input logic RST, output logic Q0, output logic Q1);
  logic falling;
  always_ff @(negedge SCLK) falling <= D;
  always_ff @(posedge SCLK) {Q0, Q1} <= {D, falling};
endmodule

module ODDRX1F #(parameter GSR = "ENABLED") (input logic SCLK, input logic RST, input logic D0, input logic D1, output logic Q);
  always_ff @(posedge SCLK) Q <= D0 ^ D1;
endmodule
EOF_IO

sources="$out/eth_link_io.sv rtl/common/sync_level.sv rtl/common/gray_crossing.sv rtl/common/held_crossing.sv
         rtl/host/ofu_rgmii_rx.sv rtl/host/ofu_rgmii_tx.sv rtl/host/ofu_mac_rx.sv rtl/host/ofu_mac_tx.sv
         rtl/host/ofu_rx_fifo.sv rtl/host/ofu_mdio.sv rtl/host/ofu_eth_link.sv"
clocks="clk_host:166 clk_rx:166"
