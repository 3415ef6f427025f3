sources="rtl/common/sync_level.sv rtl/spy/ofu_spy.sv"
clocks="clk_sys:160 clk_host:166"
