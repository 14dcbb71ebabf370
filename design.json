{
 "top": "roif",
 "files": [
  "rtl/roif_pkg.sv",
  "rtl/axi_regs.sv",
  "rtl/cfg_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/collector.sv",
  "rtl/collector_stage.sv",
  "rtl/engine_ctrl.sv",
  "rtl/engine_feed.sv",
  "rtl/event_align.sv",
  "rtl/hit_banks.sv",
  "rtl/hit_ingress.sv",
  "rtl/match_arb.sv",
  "rtl/outer_bcast.sv",
  "rtl/pair_coeff.sv",
  "rtl/pair_gen.sv",
  "rtl/reset_sync.sv",
  "rtl/roi_bank.sv",
  "rtl/roif.sv",
  "rtl/sector_engine.sv",
  "rtl/skid_buffer.sv",
  "rtl/sram_256x32.sv",
  "rtl/test_lane.sv",
  "rtl/trig_fifo.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.666,
   "target_ns": 6.666
  },
  {
   "port": "cfg_clk",
   "period_ns": 13.332,
   "target_ns": 13.332
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "roif_tb",
  "files": [
   "model/roif_model_pkg.sv",
   "tb/roif_bench_pkg.sv",
   "tb/roif_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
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
   "+test=first_access"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/roif_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "sector_engine"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/roif_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
