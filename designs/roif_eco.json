{
 "top": "roif",
 "files": [
  "build/eco/src/rtl/roif_pkg.sv",
  "build/eco/src/rtl/axi_regs.sv",
  "build/eco/src/rtl/cfg_sync.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/collector.sv",
  "build/eco/src/rtl/collector_stage.sv",
  "build/eco/src/rtl/engine_ctrl.sv",
  "build/eco/src/rtl/engine_feed.sv",
  "build/eco/src/rtl/event_align.sv",
  "build/eco/src/rtl/hit_banks.sv",
  "build/eco/src/rtl/hit_ingress.sv",
  "build/eco/src/rtl/match_arb.sv",
  "build/eco/src/rtl/outer_bcast.sv",
  "build/eco/src/rtl/pair_coeff.sv",
  "build/eco/src/rtl/pair_gen.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/roi_bank.sv",
  "build/eco/src/rtl/roif.sv",
  "build/eco/src/rtl/sector_engine.sv",
  "build/eco/src/rtl/skid_buffer.sv",
  "build/eco/src/rtl/sram_256x32.sv",
  "build/eco/src/rtl/test_lane.sv",
  "build/eco/src/rtl/trig_fifo.sv"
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
   "build/eco/src/model/roif_model_pkg.sv",
   "build/eco/src/tb/roif_bench_pkg.sv",
   "build/eco/src/tb/roif_tb.sv"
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
   "+test=first_access,limit"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/roif_model_pkg.sv",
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
