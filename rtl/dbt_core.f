rtl/sync_2ff.sv
rtl/reset_register.sv
rtl/reset_sync.sv
rtl/sram_tp_512x32.sv
rtl/command_capture.sv
rtl/crossing_counter.sv
rtl/trigger_fifo.sv
rtl/window_ctrl.sv
rtl/cluster_buffer.sv
rtl/cluster_merge.sv
rtl/event_builder.sv
rtl/event_buffer.sv
rtl/link_tx.sv
rtl/status_counters.sv
rtl/ahb_slave.sv
rtl/cfg_bridge.sv
rtl/dbt_core.sv
