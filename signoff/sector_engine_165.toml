include = "signoff/sector_engine_165.limits.toml"
design = "designs/sector_engine_165.json"

[files]
synth = "build/g165/tree/build/sector_engine/synth/synth.v"
def = "build/g165/tree/build/sector_engine/8_final.def"
gds = "build/g165/tree/build/sector_engine/sector_engine.gds"

[[mode]]
name = "func"
sdc = ["build/g165/tree/constraints/sector_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g165/tree/constraints/sector_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# every partition port is registered beside its pin; the routed top uses under a third of
# the period for its wire to the partition, so half is given outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and chains are stitched in the layout; the RTL ties scan_out low"

# release 1.4 against release 1.3 by records (tests/grade_compare.sv, make g165-reference):
# every ROI record and AXI response against release 1.3's renamed sources fed the same
# accepted transfers, on the locked bench's runs. the depth check of the test pipeline
# (tests/pipeline_depth.sv) reads the broadcast inside the partition, which the mutants'
# build of this level flattens, so it runs in roif_165's extra bench
[[extra_bench]]
top = "roif_tb"
files = [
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
  "build/g165/tree/tb/roif_tb.sv",
  "tests/grade_compare.sv",
  "build/g165/reference/*.sv",
]
plusargs = ["+test=workload", "+test=ready", "+test=axi", "+test=overflow", "+test=align", "+test=core_reset", "+test=cfg_reset",
  "+test=reset_min +verilator+rand+reset+2", "+test=directed", "+test=dense", "+test=run_reset", "+test=first_access,limit"]

[power]
workload = "test=workload"

# release 1.4 keeps the partition's pins and their order
[[rebuilt]]
committed = "doc/handoff/pin_order_sector_engine.rst"
built = "build/g165/tree/build/handoff/sector_engine/pin_order.rst"

[[goal]]
figure = "cell_area_um2"
