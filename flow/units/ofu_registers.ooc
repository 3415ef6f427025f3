sources="rtl/common/sync_level.sv rtl/common/gray_crossing.sv rtl/common/held_crossing.sv
         rtl/regs/ofu_snapshot_counter.sv rtl/regs/ofu_bridge_host.sv rtl/regs/ofu_bridge_sys.sv
         rtl/regs/ofu_host_registers.sv rtl/regs/ofu_sys_registers.sv rtl/regs/ofu_registers_ooc.sv"
clocks="clk_sys:160 clk_host:166 clk_rx:166"
