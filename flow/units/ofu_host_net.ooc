sources="rtl/host/ofu_net_receive.sv rtl/host/ofu_net_transmit.sv rtl/host/ofu_readout_sender.sv rtl/host/ofu_host_net.sv"
clocks="clk_host:166"
