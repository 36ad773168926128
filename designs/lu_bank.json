{
 "top": "lu_bank",
 "files": [
  "rtl/aksu_pkg.sv",
  "rtl/aksu_clock_gate.sv",
  "rtl/lu_sram_256x64.sv",
  "rtl/lu_fma.sv",
  "rtl/lu_candidate.sv",
  "rtl/lu_update.sv",
  "rtl/lu_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "aksu_luf_tb",
  "files": [
   "rtl/aksu_sync.sv",
   "rtl/aksu_reset_sync.sv",
   "rtl/luf_sram_256x128.sv",
   "rtl/luf_recip_digit.sv",
   "rtl/luf_recip.sv",
   "rtl/luf_pivot_select.sv",
   "rtl/luf_crossbar.sv",
   "rtl/luf_load_path.sv",
   "rtl/luf_unload_fifo.sv",
   "rtl/luf_unload_path.sv",
   "rtl/luf_stream_buffers.sv",
   "rtl/luf_sequencer.sv",
   "rtl/luf_regfile.sv",
   "rtl/luf_opnd_pipe.sv",
   "rtl/aksu_luf.sv",
   "tb/aksu_luf_tb_pkg.sv",
   "tb/aksu_luf_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=workload",
   "+test=cases +cases=piv_banks,piv_same,piv_diag,scaled",
   "+test=cases +cases=ties,zero_pivot,zero_late,special,inf_products,lane_corners",
   "+test=cases +cases=workload +stall=45 +stall_run=16 +seed=7",
   "+test=cases +cases=piv_same +stall=30 +seed=3",
   "+test=axi",
   "+test=core_reset +case=piv_banks",
   "+test=axil_reset +case=special",
   "+test=sparse +panels=4 +seed=11",
   "+test=column_reset +case=workload"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/aksu_model.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/lu_bank.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_factor_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}