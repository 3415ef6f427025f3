sources="rtl/common/sync_level.sv rtl/common/gray_crossing.sv rtl/common/held_crossing.sv
         rtl/readout/ofu_readout_counter.sv rtl/readout/ofu_event_fifo.sv rtl/readout/ofu_readout.sv"
clocks="clk_sys:160 clk_host:166"
