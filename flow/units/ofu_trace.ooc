sources="rtl/common/sync_level.sv rtl/common/gray_crossing.sv rtl/trace/ofu_trace_select.sv
         rtl/trace/ofu_trace_compare.sv rtl/trace/ofu_trace_capture.sv rtl/trace/ofu_trace_buffer.sv
         rtl/trace/ofu_trace_tap_fifo.sv rtl/trace/ofu_trace_host_port.sv rtl/trace/ofu_trace_sys_port.sv
         rtl/trace/ofu_trace.sv"
clocks="clk_sys:160 clk_host:166 clk_rx:166"
