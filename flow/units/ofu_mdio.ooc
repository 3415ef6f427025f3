sources="rtl/common/sync_level.sv rtl/host/ofu_mdio.sv"
clocks="clk_host:166"
