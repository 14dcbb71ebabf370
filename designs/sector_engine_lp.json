{
 "top": "sector_engine",
 "files": [
  "build/lp/tree/rtl/roif_pkg.sv",
  "build/lp/tree/rtl/clock_gate.sv",
  "build/lp/tree/rtl/engine_ctrl.sv",
  "build/lp/tree/rtl/hit_banks.sv",
  "build/lp/tree/rtl/match_arb.sv",
  "build/lp/tree/rtl/outer_bcast.sv",
  "build/lp/tree/rtl/pair_coeff.sv",
  "build/lp/tree/rtl/pair_gen.sv",
  "build/lp/tree/rtl/reset_sync.sv",
  "build/lp/tree/rtl/sector_engine.sv",
  "build/lp/tree/rtl/skid_buffer.sv",
  "build/lp/tree/rtl/sram_256x32.sv",
  "build/lp/tree/rtl/test_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.666,
   "target_ns": 6.666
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
   "build/lp/tree/rtl/roif_pkg.sv",
   "build/lp/tree/rtl/axi_regs.sv",
   "build/lp/tree/rtl/cfg_sync.sv",
   "build/lp/tree/rtl/collector.sv",
   "build/lp/tree/rtl/collector_stage.sv",
   "build/lp/tree/rtl/engine_feed.sv",
   "build/lp/tree/rtl/event_align.sv",
   "build/lp/tree/rtl/hit_ingress.sv",
   "build/lp/tree/rtl/roi_bank.sv",
   "build/lp/tree/rtl/roif.sv",
   "build/lp/tree/rtl/trig_fifo.sv",
   "build/lp/tree/model/roif_model_pkg.sv",
   "build/lp/tree/tb/roif_bench_pkg.sv",
   "build/lp/tree/tb/roif_tb.sv"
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
 "model": "build/lp/tree/model/roif_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sector_engine_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
