{
 "top": "aqm_top_q768",
 "files": [
  "rtl/lib/aqm_clock_gate.v",
  "rtl/lib/aqm_sram_128x64.v",
  "rtl/lib/aqm_sync.v",
  "rtl/slice/aqm_cfg_response.v",
  "rtl/slice/aqm_class_occupancy.v",
  "rtl/slice/aqm_deq_pipe.v",
  "rtl/slice/aqm_enq_pipe.v",
  "rtl/slice/aqm_lfsr.v",
  "rtl/slice/aqm_pi_sweep.v",
  "rtl/slice/aqm_record_merge.v",
  "rtl/slice/aqm_slice_q768.v",
  "rtl/slice/aqm_slice_regs.v",
  "rtl/slice/aqm_slot_ctrl.v",
  "rtl/slice/aqm_sweep_ctrl.v",
  "rtl/top/aqm_async_fifo.v",
  "rtl/top/aqm_cfg_engine.v",
  "rtl/top/aqm_mgmt_if.v",
  "rtl/top/aqm_pool.v",
  "rtl/top/aqm_reset_ctrl.v",
  "rtl/top/aqm_spine_column.v",
  "rtl/top/aqm_spine_mid.v",
  "rtl/top/aqm_time_base.v",
  "rtl/top/aqm_top_q768.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "mgmt_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "mgmt_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "aqm_tb",
  "files": [
   "tb/aqm_model.sv",
   "tb/aqm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=collide",
   "+test=sweep",
   "+test=limits",
   "+test=config",
   "+test=core_reset",
   "+test=double_reset",
   "+test=mgmt_reset",
   "+test=first_access",
   "+test=short_period",
   "+test=ecn",
   "+test=upper"
  ],
  "timescale": "1ns/1ps",
  "defines": [
   "AQM_Q768"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/aqm_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "aqm_slice_q768"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/aqm_top_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
