{
 "top": "dbt_slice",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/sram_sp_512x64.sv",
  "rtl/sample_capture.sv",
  "rtl/write_delay.sv",
  "rtl/latency_buffer.sv",
  "rtl/window_store.sv",
  "rtl/slice_regs.sv",
  "rtl/deconv_lane.sv",
  "rtl/peak_detect.sv",
  "rtl/cluster_finder.sv",
  "rtl/cluster_fifo.sv",
  "rtl/dbt_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.32,
   "target_ns": 8.32
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "dbt_core_tb",
  "files": [
   "rtl/sync_2ff.sv",
   "rtl/reset_register.sv",
   "rtl/reset_sync.sv",
   "rtl/sram_tp_512x32.sv",
   "rtl/command_capture.sv",
   "rtl/crossing_counter.sv",
   "rtl/trigger_fifo.sv",
   "rtl/window_ctrl.sv",
   "rtl/cluster_buffer.sv",
   "rtl/cluster_merge.sv",
   "rtl/event_builder.sv",
   "rtl/event_buffer.sv",
   "rtl/link_tx.sv",
   "rtl/status_counters.sv",
   "rtl/ahb_slave.sv",
   "rtl/cfg_bridge.sv",
   "rtl/dbt_core.sv",
   "tb/ahb_master.sv",
   "tb/port_monitor.sv",
   "tb/dbt_core_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=burst",
   "+test=latency",
   "+test=loss509",
   "+test=counter",
   "+test=stall",
   "+test=clusters",
   "+test=regs",
   "+test=unfilled",
   "+test=resets",
   "+test=reset_directed",
   "+test=ahb_protocol"
  ]
 },
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "flow": {
  "config": "flow/dbt_slice/config.mk",
  "sdc": [
   "constraints/dbt_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "trigger_throughput",
  "claimed": null
 },
 "spec": "doc/plan.rst",
 "model": "model/dbt_model.py",
 "platform": "ihp-sg13g2",
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
