{
 "top": "lpbk_quad",
 "files": [
  "rtl/lpbk_pkg.sv",
  "rtl/lpbk_clock_gate.sv",
  "rtl/lpbk_clock_mux.sv",
  "rtl/lpbk_lane.sv",
  "rtl/lpbk_lane_cmp.sv",
  "rtl/lpbk_lane_rx.sv",
  "rtl/lpbk_lane_tx.sv",
  "rtl/lpbk_mbist_march.sv",
  "rtl/lpbk_quad.sv",
  "rtl/lpbk_quad_merge.sv",
  "rtl/lpbk_quad_regs.sv",
  "rtl/lpbk_reset_sync.sv",
  "rtl/lpbk_ring_mem.sv",
  "rtl/lpbk_sig_table.sv",
  "rtl/lpbk_sync.sv"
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
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "lpbk_tb",
  "files": [
   "rtl/lpbk_frame_seq.sv",
   "rtl/lpbk_log.sv",
   "rtl/lpbk_log_mem.sv",
   "rtl/lpbk_mbist_seq.sv",
   "rtl/lpbk_rec_merge.sv",
   "rtl/lpbk_regs.sv",
   "rtl/lpbk_ring_ep.sv",
   "rtl/lpbk_top.sv",
   "tb/models/lpbk_sram_fault_pkg.sv",
   "tb/models/fakeram_256x64.sv",
   "tb/models/fakeram7_256x256.sv",
   "model/lpbk_model_pkg.sv",
   "tb/lpbk_loop_pkg.sv",
   "tb/lpbk_tb.sv"
  ],
  "instance": "dut.u_quad0",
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
   "+test=scrambler",
   "+test=rx_ahead"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/lpbk_model_pkg.sv",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/lpbk_quad_func.sdc"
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
