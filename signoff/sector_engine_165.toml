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

[power]
workload = "test=workload"

# release 1.4 keeps the partition's pins and their order
[[rebuilt]]
committed = "doc/handoff/pin_order_sector_engine.rst"
built = "build/g165/tree/build/handoff/sector_engine/pin_order.rst"

[[goal]]
figure = "cell_area_um2"
