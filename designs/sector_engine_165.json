{
 "top": "sector_engine",
 "files": [
  "grade165/rtl/roif_pkg.sv",
  "grade165/rtl/clock_gate.sv",
  "grade165/rtl/engine_ctrl.sv",
  "grade165/rtl/hit_banks.sv",
  "grade165/rtl/match_arb.sv",
  "grade165/rtl/outer_bcast.sv",
  "grade165/rtl/pair_coeff.sv",
  "grade165/rtl/pair_gen.sv",
  "grade165/rtl/reset_sync.sv",
  "grade165/rtl/sector_engine.sv",
  "grade165/rtl/skid_buffer.sv",
  "grade165/rtl/sram_256x32.sv",
  "grade165/rtl/test_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.06,
   "target_ns": 6.06
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "roif_tb",
  "files": [
   "grade165/rtl/roif_pkg.sv",
   "grade165/rtl/axi_regs.sv",
   "grade165/rtl/cfg_sync.sv",
   "grade165/rtl/collector.sv",
   "grade165/rtl/collector_stage.sv",
   "grade165/rtl/engine_feed.sv",
   "grade165/rtl/event_align.sv",
   "grade165/rtl/hit_ingress.sv",
   "grade165/rtl/roi_bank.sv",
   "grade165/rtl/roif.sv",
   "grade165/rtl/trig_fifo.sv",
   "build/g165/tree/model/roif_model_pkg.sv",
   "build/g165/tree/tb/roif_bench_pkg.sv",
   "build/g165/tree/tb/roif_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_engine0",
  "plusargs": [
   "+test=workload",
   "+test=ready",
   "+test=axi",
   "+test=overflow",
   "+test=align",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=reset_min +verilator+rand+reset+2",
   "+test=directed",
   "+test=dense",
   "+test=run_reset",
   "+test=first_access,limit"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/g165/tree/model/roif_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "build/g165/tree/constraints/sector_engine_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
