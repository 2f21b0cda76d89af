rtl/clock_gate.sv
rtl/sram_sp_512x64.sv
rtl/sample_capture.sv
rtl/write_delay.sv
rtl/latency_buffer.sv
rtl/window_store.sv
rtl/slice_regs.sv
rtl/deconv_lane.sv
rtl/peak_detect.sv
rtl/cluster_finder.sv
rtl/cluster_fifo.sv
rtl/dbt_slice.sv
