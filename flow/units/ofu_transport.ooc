sources="rtl/host/ofu_transport.sv"
clocks="clk_host:166"
