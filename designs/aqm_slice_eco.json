{
 "top": "aqm_slice",
 "files": [
  "build/eco/src/rtl/lib/aqm_clock_gate.v",
  "build/eco/src/rtl/lib/aqm_sram_128x64.v",
  "build/eco/src/rtl/lib/aqm_sync.v",
  "build/eco/src/rtl/slice/aqm_cfg_response.v",
  "build/eco/src/rtl/slice/aqm_class_occupancy.v",
  "build/eco/src/rtl/slice/aqm_deq_pipe.v",
  "build/eco/src/rtl/slice/aqm_enq_pipe.v",
  "build/eco/src/rtl/slice/aqm_lfsr.v",
  "build/eco/src/rtl/slice/aqm_pi_sweep.v",
  "build/eco/src/rtl/slice/aqm_record_merge.v",
  "build/eco/src/rtl/slice/aqm_slice.v",
  "build/eco/src/rtl/slice/aqm_slice_regs.v",
  "build/eco/src/rtl/slice/aqm_slot_ctrl.v",
  "build/eco/src/rtl/slice/aqm_sweep_ctrl.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "aqm_tb",
  "files": [
   "build/eco/src/rtl/top/aqm_async_fifo.v",
   "build/eco/src/rtl/top/aqm_cfg_engine.v",
   "build/eco/src/rtl/top/aqm_mgmt_if.v",
   "build/eco/src/rtl/top/aqm_pool.v",
   "build/eco/src/rtl/top/aqm_reset_ctrl.v",
   "build/eco/src/rtl/top/aqm_spine_column.v",
   "build/eco/src/rtl/top/aqm_spine_mid.v",
   "build/eco/src/rtl/top/aqm_time_base.v",
   "build/eco/src/rtl/top/aqm_top.v",
   "build/eco/src/tb/aqm_model.sv",
   "build/eco/src/tb/aqm_tb.sv"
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
   "+test=ecn"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice0"
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/tb/aqm_model.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/aqm_slice_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}