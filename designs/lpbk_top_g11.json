{
 "top": "lpbk_top",
 "files": [
  "build/lpbk_top_eco1/src/rtl/lpbk_pkg.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_clock_gate.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_clock_mux.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_frame_seq.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_lane.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_lane_cmp.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_lane_rx.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_lane_tx.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_log.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_log_mem.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_mbist_march.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_mbist_seq.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_quad.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_quad_merge.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_quad_regs.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_rec_merge.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_regs.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_reset_sync.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_ring_ep.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_ring_mem.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_sig_table.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_sync.sv",
  "build/lpbk_top_eco1/src/rtl/lpbk_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lpbk_tb",
  "files": [
   "build/lpbk_top_eco1/src/tb/models/lpbk_sram_fault_pkg.sv",
   "build/lpbk_top_eco1/src/tb/models/fakeram_256x64.sv",
   "build/lpbk_top_eco1/src/tb/models/fakeram7_256x256.sv",
   "build/lpbk_top_eco1/src/model/lpbk_model_pkg.sv",
   "build/lpbk_top_eco1/src/tb/lpbk_loop_pkg.sv",
   "build/lpbk_top_eco1/src/tb/lpbk_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=errors",
   "+test=resync",
   "+test=skp",
   "+test=log",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=mbist",
   "+test=mbist_fault",
   "+test=restart",
   "+test=dropped",
   "+test=lanes"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/lpbk_top_eco1/src/model/lpbk_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x256",
  "lpbk_quad"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/g11/lpbk_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
