include = ["signoff/roif.limits.toml", "signoff/roif_lp.frozen.toml"]
design = "designs/roif_lp.json"
related_clocks = [["clk_core", "cfg_clk"]]

[files]
synth = "build/lp/tree/build/roif/synth/synth.v"
def = "build/lp/tree/build/roif/8_final.def"
gds = "build/lp/tree/build/roif/roif.gds"

[[mode]]
name = "func"
sdc = ["constraints/roif_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roif_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the partition of release 1.3, whose own run is its proof
[[macro]]
name = "sector_engine"
lef = "build/lp/tree/build/sector_engine/views/sector_engine.lef"
gds = "build/lp/tree/build/sector_engine/sector_engine.gds"
lib = { slow = "build/lp/tree/build/sector_engine/views/sector_engine_slow_1p08V_125C.lib", typical = "build/lp/tree/build/sector_engine/views/sector_engine_typ_1p20V_25C.lib", fast = "build/lp/tree/build/sector_engine/views/sector_engine_fast_1p32V_m40C.lib" }
report = "build/signoff/sector_engine_lp/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset enters its own domain's two-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored, and no register holds bits 31 and 30"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and chains are stitched in the layout; the RTL ties the top's scan_out bits low"

# release 1.3 in lockstep with release 1.2 (tests/lockstep.sv, make lp-reference): every port
# of the top and of the four partitions against release 1.2's in every cycle, on the locked
# bench's runs
[[extra_bench]]
top = "roif_tb"
files = [
  "build/lp/tree/model/roif_model_pkg.sv",
  "build/lp/tree/tb/roif_bench_pkg.sv",
  "build/lp/tree/tb/roif_tb.sv",
  "tests/lockstep.sv",
  "build/lp/reference/*.sv",
]
plusargs = ["+test=workload", "+test=ready", "+test=axi", "+test=overflow", "+test=align", "+test=core_reset", "+test=cfg_reset",
  "+test=reset_min +verilator+rand+reset+2", "+test=directed", "+test=dense", "+test=run_reset", "+test=first_access,limit"]

# the run-control bench (tests/run_control_tb.sv): a RUN cut by a rst_cfg_n reset keeps its
# ROI limit, a STOP to a stopped, drained block changes nothing, and a word that waits behind
# a held marker takes its copies from the configuration that releases it
[[extra_bench]]
top = "run_control_tb"
files = ["tests/run_control_tb.sv"]
plusargs = ["+test=limit_reset", "+test=stop_drained", "+test=held_copy"]

[power]
workload = "test=workload"

# release 1.3 is a new implementation of release 1.2 in the same outline and pins; its
# [frozen] table stands in signoff/roif_lp.frozen.toml. kept: the ports, the pins' shapes,
# their edges and order, and the die and core, since the chip's floorplan and the
# neighbour's pins hold them; the grid on the top layers, which the same scripts draw on
# the same outline. left out: the netlist, the placement, the clock tree and the lower
# layers, which the new implementation builds afresh
[[rebuilt]]
committed = "signoff/roif_lp.frozen.toml"
built = "build/lp/frozen.toml"

[[rebuilt]]
committed = "doc/handoff/pin_order_roif.rst"
built = "build/lp/tree/build/handoff/roif/pin_order.rst"

# release 1.3's power target, 10% below release 1.2's top with its partitions (151.40 mW,
# record W5)
[[goal]]
figure = "power_mw"
max = 136.2

[[goal]]
figure = "cell_area_um2"
