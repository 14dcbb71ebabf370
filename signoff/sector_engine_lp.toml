include = "signoff/sector_engine.limits.toml"
design = "designs/sector_engine_lp.json"

[files]
synth = "build/lp/tree/build/sector_engine/synth/synth.v"
def = "build/lp/tree/build/sector_engine/8_final.def"
gds = "build/lp/tree/build/sector_engine/sector_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/sector_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sector_engine_shift.sdc"]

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

# release 1.3 in lockstep with release 1.2 (tests/lockstep.sv, make lp-reference): every port
# of the top and of the four partitions against release 1.2's in every cycle, on the locked
# bench's runs
[[extra_bench]]
top = "roif_tb"
files = [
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
  "build/lp/tree/tb/roif_tb.sv",
  "tests/lockstep.sv",
  "build/lp/reference/*.sv",
]
plusargs = ["+test=workload", "+test=ready", "+test=axi", "+test=overflow", "+test=align", "+test=core_reset", "+test=cfg_reset",
  "+test=reset_min +verilator+rand+reset+2", "+test=directed", "+test=dense", "+test=run_reset", "+test=first_access,limit"]

[power]
workload = "test=workload"

# release 1.3 keeps the partition's pins and their order
[[rebuilt]]
committed = "doc/handoff/pin_order_sector_engine.rst"
built = "build/lp/tree/build/handoff/sector_engine/pin_order.rst"

# release 1.3's power target, 10% below release 1.2's partition (30.40 mW, record W4)
[[goal]]
figure = "power_mw"
max = 27.3

[[goal]]
figure = "cell_area_um2"
